Hornpipe-AMB interface
======================

Hornpipe-AMB is seen from outside through two byte-wide source-synchronous links, an SPI register port and a few
static pins. This document gives everything that can be observed at those pins: the packets, the link protocol, the
register map, the fixed latencies and the outcome wherever two requests meet on one address or resource. A
testbench can be written from it alone.

Ports
-----

All signal pads are 3.3 V I/O cells with a 1.2 V core. Inputs use sg13g2_IOPadIn, the link outputs
sg13g2_IOPadOut30mA and ``spi_miso`` sg13g2_IOPadOut16mA.

================== ===== ====== =========================================================================
Port               Dir   Width  Function
================== ===== ====== =========================================================================
``us_rx_clk``      in    1      Forwarded clock of the upstream link; it is ``clk_core``
``us_rx_frame``    in    1      High on the first beat of every packet from upstream
``us_rx_data``     in    8      Upstream receive data; scan inputs 0 to 7 in test mode
``us_tx_clk``      out   1      Forwarded clock to upstream, ``clk_core`` inverted
``us_tx_frame``    out   1      High on the first beat of every packet to upstream; low in test and BIST mode
``us_tx_data``     out   8      Upstream transmit data; scan outputs 0 to 7 in test mode; BIST result in BIST mode
``ds_rx_clk``      in    1      Forwarded clock of the downstream link (``clk_ds_rx``), asynchronous to ``clk_core``
``ds_rx_frame``    in    1      High on the first beat of every packet from downstream
``ds_rx_data``     in    8      Downstream receive data; scan inputs 8 to 15 in test mode
``ds_tx_clk``      out   1      Forwarded clock to downstream, ``clk_core`` inverted
``ds_tx_frame``    out   1      High on the first beat of every packet to downstream; low in test and BIST mode
``ds_tx_data``     out   8      Downstream transmit data; scan outputs 8 to 15 in test mode
``spi_sck``        in    1      SPI clock (``clk_spi``), at most 10 MHz, runs only while ``spi_cs_n`` is low
``spi_cs_n``       in    1      SPI chip select, low active; high resets the SPI shifter
``spi_mosi``       in    1      SPI data in, sampled on the rising edge of ``spi_sck``
``spi_miso``       out   1      SPI data out, changes on the falling edge of ``spi_sck``; low outside a read's data
``rst_n``          in    1      Chip reset, low active, asynchronous assertion
``cube_id``        in    3      This chip's cube ID, static
``test_mode``      in    1      Scan test mode, static
``scan_en``        in    1      Scan shift enable, ignored while ``test_mode`` is low
``bist_mode``      in    1      Memory BIST mode, static
================== ===== ====== =========================================================================

The supply pads (four VDD and four VSS for the core, two IOVDD and two IOVSS for the pad ring) are listed in the plan.

Link signalling
---------------

Each link direction carries one byte and a frame bit per cycle of its forwarded clock. The transmitter launches
data and frame on the falling edge of its core clock and sends that clock inverted, so data changes with the rising
edge of the forwarded clock at the pins, and the receiver samples each beat on the next rising edge. A word is 64 bits and is sent
least significant byte first, so beat *k* of a word carries bits 8k+7 to 8k. ``frame`` is high on the first beat of
every packet and low on every other beat and while the link is idle. Idle beats carry zero data.

Each link keeps one data window at the receiving chip's pins, so that a transmitter of one chip and a receiver of
the next compose. The window is given with its arithmetic in the plan, section Link timing.

Packets
-------

A packet is a header word, zero to four data words and a tail word.

Header word:

====== ========= ===================================================================================
Bits   Field     Meaning
====== ========= ===================================================================================
2:0    cube      Destination of a request, source of a response
5:3    command   See the command table
8:6    length    Data words, 1 to 4 for READ, WRITE and READ_RESP; 0 otherwise
9      vault     Vault of the access
10     bank      Bank within the vault
20:11  address   First 64-bit word in the bank
28:21  tag       Chosen by the host, returned in the response
29     answer    INIT only: set in an answer, clear in a request
63:30  reserved  Sent as zero, ignored on receipt
====== ========= ===================================================================================

====== ============ ========= ====================== ===============================================
Code   Command      Direction Data words in packet   Notes
====== ============ ========= ====================== ===============================================
0      NULL         both      0                      Credits only; needs no credit, never buffered
1      INIT         both      0                      Link start; needs no credit, never buffered
2      READ         down      0                      Reads ``length`` words
3      WRITE        down      ``length``             Writes ``length`` words
4      READ_RESP    up        ``length``             Data of a READ
5      WRITE_RESP   up        0                      Completion of a WRITE
6      ERROR_RESP   up        0                      Request for a cube past the end of the chain
7      (reserved)   --        --                     Dropped as a bad packet
====== ============ ========= ====================== ===============================================

A request's words are ``address`` to ``address + length - 1`` of the addressed bank, wrapping from 1023 to 0. A
response copies vault, bank, address, tag and length from its request, with ``cube`` set to the responding chip
(READ_RESP, WRITE_RESP) or to the request's destination (ERROR_RESP). WRITE_RESP and ERROR_RESP carry ``length`` 0.

Tail word:

====== ========= ===================================================================================
Bits   Field     Meaning
====== ========= ===================================================================================
11:0   returned  The sending chip's running count of words returned to the far end, modulo 4096
23:12  charged   The sending chip's running count of credits spent on this direction, this packet included
31:24  reserved  Zero
63:32  crc       CRC-32 over bytes 0 to 3 of the tail and every earlier byte of the packet
====== ========= ===================================================================================

The CRC is that of IEEE 802.3: polynomial 0x04C11DB7, processed least significant bit of each byte first,
initial value 0xFFFFFFFF, result reflected and inverted. It equals zlib's ``crc32`` of the packet's bytes in
transmission order, so the bytes ``123456789`` give 0xCBF43926. The CRC is stored least significant byte first.

A packet's size is its data words plus two. A packet ends after that many words, or at the next ``frame`` beat if
one comes earlier, in which case it is cut short and dropped. A receiver drops a packet that is cut short, fails its
CRC, carries command 7, carries a length outside the command's range, carries a request on the downstream receiver
or a response on the upstream receiver, or would overflow its buffer. Each drop is counted in a status register. A
dropped packet has no other effect, apart from the credit rules below.

Routing
-------

The upstream receiver routes each packet on its first beat. A READ or WRITE whose ``cube`` equals the ``cube_id``
pins is local and goes to its vault. Any other READ or WRITE is foreign and is forwarded downstream, or answered
with ERROR_RESP while the downstream link is not up. NULL and INIT are consumed by the link. Every response received
from downstream is forwarded upstream. Both transmitters rewrite the tail of every packet they send with their own
counts and a fresh CRC. A forwarded packet keeps its header and data words as received, reserved bits included.

A foreign packet can be forwarded before its own CRC has been checked. Once one of its incoming CRC bytes has
mismatched, that byte and every later CRC byte is sent inverted, so the packet still fails at the next hop. A
forwarded packet that fails its CRC is not counted here, and the next hop drops and counts it. An ERROR_RESP is
released only after the foreign request's CRC has passed, and a foreign request that fails its CRC while the
downstream link is down gets no response. A foreign request whose length is outside its command's range is dropped
and counted. Only its first beat leaves, followed by idle beats, and it is charged the six words that it waited for.
The next hop drops and counts it as well.

Credits
-------

Flow control is per hop and per direction. A credit is one 64-bit word of the receiver's buffer: 16 words on the
upstream receiver and 512 words in the downstream receiver's FIFO. A transmitter keeps ``charged``, its running count
of words spent, and ``limit``, the last ``returned`` count received in a good tail from the far end. Its available
credit is ``(limit - charged) mod 4096``, read as zero when that is 2048 or more. A packet may start only when its
size is available. A foreign packet is forwarded only when six words are available, because its length is not
known until its second beat, and is then charged its real size.

A receiver keeps ``taken``, its running count of words written into its buffer, and ``returned``. A word adds one
to ``returned`` once it has left the buffer, because it was read or forwarded, and its packet's tail has passed the
check. The words of a dropped packet are discarded and taken back from ``taken`` instead of being returned, because
a corrupted packet can hold words that the sender never charged. On each good tail the receiver compares the tail's
``charged`` with ``taken``. The signed difference, from -2048 to 2047, is added to both ``taken`` and ``returned``, so
every word that was charged but is not buffered, dropped packets included, is returned by the next good tail or
NULL. NULL and INIT are never written to a buffer.

A bit error can turn a NULL or INIT header into a foreign request. Its words were never charged, yet they wait in the
upstream receiver's buffer until they are forwarded, so a packet sent on the last credits can find the buffer full
meanwhile. That packet is dropped and counted, its words come back by the comparison above, and the corrupted request
fails its CRC at the next hop. The upstream receiver's buffer also holds at most eight packets. A charged packet
takes at least two words, so only such misread headers can fill the eight places while words are free, and a packet
that then finds no place is dropped and counted in the same way. The host must repeat a request that gets no
response within its time-out.

A transmitter that has nothing to send, or whose next packet waits for credits, sends a NULL:

- once ``returned`` differs from the count last sent and has not changed for 32 cycles with nothing sent, or
- 1024 cycles after the start of the last packet that it sent, whether or not credits are pending.

The second rule keeps a link alive after a lost NULL or tail. A NULL in progress is abandoned as soon as a packet
can start, and that packet's ``frame`` beat takes the next beat and cuts the NULL short, so a NULL never delays a
packet.

Link start
----------

Each end of a link is either in SYNC or UP. An INIT is either a request (``answer`` clear) or an answer (``answer``
set). After a reset of its side of the link an end is in SYNC, with ``taken``, ``charged`` and ``limit`` zero and
``returned`` set to the free words of its buffer. In SYNC an end sends an INIT request 240 cycles after the reset ends
and then every 256 cycles until it goes to UP. It sends nothing else in SYNC apart from answers, and it drops every
other packet without counting it.

=========================== ==================================================================================
Good packet received        Action
=========================== ==================================================================================
INIT request                Zero ``taken``, ``charged`` and ``limit``; set ``returned`` to the free words of the
                            buffer; send one INIT answer ahead of any packet not yet given credit. The state
                            does not change.
INIT answer                 In SYNC, once 128 cycles of the receiving clock have passed since the reset ended: go
                            to UP. Otherwise ignore.
Any other, in SYNC          Drop without counting
=========================== ==================================================================================

An end answers every request once. Until its answer has started it offers no credit, and the answer marks the point
from which the far end counts. Only a packet that was given credit before the request arrived can leave between a
request and its answer. On the downstream link that is a forwarded packet given credit in the cycle before the
request reached ``ds_tx``, and the far end, still in SYNC, drops it. An end must start an answer
within 96 cycles of the request's last beat. The chip does so within 80, because it only finishes the packet or NULL
that it is sending (at most 48 beats).

The two waits keep stale answers out. An answer to a request from before a reset arrives within 110 cycles of that
reset's start (the request ended before the reset, the far end starts its answer within 96 cycles, the answer's
first beat takes at most 14 cycles through the pads and registers of both ends). Every such answer therefore
arrives in the first 128 cycles and is ignored. The first new request leaves only after 240 cycles, so its answer
comes after the 128. Because requests repeat every 256 cycles, a second request is sent only if the first or its
answer was lost to a bit error, and then no packet has been counted since the first.

The first NULL after UP, sent by the credit rules above, returns the whole free buffer. An end in UP that answers a
request also sends that NULL once its counts are zeroed. The words still in a buffer when its counts are zeroed are
returned as they leave.

The downstream link of the last chip in a chain never comes up. ``STATUS`` shows both links' state. The host waits
for the link-up bit of every chip before sending traffic past it.

Fixed latencies
---------------

Latencies are counted in ``clk_core`` cycles from a beat at one set of pins to the beat at the other, with the
chip idle, the transmitter idle or sending a NULL, and credits available.

=============================================================== ======= =======
Path                                                            Design  Limit
=============================================================== ======= =======
Pass-through beat, ``us_rx_data`` to ``ds_tx_data``             3.5     4
Local READ, last request beat to first response beat             5.5     9
=============================================================== ======= =======

The plan lists each stage of both paths.

Vault ordering
--------------

Each vault holds a request window. A local request enters the window only after its tail has passed the CRC check.
Each cycle, for each idle bank, the vault issues the oldest ready request of that bank. A request is ready when:

- no older request in the window touches any of its words,
- a response slot is free that no older request issued in the same cycle has taken (every request, read or write,
  reserves a slot at issue and keeps it until its response has been sent), and
- for a write, the write data queue's read port is not taken by an older write issued in the same cycle, and is not
  still reading the words of an earlier write.

The outcomes wherever requests meet:

=============================================== ==================================================================
Case                                            Outcome
=============================================== ==================================================================
Requests touching the same words                Performed and answered in arrival order
Requests to different words, same bank          Performed in any order; the oldest ready goes first
Requests to different banks of a vault          Performed in parallel; responses in issue order of the vault
Both banks ready, one response slot free        Only the older request issues
Two writes ready in one cycle, one per bank     Only the older write issues; the other bank may issue a read
Requests to different vaults                    Independent; the response merge interleaves them round robin
Response merge, four sources ready              Round robin over vault 0, vault 1, FIFO, error response, starting
                                                after the source last served; a packet is never interrupted
Upstream credits at zero                        Responses wait in their slots; requests keep issuing only while
                                                slots are free, then wait in the window
Downstream credits below six                    Foreign packets wait in the upstream receiver's buffer, and block
                                                local requests behind them
Window full                                     A local request waits in the upstream receiver's buffer
=============================================== ==================================================================

A READ returns the words as they were after every older write to the same words. Responses for different tags may
return in any order, so the host matches them by tag.

Registers
---------

The SPI port follows mode 0. A frame is 32 bits, most significant bit first, while ``spi_cs_n`` is low:

======= ================================================================
Bits    Content
======= ================================================================
31      1 for a read, 0 for a write
30:24   Register address
23:16   Turnaround, ignored
15:0    Write data; for a read, the register's value on ``spi_miso``
======= ================================================================

A write takes effect after the 32nd rising edge of ``spi_sck``. A read samples the register after the 8th rising
edge and shifts it out from the falling edge after the 16th. A frame cut short by ``spi_cs_n`` rising is discarded.
``spi_cs_n`` must stay high for at least 200 ns between frames.

======= ================ ==== ====================================================================================
Address Name             Type Fields
======= ================ ==== ====================================================================================
0x00    ID               RO   0x4850
0x01    STATUS           RO   0 us link up; 1 ds link up; 2 BIST done; 3 BIST pass; 6:4 ``cube_id``; 7 ``bist_mode``
0x02    CONTROL          RW   0 downstream link reset (reads 1 until its 16 reset cycles have ended); 1 BIST
                              start (reads 1 while BIST runs)
0x03    BIST_CONFIG      RW   2:0 backgrounds to run, 1 to 7, 0 for all seven
0x04    BIST_FAIL        RO   9:0 sticky fail flag of each macro, in the order of the plan's memory table
0x05    US_DROPS         RO   Packets dropped by the upstream receiver, saturating at 0xFFFF; a write clears it
0x06    DS_DROPS         RO   Packets dropped by the downstream receiver, saturating at 0xFFFF, kept by a
                              downstream link reset; a write clears it
0x07    SCRATCH          RW   15:0 free for the host
======= ================ ==== ====================================================================================

Addresses and bits that are not listed read zero and ignore writes. Writing 1 to a bit of CONTROL starts its action,
and writing 0 has no effect.

BIST
----

With ``bist_mode`` high, BIST runs all seven backgrounds on all ten macros when reset is released. Writing CONTROL
bit 1 starts it in any mode with the number of backgrounds that BIST_CONFIG holds at that moment. A later write to
BIST_CONFIG takes effect at the next start. It runs March C- with the backgrounds all zeros, 0x5555..., 0x3333...,
0x0F0F..., 0x00FF..., 0x0000FFFF... and 0x00000000FFFFFFFF and their complements, and takes about 10,240 cycles
a background. While it runs, the vaults must be idle and no response may be due from downstream, because BIST
also takes the FIFO macros. A response that arrives from downstream during a BIST can be lost or carry BIST data.
The macros' contents are lost. Each start clears the fail flags and the done and pass bits. A macro's fail flag is set by the
first read that differs from the expected word and stays set until the next start or chip reset. In BIST mode
``us_tx_data[0]`` shows done and ``us_tx_data[1]`` pass, and both frame outputs are low.

Resets
------

=================== ============================== ================================================ ===========
Reset               Source                          Clears                                          Minimum
=================== ============================== ================================================ ===========
Chip reset          ``rst_n`` low                  Everything but the macros' contents              100 ns
Downstream link     CONTROL bit 0                  ``clk_ds_rx`` domain, FIFO, the downstream       automatic
                                                    link's counts and ``ds_tx``
Frame reset         ``spi_cs_n`` high              The SPI shifter and bit counter                   200 ns
=================== ============================== ================================================ ===========

A chip reset asserts at once and releases through a reset synchronizer in each clock domain, and ``clk_ds_rx`` may
be stopped during it. Each domain leaves reset on the second edge of its clock after ``rst_n`` rises. A packet that
starts earlier is not seen, and an INIT request missed so is repeated by the far end 256 cycles later. The upstream
link starts with INIT, so no packet is taken before the link is up. The downstream link reset waits until
the response merge has finished any FIFO packet that it started and ``ds_tx`` has sent any forwarded packet that it
started, then holds the downstream side in reset for 16 ``clk_core`` cycles, which covers the synchronizers of both
clocks while ``ds_rx_clk`` runs. Upstream traffic and the vaults keep running. From the CONTROL write until the
downstream link is up again, foreign requests get ERROR_RESP, and so does a foreign request that was waiting for
downstream credit when the write came, once its CRC has passed. If its CRC fails, it is dropped and counted. A chip
reset changes no stored word other than those of a bank write in progress. While any logic is in reset, the port in
front of it takes no transfer and returns no credit.
