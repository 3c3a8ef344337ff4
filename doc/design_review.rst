Hornpipe-AMB design review
==========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it
step by step. Each fault below was shown with a failing case. The fix is now part of the plan or of *Hornpipe-AMB
interface*, and the last column names the test, model, assertion, flow run or sign-off check that covers it. Bench
runs are named by their ``+test=`` argument, and sign-off checks by their name in the sign-off tool.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On an idle chip, the credits freed by a read start a 16-beat NULL just before its response is ready, and the
       response leaves after 19 cycles against a limit of 9. A NULL on the downstream link likewise holds a
       pass-through beat for 18 cycles against 4.
     - serious
     - A NULL starts only after returned credits have waited 32 cycles with nothing sent. A NULL in progress is
       abandoned once a packet can start, and the packet's ``frame`` beat cuts it short.
     - test=latency, with a NULL in flight when the read completes and when the pass-through beat arrives. The
       latency figures on RTL and on the final netlist (sign-off check goals).
   * - R2
     - Reads to both banks of one vault are picked in the same cycle while only one response slot is free, so one
       response overwrites the other.
     - serious
     - A request is ready only if a response slot is free that no older pick of the same cycle has taken.
     - test=workload with reads over both banks and the response buffer full. An SVA assertion in the RTL that no
       slot is taken twice. model/vault.m.
   * - R3
     - A write picked in one cycle would have to present its data at the bank's next edge, but the write data
       queue's output settles 5.3 ns after that edge. Both banks of a vault can also want the queue's single read
       port at once.
     - serious
     - The pick addresses the queue, and the bank sequencer writes the bank one edge later from a registered
       address and mask. A write is ready only while the queue's read port is free (refined in R17).
     - test=ordering with back-to-back writes to both banks of a vault and reads after writes to the same words.
       Placed STA (flow stage place) of the queue-to-bank path.
   * - R4
     - A committed 6-word packet moves the FIFO's write pointer by six at once. Several Gray bits change together,
       and clk_core can sample a pointer beyond the commit or behind the read pointer.
     - serious
     - Only a published write pointer crosses, and it steps one word per clk_ds_rx cycle toward the committed one.
     - test=crossings with ``ds_rx_clk`` up to 1% off frequency, a drifting phase and back-to-back 6-word
       responses. An SVA assertion in the RTL that one Gray bit changes per cycle. Sign-off check crossings.
   * - R5
     - Credit counts and link state arrive with downstream tails and NULLs in clk_ds_rx, but ``ds_tx`` needs them in
       clk_core, and no crossing carried them.
     - serious
     - A holding register in clk_ds_rx with a toggle synchronized into clk_core, listed as a crossing.
     - Sign-off check crossings. test=credits with the downstream buffer at its limit.
   * - R6
     - One bit error turns a READ into a NULL (two credits lost) or a NULL into a READ (two gained), or a response's
       length 4 into 0, after which back-to-back packets are misparsed with no way back.
     - serious
     - ``frame`` marks the first beat of every packet and a packet cut short is dropped. The tail carries the
       sender's running count of charged words, and the receiver returns every word that was charged and not
       buffered.
     - model/link.m with any corruption of command, length and frame, checking that credits are conserved.
       test=errors.
   * - R7
     - A response rewound in the FIFO on a bad CRC never returns its words, so the neighbour slowly loses its credits
       for good.
     - serious
     - The rule of R6 covers it, because rewound words count as charged and not buffered.
     - test=errors with CRC errors on responses, checking that credits return to the full buffer once traffic stops.
   * - R8
     - After a downstream link reset or a neighbour's reset the two ends hold different running counts (a tail
       counting 0x2A0 grants 672 credits against a 16-word buffer), and an idle neighbour never sends the NULL that
       would bring the link up. A reset in mid-packet also truncates a FIFO packet on the upstream link.
     - serious
     - An INIT handshake after a reset at either end clears the counts of both directions. The downstream link reset
       waits for a FIFO packet that the merge has started.
     - model/link.m with resets at either end. test=resets with each reset alone in mid-traffic and an access in the
       first cycle after it.
   * - R9
     - The last chip must answer a foreign request with ERROR_RESP, but the merge had no source for it.
     - minor
     - A fourth merge source holds one ERROR_RESP, released after the request's CRC has passed.
     - test=chain_end.
   * - R10
     - In shift and bist modes the frame outputs toggle with scan data or start a NULL, so a neighbour in func mode
       takes in garbage.
     - minor
     - Both frame outputs are held low while ``test_mode`` or ``bist_mode`` is high.
     - Scan shift simulation. test=bist and test=test_mode.
   * - R11
     - Turned to face west, the two 512x32 FIFO macros stack to 1411 um, taller than the middle band (about
       1000 um), and their Metal4 supply pins run parallel to the TopMetal2 stripes.
     - serious
     - The FIFO macros stay unrotated, stacked at the east end of the middle band with their pins facing one
       channel.
     - Floorplan check (scripts/check_floorplan). Sign-off check macros.
   * - R12
     - One chip's downstream budgets and its neighbour's upstream budgets do not compose. ``ds_tx`` may deliver 6.0 ns
       after the edge where ``us_rx`` accepts 5.0 ns, and ``us_tx`` 5.0 ns where ``ds_rx`` accepts 4.0 ns.
     - serious
     - The SDC holds ``us_tx`` to 6.0 ns and ``ds_tx`` to 5.0 ns of output delay, and the plan states one data
       window for every link.
     - Sign-off checks sdc and slack, in func at both corners.
   * - R13
     - Nothing restores the forwarded clock's duty cycle. The pads stretch the high phase by about 1.6 ns a hop at
       the slow corner, so the fourth chip of a chain has no low phase left.
     - serious
     - Every forwarded clock leaves inverted, with the transmit registers on the falling edge of clk_core, so the
       error alternates in sign from hop to hop. The plan states the duty cycle a receiver accepts, and the SDC
       waveform covers it.
     - The duty-cycle arithmetic from the pads' Liberty in the plan. Sign-off check slack, pulse width included,
       with the stated waveform.
   * - R14
     - Groups of 15 spare cells on a 350 um grid give about 0.95% of instances, not 1.5%, and can miss the vault
       channels.
     - minor
     - Groups of about 20 cells on a grid of about 280 um, with extra groups along the vault channels.
     - Spare-cell count on the routed design (make signoff).
   * - R15
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the crossing bounds would not be read.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - Sign-off checks constrained and exceptions.
   * - R16
     - The via stacks from the top metals to the macros' Metal4 supply pins land on Metal5 and block up to 4.6% of
       its tracks over a macro.
     - minor
     - The blockage is counted in the Metal5 budget, and only the rows of stacks nearest each macro's pin edge that
       reach a new pin are kept.
     - Global-route congestion map.

These budgets were recomputed and found to hold: the macro area of 1.742 mm2 and a core near 2.08 mm at 53%, 22 pads
of 80 um in 2160 um of row, the 1024x64 macro's output into its capture register with about 1.4 ns of slack at the
slow corner, the pick to address pins about 400 um away with about 4 ns, link outputs into 10 pF with about 3.7 ns,
and ``spi_miso`` launched on the falling edge with about 1.5 ns. The static IR drop was estimated at about 12 mV per
supply net at 1.25 times the peak, against 24 mV there (2% of 1.2 V). These are hand estimates from the kit's views,
not runs.

Second round
------------

A second round worked the plan through again after the fixes above and found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The two banks of one vault pick writes in the same cycle. Both see the write data queue's read port free and
       share it, so one bank writes the other's data.
     - serious
     - A write is ready only if no older write picked in the same cycle has taken the queue's read port.
     - test=ordering.
   * - R18
     - The NULL that returns the whole free buffer right after link-up is corrupted. With no traffic, nothing sends
       another NULL, and the link stays without credits for ever.
     - serious
     - Whenever nothing can start, a transmitter sends a keepalive NULL 1024 cycles after the start of its last
       packet, whether or not credits are pending.
     - test=credits.
   * - R19
     - A write issues with no place for its WRITE_RESP, so its response either overwrites a slot or holds the bank
       until one is free.
     - serious
     - Every request, read or write, reserves a response slot at issue and keeps it until its response has been
       sent.
     - test=ordering.
   * - R20
     - An end cannot tell an INIT that answers its own from a new INIT after the far end's reset. A late answer
       clears the counts after traffic has started.
     - serious
     - INIT is a request or an answer (*Hornpipe-AMB interface*, section Link start). Only a request clears counts,
       each request is answered once, and requests repeat every 256 cycles, longer than any answer takes.
     - model/link.m; test=resets and test=stale_init.
   * - R21
     - With the falling-edge transmit registers at the ends of their chains, each one takes the new bit of the
       rising-edge flip-flop before it in the same shift cycle, so that flip-flop's captured bit is lost.
     - serious
     - Falling-edge registers are placed first in their chains, at the scan-input end, and the chain check enforces
       it.
     - Scan chain order check in the floorplan check script (scripts/check_floorplan.tcl) and the scan shift
       simulation (scripts/scan_shift.sh).

Protocol model findings
-----------------------

The Murphi models (*Protocol models*) found the cases below in the rules as first written. The table keeps the same
columns.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - At the first start an end receives INIT with ``seen`` set before any INIT with ``seen`` clear, goes to UP and
       never grants its buffer, so the far end has no credit.
     - serious
     - After a reset ``returned`` starts at the free words of the buffer.
     - model/link.m; test=resets and test=errors (both start orders).
   * - R23
     - A bit error turns an INIT into a request header. The receiver buffers words of it, drops it at the bad CRC
       and returns those words, which the sender never spent, so a later good packet overflows.
     - serious
     - Words of a dropped packet are taken back instead of returned; the next good tail or NULL returns what the
       sender charged.
     - model/link.m; test=credits (misread NULL near a full buffer, both receivers).
   * - R24
     - A multi-word write still reads the write data queue when a write to the other bank becomes ready one cycle
       later, and both read the port in one cycle.
     - serious
     - A write also waits while the port serves an earlier write.
     - model/vault.m; test=ordering.
   * - R25
     - An end is reset while the far end's INIT with ``seen`` set, answering the end's INIT from before the reset,
       is in flight. The end goes to UP on the stale answer while the far end clears its counts again, and the
       counts no longer match.
     - serious
     - The ``seen`` flag is replaced by request and answer INITs. An end in SYNC sends its first request 240 cycles
       after its reset, when every answer to an earlier request has arrived, and ignores answers in the first 128
       cycles. The far end answers each request once and does not repeat answers.
     - model/link.m; test=stale_init.
   * - R26
     - A bit error turns a NULL or INIT header into a foreign request. Its uncharged words wait in the upstream
       receiver's buffer until they are forwarded, and a good packet can be dropped for overflow meanwhile.
     - minor
     - None. The overflowing packet is dropped and counted, the charged-count rule returns its credits, and the host
       retries by time-out (*Hornpipe-AMB interface*, section Credits).
     - test=credits (host NULL misread as a foreign READ behind a held neighbour); not in the models.
