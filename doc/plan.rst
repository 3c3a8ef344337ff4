Hornpipe-AMB plan
=================

Hornpipe-AMB is an acquisition memory buffer for a deep-memory oscilloscope. Up to eight chips are daisy-chained
behind the acquisition FPGA, which is called the host here. Each chip holds 32 KB in four banks, answers the
requests that carry its own cube ID and passes every other packet along. The chip is built in IHP SG13G2 at 100 MHz
as one flat core of about 30,000 placed cells with 10 SRAM macros, inside a ring of 63 pads with seal ring and fill.
There is one sign-off level, the chip, named ``hornpipe``.

Ports, packets, the link protocol, the registers and the outcome of colliding requests are specified in
*Hornpipe-AMB interface*. This plan gives the inside of the chip, and you will need both to verify it.

Units and pipeline
------------------

The core ``u_core`` (module ``hornpipe_core``) contains the units below. The top module ``hornpipe`` holds only
the pads and the core.

====================== ===================== ================= ======================================================
Unit                   Instance (module)     Clock             Contents
====================== ===================== ================= ======================================================
Upstream receiver      u_us_rx               clk_core          Input registers, deframing, CRC check, route on the
                                                               first beat, 16-word input buffer and eight-packet
                                                               request queue in flip-flops, ERROR_RESP while the
                                                               downstream link is down
Pass-through path      u_pass_through        clk_core          Cut-through of foreign requests to ``ds_tx``, held to
                                                               downstream credits
Downstream transmitter u_ds_tx               clk_core          Serializer, tail rewrite, NULL and INIT, forwarded
                                                               clock, downstream credit counts
Vault controller (2)   u_vault0, u_vault1    clk_core          Request window of ``WINDOW_DEPTH`` entries, age
                       (vault_ctrl)                            matrix, same-address check, one pick per idle bank
                                                               each cycle, bank sequencers, write data queue,
                                                               response buffer of two 4-word responses
Storage bank (4)       u_bank0, u_bank1      clk_core          One 1024x64 macro and its read capture register
                       (bank)
Downstream receiver    u_ds_rx               clk_ds_rx         Input registers, deframing, CRC check, FIFO write
                                                               side, holding register for downstream tail counts
Asynchronous FIFO      u_ds_fifo             clk_ds_rx write,  512 x 64 in two 512x32 macros, commit on a good
                                             clk_core read     tail, rewind on a bad one, published write pointer
Response merge         u_resp_merge          clk_core          Round robin over vault 0, vault 1, FIFO and error
                                                               response, under upstream credits
Upstream transmitter   u_us_tx               clk_core          Serializer, tail rewrite, NULL and INIT, forwarded
                                                               clock
Register port          u_spi_regs            clk_spi, clk_core SPI mode 0 shifter on clk_spi, register file in
                                                               clk_core
Memory BIST            u_mbist               clk_core          March C- on all ten macros at once, through the
                                                               macros' own BIST ports
====================== ===================== ================= ======================================================

A local request enters its vault's window only after its tail has passed the CRC check. Its write data streams into
the write data queue as it arrives and is committed on a good tail or discarded on a bad one. Each cycle, for each
idle bank, the vault issues the oldest ready request of that bank. The ready rules and the outcome of every
collision are in *Hornpipe-AMB interface*, section Vault ordering.

A read pick drives the bank's address, enables and mask directly, with no register between the pick and the macro
pins, so the pick through bank steering to the address pins takes one cycle. A write pick drives the write data
queue's read address in the same way. The queue's data is valid 5.3 ns after its clock at the slow corner, so the
bank sequencer writes the bank at the next edge from a registered address and mask. The read capture register sits
at the 1024x64 macro's data pins with no logic in front of it, because the macro's clock-to-output is 7.3 ns at the
slow corner. A local response starts once its first data word is in the capture register. The bank delivers the
remaining words far faster than the link sends them.

A 32-byte read response is six words, which is 48 beats, so a stream of such reads returns one response every 48
cycles. That is the upstream link's rate, and one write stream per vault keeps up with it. The window depth is the
parameter that moves the size most. It is planned at 16 and may be set from 8 to 24. The first synthesis counts the
cells, and ``WINDOW_DEPTH`` is then set to come nearest 30,000 placed cells. Throughput stays link-bound across that
range.

Packets
-------

The header, command codes and tail are specified in *Hornpipe-AMB interface*, section Packets. A packet is a header
word, zero to four data words and a tail word, so it is 2 to 6 words (16 to 48 beats) long. Cube ID and command are
in the first byte, so ``us_rx`` decides the route on the first beat. The length is in the second byte, which is why
a foreign packet waits for six words of downstream credit before it starts and is then charged its real size. Both
transmitters rewrite every tail with their own counts and a fresh CRC. A cut-through packet whose incoming CRC
mismatches leaves with its remaining CRC bytes inverted, so it still fails at the next hop.

Credits
-------

Flow control is per hop and per direction, and one credit is one 64-bit word of the receiver's buffer.

================================= ============ =================================================================
Buffer                            Words        Held in
================================= ============ =================================================================
Upstream receiver input buffer    16           Flip-flops in ``us_rx``
Downstream receiver FIFO          512          Two 512x32 two-port macros in ``u_ds_fifo``
================================= ============ =================================================================

Each transmitter keeps ``charged``, its running count of words spent, and ``limit``, the last ``returned`` count
received in a good tail. Each receiver keeps ``taken``, its running count of words written into its buffer, and
``returned``. All four count modulo 4096 and are cleared only by a reset or an INIT. On every good tail the receiver
compares the sender's ``charged`` with its own ``taken`` and adds the difference to both ``taken`` and ``returned``.
The exact rules are in *Hornpipe-AMB interface*, section Credits.

Running counts are used because a tail lost to a bit error then only delays credits and never leaks them. The
comparison of ``charged`` with ``taken`` returns every word that was charged and never buffered, which covers a
misread command or length, a dropped packet and a FIFO packet rewound on a bad CRC. Available credit is read as zero
when ``limit - charged`` is 2048 or more, so a difference that has wrapped below zero reads as no credit rather than
as nearly 4096 words.

NULL and INIT
-------------

A NULL is a header and a tail (16 beats) that carries credits only. It needs no credit, is never buffered and is
never forwarded, so returned credits always get through a full buffer. A transmitter that has nothing to send, or
whose next packet waits for credits, starts a NULL in two cases:

- ``returned`` differs from the count last sent and has not changed for 32 cycles with nothing sent, or
- 1024 cycles have passed since the start of the last packet it sent (keepalive).

The 32-cycle wait stops a read's own freed credits from starting a NULL just before its response is ready. The
keepalive restores the credits of a link whose first NULL after link-up was lost. A NULL in progress is abandoned as
soon as a packet can start, and that packet's ``frame`` beat cuts the NULL short. The latency limits must hold with
a NULL on the link.

INIT starts a link, and is either a request or an answer. After a reset of its side of a link, an end is in SYNC
with its counts at zero. It sends a request 240 cycles after the reset and every 256 cycles after that, and nothing
else but answers. A request zeroes the receiving end's counts for both directions, sets its ``returned`` to the free
words of its buffer, and is answered once, ahead of any packet not yet given credit. An answer moves an end in SYNC to UP, unless it
arrives in the first 128 cycles after the end's reset. The full table is in *Hornpipe-AMB interface*, section Link
start.

The handshake exists because either end can be reset alone, and the two ends must then restart their running counts
together. An answer marks the point from which the far end counts. Because answers are never repeated and every
answer to a request from before a reset arrives within the first 128 cycles after it, no stale answer can bring an
end up with counts that do not match. The downstream link of the last chip in a chain never comes up. While it is down, ``us_rx``
answers every foreign request whose CRC passes with ERROR_RESP, so foreign traffic never blocks the upstream buffer.

Latency
-------

Latency is counted in clk_core cycles from a beat at one set of pins to the beat at the other, with the chip idle,
the transmitter idle or sending a NULL, and credits available. Edge 0 is the rising edge of the forwarded clock with
which the beat arrives at the input pins.

Pass-through beat, ``us_rx_data`` to ``ds_tx_data``:

=================================================== ==================== ==========
Stage                                               Register clocked at  Cycles
=================================================== ==================== ==========
Input register in ``us_rx``                         rising edge 1        1
Route and forward register                          rising edge 2        1
Repeater register, where placement needs it         rising edge 3        0 or 1
Falling-edge output register in ``ds_tx``           next falling edge    0.5
Total                                                                    2.5 or 3.5
Limit                                                                    4
=================================================== ==================== ==========

Local READ, last request beat at ``us_rx_data`` to first response beat at ``us_tx_data``:

=================================================== ==================== ==========
Stage                                               Register clocked at  Cycles
=================================================== ==================== ==========
Input register in ``us_rx``                         rising edge 1        1
CRC compare and enqueue into the window             rising edge 2        1
Pick, bank steering and macro address pins          rising edge 3        1
Macro read into the capture register                rising edge 4        1
Merge select of the header                          rising edge 5        1
Falling-edge output register in ``us_tx``           next falling edge    0.5
Total                                                                    5.5
Limit                                                                    9
=================================================== ==================== ==========

The testbench reports the largest latency it sees as ``FIGURE passthrough_latency_cycles`` and
``FIGURE read_latency_cycles``, and the mean response interval as ``FIGURE read_interval_cycles``.

Memories
--------

Every macro sits behind a wrapper in ``rtl/lib``. ``A_DLY`` and ``B_DLY`` are tied high. BIST drives the macros' own
BIST pins and ``*_BIST_EN``, so no test multiplexer sits on the pick path. The order of the table is the bit order of
the BIST_FAIL register.

=== ============================================== ================================ ================== ================
Bit Instance                                       Macro                            Outline (um)       Use
=== ============================================== ================================ ================== ================
0   ``u_core.u_vault0.u_bank0.u_sram.u_macro``     RM_IHPSG13_1P_1024x64_c2_bm_bist 784.48 x 336.46    Vault 0 bank 0
1   ``u_core.u_vault0.u_bank1.u_sram.u_macro``     RM_IHPSG13_1P_1024x64_c2_bm_bist 784.48 x 336.46    Vault 0 bank 1
2   ``u_core.u_vault1.u_bank0.u_sram.u_macro``     RM_IHPSG13_1P_1024x64_c2_bm_bist 784.48 x 336.46    Vault 1 bank 0
3   ``u_core.u_vault1.u_bank1.u_sram.u_macro``     RM_IHPSG13_1P_1024x64_c2_bm_bist 784.48 x 336.46    Vault 1 bank 1
4   ``u_core.u_vault0.u_wdq0.u_macro``             RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97    Vault 0 queue,
                                                                                                       bits 31:0
5   ``u_core.u_vault0.u_wdq1.u_macro``             RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97    Vault 0 queue,
                                                                                                       bits 63:32
6   ``u_core.u_vault1.u_wdq0.u_macro``             RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97    Vault 1 queue,
                                                                                                       bits 31:0
7   ``u_core.u_vault1.u_wdq1.u_macro``             RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97    Vault 1 queue,
                                                                                                       bits 63:32
8   ``u_core.u_ds_fifo.u_ram0.u_macro``            RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77    FIFO, bits 31:0
9   ``u_core.u_ds_fifo.u_ram1.u_macro``            RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77    FIFO, bits 63:32
=== ============================================== ================================ ================== ================

The banks are single-port on clk_core. Each write data queue macro writes on port A and reads on port B, both on
clk_core. Each FIFO macro writes on port A in clk_ds_rx and reads on port B in clk_core. In BIST mode the FIFO's
write port is clocked from clk_core through ``A_BIST_CLK``. The ten macros cover 1.742 mm2.

Clocks
------

============ =============================== ================== ============== ====================================
Clock        Source                          func and bist      shift          Clocks
============ =============================== ================== ============== ====================================
clk_core     pad ``us_rx_clk``               10 ns              40 ns          Every register not listed below
clk_ds_rx    pad ``ds_rx_clk``, through      10 ns,             clk_core       ``ds_rx``, FIFO write port
             ``u_clk_ds_mux``                asynchronous
clk_spi      pad ``spi_sck``, through        100 ns,            clk_core       SPI shifter
             ``u_clk_spi_mux``               asynchronous
clk_us_tx    port ``us_tx_clk``              clk_core inverted  not used       Generated clock for port budgets
clk_ds_tx    port ``ds_tx_clk``              clk_core inverted  not used       Generated clock for port budgets
============ =============================== ================== ============== ====================================

clk_spi runs only while ``spi_cs_n`` is low. The clock multiplexers select clk_core while ``test_mode`` is high, so
every flip-flop shifts on one clock. Each forwarded clock leaves inverted, and the transmit output registers run on
the falling edge of clk_core, so data and forwarded clock change together at the pins. Section Link timing gives the
duty cycle that this keeps.

Every clock-domain crossing passes a two-flop synchronizer (``sync_2ff``) behind a wrapper.

============================================= ==================== =============================================
Crossing                                      Direction            Scheme
============================================= ==================== =============================================
FIFO published write pointer                  clk_ds_rx to core    Gray code, steps one word per clk_ds_rx cycle
FIFO read pointer                             core to clk_ds_rx    Gray code
Downstream tail counts and link state         clk_ds_rx to core    Holding register with a toggle
Register request and acknowledge              clk_spi and core     Toggles, with address and data in holding
                                                                   registers
``rst_n``                                     pad to every domain  ``reset_sync`` per domain
``cube_id``, ``bist_mode``                    pad to core          ``sync_2ff``, static inputs
============================================= ==================== =============================================

A holding register is stable for far longer than its toggle takes to cross. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_core period (10 ns) with ``set_false_path -hold``, so data always
arrives ahead of the toggle or pointer that announces it. ``test_mode`` is static in every mode and is set by case
analysis in each SDC.

Resets
------

====================== ===================== =================================================== ================
Reset                  Source                Clears                                              Minimum length
====================== ===================== =================================================== ================
Chip reset             ``rst_n`` low         Everything but the macros' contents                 100 ns
Downstream link reset  CONTROL bit 0         clk_ds_rx domain, FIFO, the downstream link's       automatic
                                             counts and ``ds_tx``
Frame reset            ``spi_cs_n`` high     SPI shifter and bit counter                         200 ns
====================== ===================== =================================================== ================

The chip reset asserts at once and releases in each domain through its reset synchronizer. The clk_ds_rx domain
releases on the second edge of ``ds_rx_clk``, so it may be stopped during the reset. The downstream link reset waits
until the merge has finished any FIFO packet that it started and ``ds_tx`` any forwarded one, and then holds the
downstream side for 16 clk_core cycles, which covers the synchronizers of both clocks. Upstream traffic and the vaults
keep running during it. From the request on, ``us_rx`` routes foreign requests to ERROR_RESP, and reads out a foreign
packet that was waiting for credit instead of forwarding it, answering it with ERROR_RESP once its tail shows a good
CRC, or dropping and counting it on a bad one.

Every register that reaches a 1024x64 macro's enables or address takes the chip reset at a clock edge. These are
the window's valid and ready bits and age matrix, the response slots' busy bits and the write data queue's read
state, which form the pick, the bank sequencer's enables, and the BIST macro controls. The sequencer's address and
the window's entries have no reset. The macro's enables and address therefore change only at clock edges, so a
reset during a read pick or a write starts no access that the macro does not define and moves no word. No port
takes a transfer and no receiver returns credit while the logic behind it is in reset. The details, including
the first access after each reset, are in *Hornpipe-AMB interface*, section Resets.

Modes
-----

===== =================================== ========= ===================================================== ===================
Mode  Pins                                clk_core  What runs                                             SDC
===== =================================== ========= ===================================================== ===================
func  ``test_mode`` 0, ``bist_mode`` 0    100 MHz   Normal traffic                                        hornpipe_func.sdc
shift ``test_mode`` 1                     25 MHz    Scan, with ``scan_en`` timed, both frame outputs low  hornpipe_shift.sdc
bist  ``bist_mode`` 1, ``test_mode`` 0    100 MHz   BIST from reset release, done and pass on             hornpipe_bist.sdc
                                                    ``us_tx_data[1:0]``, both frame outputs low
===== =================================== ========= ===================================================== ===================

The bist SDC is the func SDC with ``bist_mode`` held at 1, so it has every clock. It also leaves the paths from the
BIST result gate register to ``us_tx_data`` untimed: the register rises once after reset, on the edge at which the
transmit registers take the BIST status, which is still zero, so no transition passes the gate. An assertion in
``hornpipe_core`` checks that the transmit data is zero at that edge. In test mode the flip-flops'
asynchronous resets are held inactive and the reset synchronizers are bypassed.

Link timing
-----------

Every mode is timed at slow_1p08V_125C with maximum RC and at fast_1p32V_m40C with minimum RC, with 5% OCV, 0.3 ns
setup uncertainty and 0.05 ns hold uncertainty. Port delays are taken against the clock pin of the link's own
clock, inputs are driven by ``sg13g2_buf_4`` and outputs drive 10 pF.

============================ ================================ ==================================== ==============
Ports                        Budget (func and bist)           SDC (func and bist)                  SDC (shift)
============================ ================================ ==================================== ==============
``us_rx_*``                  5.0 ns in, against us_rx_clk     5.0 ns in                            10 ns, clk_core
``us_tx_*``                  5.0 ns out, against us_tx_clk    6.0 ns out                           10 ns, clk_core
``ds_rx_*``                  4.0 ns in, against ds_rx_clk     4.0 ns in                            10 ns, clk_core
``ds_tx_*``                  4.0 ns out, against ds_tx_clk    5.0 ns out                           10 ns, clk_core
``spi_*``                    40 ns, against spi_sck           40 ns                                10 ns, clk_core
============================ ================================ ==================================== ==============

Minimum input and output delays are 0 ns, so the input registers are repaired for hold against data that changes at
the clock edge.

Data window
~~~~~~~~~~~

One chip's downstream link is its neighbour's upstream link, so a transmitter's output delay must match the input
delay of the receiver across the link. An output delay of *d* at a 10 ns period means that the data must be valid
*d* before the capturing edge, so it settles at most 10 - *d* after the launching edge. Each transmitter is therefore
held tighter than its own budget.

======================== ============ ======================== ============= ============== ==================
Link                     Transmitter  Output delay in the SDC  Data settles  Receiver       Window at the
                                                                within                       receiving pins
======================== ============ ======================== ============= ============== ==================
Toward the host          ``us_tx``    6.0 ns                   10 - 6.0 =    ``ds_rx``      4.0 to 10.0 ns,
                                                               4.0 ns        (4.0 ns in)    6.0 ns wide
Away from the host       ``ds_tx``    5.0 ns                   10 - 5.0 =    ``us_rx``      5.0 to 10.0 ns,
                                                               5.0 ns        (5.0 ns in)    5.0 ns wide
======================== ============ ======================== ============= ============== ==================

The window is counted from the rising edge of the forwarded clock at which the data changes, and ends at the next
rising edge, which samples it. The host must deliver ``us_rx_*`` within 5.0 ns of its forwarded edge, and receives
``us_tx_*`` of the first chip within 4.0 ns. The windows leave no room for skew on the board, so each link's clock
and data lines must be routed to equal length.

Forwarded clock duty cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pads do not pass a clock's edges equally. The figures below were read from the kit's pad Liberty tables
(sg13g2_io, corners slow_1p08V_3p0V_125C, typ_1p2V_3p3V_25C and fast_1p32V_3p6V_m40C) by linear interpolation.
``sg13g2_IOPadOut30mA`` (``c2p`` to ``pad``) was read at 0.1 ns input slew and 10 pF load. ``sg13g2_IOPadIn``
(``pad`` to ``p2c``) was read at 0.024 pF load, with the input slew set to the output pad's own transition at 10 pF.
A stretch is the fall delay minus the rise delay, which is what the pad adds to the high phase.

All figures are in ns.

========= ========== ========== ========= ========= =========== ========== ==============
Corner    Out rise   Out fall   In rise   In fall   Out stretch In stretch Stretch per hop
========= ========== ========== ========= ========= =========== ========== ==============
slow      4.11       3.91       0.13      1.90      -0.20       +1.77      +1.56
typical   2.54       2.19       0.08      1.24      -0.35       +1.16      +0.81
fast      1.83       1.46       0.05      0.87      -0.37       +0.81      +0.44
========= ========== ========== ========= ========= =========== ========== ==============

The input pad's slow falling edge lengthens the high phase of clk_core by the input stretch *s_in*. Without
inversion every hop would add *s_in + s_out*, 1.56 ns at the slow corner, and the fourth chip's clk_core would stay
high for 5.0 + 4 x 1.77 - 3 x 0.20 = 11.5 ns of a 10 ns period.

With inversion, let *e* be the error of the high phase at one chip's ``us_rx_clk`` pin, so the pin is high for
5.0 + *e*. That chip's clk_core is high for 5.0 + *e* + *s_in*, and its inverted forwarded clock leaves high for
5.0 - *e* - *s_in* + *s_out*. The next chip therefore sees the error -*e* - (*s_in* - *s_out*), and the one after it
sees *e* again. The error alternates between two values and never adds up along the chain. ``ds_rx_clk`` is one such
hop from the neighbour's clk_core, so it takes the same two values.

With the host's clock at 45% to 55% (*e* from -0.5 to +0.5 ns), the high phase at a receiving pin is:

========= ================================ ======================================== =========================
Corner    Odd chips and the host's clock   Even chips: 5.0 - e - (s_in - s_out)     clk_core high, shortest
========= ================================ ======================================== =========================
slow      4.5 to 5.5 ns                    2.53 to 3.53 ns                          2.53 + 1.77 = 4.30 ns
typical   4.5 to 5.5 ns                    2.99 to 3.99 ns                          2.99 + 1.16 = 4.15 ns
fast      4.5 to 5.5 ns                    3.31 to 4.31 ns                          3.31 + 0.81 = 4.12 ns
========= ================================ ======================================== =========================

A receiver therefore accepts a forwarded clock whose high phase at its pin is 25% to 55% of the period (2.5 to
5.5 ns at 100 MHz), on ``us_rx_clk`` and on ``ds_rx_clk`` alike. The host must send ``us_rx_clk`` at 45% to 55% and
accept the first chip's ``us_tx_clk`` at 25% to 55%. The arithmetic assumes that the chips of one chain
sit at one corner, as they share supply and temperature on the module.

The func and bist SDC create clk_core and clk_ds_rx at their pins with the waveform {0 2.5}, the shortest accepted
high phase. Timing propagates the pad's own rise and fall delays, so every path from a rising to a falling edge is
timed against the shortest high phase that clk_core can have (2.5 + 1.77 = 4.27 ns at the slow corner). That
waveform would time a path from a falling to a rising edge optimistically, so the falling-edge transmit registers
must drive nothing but their pads and, for scan, the next flip-flop of their chain. The low phase of clk_core is at
least 10 - 5.5 - 1.77 = 2.73 ns, far above any cell's minimum pulse width. The transmit output paths are launched
and captured on edges derived from the same falling edge of clk_core, so their window does not depend on the duty
cycle.

Pinout
------

West and east pads are listed from north to south, north and south pads from west to east. Each forwarded clock
leaves through its own pad in the middle of its data group.

====== ===== =====================================================================================================
Side   Pads  Order
====== ===== =====================================================================================================
West   22    us_tx_data[7:4], us_tx_clk, us_tx_frame, us_tx_data[3:0], VDD, VSS, us_rx_data[7:4], us_rx_clk,
             us_rx_frame, us_rx_data[3:0]
East   22    ds_tx_data[7:4], ds_tx_clk, ds_tx_frame, ds_tx_data[3:0], VDD, VSS, ds_rx_data[7:4], ds_rx_clk,
             ds_rx_frame, ds_rx_data[3:0]
North  9     spi_sck, spi_cs_n, spi_mosi, spi_miso, VDD, VSS, IOVDD, IOVSS, rst_n
South  10    cube_id[2:0], VDD, VSS, IOVDD, IOVSS, test_mode, scan_en, bist_mode
====== ===== =====================================================================================================

=============================== ======= ================================================================
Pad cell                        Count   Used for
=============================== ======= ================================================================
sg13g2_IOPadIn                  30      Every input
sg13g2_IOPadOut30mA             20      Link outputs, forwarded clocks included
sg13g2_IOPadOut16mA             1       ``spi_miso``
sg13g2_IOPadVdd, IOPadVss       4 + 4   Core supply, one of each per side (``u_pad_vdd_w`` and so on)
sg13g2_IOPadIOVdd, IOPadIOVss   2 + 2   Pad ring supply, north and south
=============================== ======= ================================================================

Every pad is 80 um wide and 180 um deep, and the corners (``sg13g2_Corner``) are 180 um square.

Floorplan
---------

The die is square. Its side is set by the core at 53% starting utilization or by the west and east pad rows,
whichever is larger. Utilization, here and in the project's scripts, counts cells, taps and macros over the core
area, with every flip-flop counted as a scan flip-flop.

The macros take 4 x 784.48 x 336.46 + 4 x 702.83 x 136.97 + 2 x 685.49 x 219.77 um2 = 1.056 + 0.385 + 0.301 =
1.742 mm2. The planning figure for cells is 0.55 mm2, which gives a core side of sqrt((0.55 + 1.742) / 0.53) mm =
2.080 mm. The floorplan script replaces it with the synthesized cell area, flip-flops counted as scan flip-flops,
and rounds the side to the nearest 30.24 um, which holds whole rows (3.78 um) and sites (0.48 um). At
``WINDOW_DEPTH`` 8 the synthesis gives 0.508 mm2, so the core is sqrt(2.251 / 0.53) = 2.061 mm, rounded to
2056.32 um at 53.2% starting utilization, and the die is 2782.08 um (run place-d8 in ``runs/``).

From the core edge outward, each side of the die holds 40 um for the core ring and its clearance, 180 um of pad and
140 um for the bond pads (70 um) and the seal ring, 360 um in all, which the floorplan rounds up to 362.88 um (12
steps). The die side from the core is 2056.32 + 2 x 362.88 = 2782.08 um. The west and east rows hold 22 pads between
two corners, so they need 22 x 80 + 2 x 180 + 2 x 140 = 2400 um. The core sets the side. Each west and east row then
has 2782.08 - 2 x 140 - 2 x 180 = 2142 um between its corners, of which the pads fill 1760 um. The pad rows would
set the side only for a core below 2400 - 720 = 1680 um, and such a core holds 1.680 x 1.680 x 0.53 = 1.50 mm2 at
53%, less than the macros alone.

Every macro has its pins on one long edge. The macro placement script finds macros by master and places them in
rows, with channels of at least 40 um.

===================== ======================================== ====== =================================================
Row                   Macros                                   Orient Place
===================== ======================================== ====== =================================================
North bank row        Vault 0 banks 0 and 1                    R0     Flush with the north core edge from the west
                                                                      edge, pins facing south
North queue row       Vault 0 queue macros 0 and 1             MX     Across the 100 um vault channel, 80 um apart,
                                                                      starting 200 um from the west edge, pins
                                                                      facing the banks
FIFO stack            FIFO macro 0 over FIFO macro 1           R0, MX East end of the middle band, either side of an
                                                                      80 um channel, pins facing the channel
South queue row       Vault 1 queue macros 0 and 1             R0     Mirror of the north queue row
South bank row        Vault 1 banks 0 and 1                    MX     Flush with the south core edge, pins facing
                                                                      north
===================== ======================================== ====== =================================================

Each vault channel holds its read capture registers, bank sequencers and pick logic. The pick logic sits centred
between its two banks' address pins, about 400 um from each, because the pick through bank steering to the macro
pins has one cycle. The 200 um left open at the west end of each queue row carries the read buses to the merge.

The vault channels are 100 um, wider than the 40 um minimum, because every bank and queue pin leaves its channel
sideways while Metal1 to Metal4 are blocked over the macros; with 60 um channels the trial global route overflowed
along every channel (run place-d16). The middle band is 2056 - 2 x (336.46 + 100 + 136.97) = 909 um tall. Upstream logic (``us_rx``, ``us_tx``,
``resp_merge``) sits at its west end next to the west pads, and downstream logic at its east end, so the pass-through
path runs straight through the band. ``spi_regs`` and ``mbist`` sit in the band as well. The FIFO macros stay
unrotated and stack to 2 x 219.77 + 80 = 520 um. Turned to face west they would stack to 2 x 685.49 + 40 = 1411 um,
more than the band, and their Metal4 supply pins would run parallel to the TopMetal2 stripes. The trial placement
decides the final rows.

Signals are routed on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the core ring and grid. The macros block
Metal1 to Metal4, so the west-to-east traffic and the 64-bit bank buses crowd Metal5 and the channels beside the
macro rows.

Power grid
----------

The core ring and grid use TopMetal1 and TopMetal2 only. The ring is two 10 um lines per layer with 5 um between
them, and each of the eight core supply pads joins the ring on its own side. The TopMetal1 stripes (vertical) are
15.0 um wide with 22.8 um between VDD and VSS, a pair every 75.6 um. The TopMetal2 stripes (horizontal) are 10.0 um
wide with 12.5 um between them, a pair every 45.0 um. Metal1 follow-pins feed the rows and reach TopMetal1 through
stacks two cuts wide. Where a TopMetal2 line is wider than 5 um and runs beside another for over 50 um, the two are
at least 5 um apart (the kit's rule TM2.bR), in the ring too.

The macros' supply pins are vertical Metal4 lines. VSS pins run the full height of a macro, and VDD pins are split
into a band along the pin edge and the array's band beyond it. The core TopMetal1 stripes stop at the macros, and the
TopMetal2 stripes that cross a macro reach its pins through via stacks, so Metal5 carries no power straps over the
macros. The TopMetal2 stripes of one net leave 45.0 - 10.0 = 35.0 um between them, less than the shallowest band
(38.8 um), so each net crosses every band. Each bank macro also carries ten TopMetal1 pairs of its own, 2.81 um wide
with 2.81 um between them, a pair every 78.68 um, five over each of its two pin arrays. Each of these stripes lies
over a pin of its own net, joins the TopMetal2 stripes that cross it and reaches the pin through a stack at the pin's
middle.

Once the grid is built, the flow keeps only the rows of stacks nearest each macro's pin edge that reach a supply pin
not yet reached. Each stack down to a macro is two cuts deep (``-max_rows 2``) and lands a pad 1.46 um tall on
Metal5, so a row of them closes (1.46 + 2 x 0.24 + 0.2) / 0.42 = 5.1 Metal5 tracks (the pad, its spacing on both
sides and a wire, over the track pitch). A queue or FIFO macro keeps three rows, one for VSS and one for each VDD
band, which close 15 of its 326 or 523 tracks (4.6% or 2.9%), and a bank keeps seven, three of them under its own
TopMetal1 stripes, which close 36 of its 801 tracks (4.5%). This blockage is counted in the Metal5 budget and is
checked on the global-route congestion map.

The static IR drop on each supply net must stay within 2% of the supply at 1.25 times the peak power. Static drop
scales with current, so the limit at the peak itself is 2% / 1.25 = 1.6%. The peak is the larger of the sustained
workload with full pass-through traffic and BIST on all macros at once, and the sign-off power run uses the larger
one. That run, and the IR drop taken from it, use the typical corner, so the budget is 1.6% x 1.2 V = 19.2 mV on VDD
and 19.2 mV on VSS. At the slow corner's 1.08 V the same 1.6% would be 17.3 mV. That figure is given for comparison
only.

Decap cells are inserted before detailed routing, at least 5% of the standard-cell area in every 100 um bin that
holds logic. With 0.55 mm2 of cells that is about 0.028 mm2 of decap in all.

Spare groups of about 20 cells, two scan flip-flops among them, have their inputs tied. They are placed after global
placement on a grid of about 280 um pitch wherever there is logic, with extra groups along the vault channels. On a
square grid no point is farther than 280 / sqrt(2) = 198 um from a grid point, so every logic cell lies within
250 um of a group, even where a group has to move off a macro. The target is about 1.5% of instances, which is about
450 cells (22 groups) at 30,000 instances. Buffers that the clock tree and the repairs add can land beyond every
group's reach, at the core's edges and in the vault channels, so the route stage and the repair after routing each
add a group wherever that happens. The decap and spare figures are measured on the routed design.

DFT
---

Full scan uses 16 chains of near equal length. Chains 0 to 7 enter at ``us_rx_data[7:0]`` and leave at
``us_tx_data[7:0]``, and chains 8 to 15 enter at ``ds_rx_data[7:0]`` and leave at ``ds_tx_data[7:0]``. The output
pads carry the chain ends while ``test_mode`` is high. Flip-flops are swapped for scan flip-flops before the power
grid, and the chains are stitched by placement after global placement.

Two rules fix the order inside a chain:

- Falling-edge registers (the transmit output registers, the SPI output registers and the BIST result gate) are
  placed first in their chains, at the scan-input end, and never follow a rising-edge flip-flop. A rising-edge
  flip-flop followed by a falling-edge one shifts twice in one cycle, so the falling-edge flip-flop takes the new
  bit and the rising-edge flip-flop's captured bit is lost. The 35 falling-edge flip-flops are shared out so that
  every chain starts on one, the one nearest its scan input pad.
- No chain ends on the first stage of a synchronizer (``stage1`` of ``sync_2ff``), because that stage would then
  drive an output pad through the scan multiplexer.

The floorplan check script holds the placed design to both rules, as well as to the chain count and lengths.

Outside shift, ``scan_en`` is held low by case analysis, and a scan flip-flop (sg13g2_sdfrbpq) then takes ``D`` and
never ``SCD``. The path from a scan input pad to the first flip-flop's ``SCD`` therefore carries nothing in func and
bist, and the SDC bounds it by one clk_core period as a crossing instead of a half-cycle setup check into a
falling-edge chain head. The shift SDC times it at its real 40 ns period. A falling-edge head needs no hold delay
from its pad, since it captures half a shift cycle after the input changes. A rising-edge head would need about
1.2 ns of hold delay at the fast corner, which is 3 ns at the slow one and leaves the 10 ns bound no room for the
wire from the pad. This is why every chain starts on a falling-edge flip-flop.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``SCE`` driven by ``scan_en``, so gated
clocks run during shift. ``scan_en`` passes an AND gate with ``test_mode`` (``scan_enable_gate``) before it reaches the
clock gates and the scan flip-flops, so the pin has no effect in func and bist. In shift mode the clock multiplexers put the clk_ds_rx and clk_spi trees on clk_core, and
both frame outputs are held low so that a neighbour in func mode takes in nothing.

The BIST runs March C- on all ten macros at once: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
A macro takes part only at addresses below its depth. The data backgrounds are all zeros, 0x5555...,
0x3333..., 0x0F0F..., 0x00FF..., 0x0000FFFF... and 0x00000000FFFFFFFF, each with its complement. Between them every
pair of bits in a word takes opposite values, which exposes a short between any two bits and not only between
neighbours (see *Description of Faults of Digital Devices* on shorts between lines). Read data is compared on the fly
with the expected word, so a fault-free macro always passes with no signature to precompute and no aliasing. Each
macro has a sticky fail flag. One background takes 10 x 1024 = 10,240 cycles, so a full BIST of seven backgrounds
takes about 72,000 cycles (0.72 ms). BIST_CONFIG selects fewer backgrounds for short runs.

RTL freeze
----------

The RTL is frozen at commit ca7d0b8, the RTL of the release run rel-1. From there on, an RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.

=========  ==========================================================  =============================================
Commit     Change                                                      Reason
=========  ==========================================================  =============================================
2cdbd69    Assertion on the BIST result gate in ``hornpipe_core``      rel-1 output setup in bist (-1.33 ns): the
           (no change to the synthesized netlist)                      bist SDC leaves the gate's paths untimed, and
                                                                       the assertion checks why that is safe
79cd168    ``us_rx`` and ``ds_rx`` count a dropped packet only with    failing bench case ``sync_drops``: a NULL that
           the link up (the drop itself is unchanged)                  the INIT answer cuts short in SYNC was
                                                                       counted, where the interface (Link start)
                                                                       drops packets in SYNC without counting them
5794261    ``us_rx`` drains a foreign packet that waits for credit     a foreign request waiting for credit at a
           while the downstream link is closed and answers it with     downstream link reset blocked the request
           ERROR_RESP, and the downstream link reset waits for a       queue for ever (bench case
           forwarded packet in progress                                ``foreign_read_over_hung_link``)
5794261    ``scan_en`` passes an AND with ``test_mode``                scan_en high in func corrupted traffic (bench
           (``scan_enable_gate``)                                      case ``scan_enable_in_func``)
5794261    The bank sequencer's enables reset synchronously and its    a reset tree with skew could move a bank write
           address has no reset                                        to another word (``tests/run_bank_reset.sh``)
be6a46f    The window's pick registers, the response slots' busy       a chip reset just before the edge of a read
           bits, the queue's read state and the BIST macro controls    pick moved the macro's MEN, REN and ADDR
           reset synchronously                                         between edges (``tests/run_bank_reset.sh``)
5794261    ``link_tx`` starts every packet that its source offers      a foreign request given credit in the cycle
                                                                       before the neighbour's INIT request reached
                                                                       ``ds_tx`` was lost (bench case
                                                                       ``foreign_requests_over_init``)
5794261,   ``link_tx`` counts the 32-cycle NULL wait from the last     a lone READ started a NULL just before its
f85cc59    change of ``returned``                                      response (bench case
                                                                       ``nulls_after_lone_requests``)
5794261    ``us_rx`` and ``ds_rx`` count two drops in one cycle as     a packet cut short by a dropped packet counted
           two                                                         once (bench case ``drops_in_one_cycle``)
=========  ==========================================================  =============================================
