Release run rel-1
=================

The first run of the whole chip by ``make`` from a clean build folder to GDS, followed by the full ``signoff run``
and the project's own checks. It ran on e9c3fcb in a checkout of its own, 6 threads for the back end. The repair
on extracted parasitics (``make eco``) was left out of the chain, as committed, because its full re-route had not
yet run clean once.

Flow
----

::

    flow: synth 25350 4.36E+05 cells
    Floorplan: core 2056.32 um, die 2782.08 um, utilization 53.3%
    Spares: 30 groups, 450 cells, 1.52% of 29521 instances
    Report: WNS -2.804 ns, TNS -21.583 ns        (placement, ideal clocks; internal worst +0.150 ns)
    Report: 30252 placed cells, 560962 um2
    Slack: repaired slow setup worst -0.157 ns, hold worst 0.050 ns            (clock tree, placement RC)
    Slack: shifted slow hold worst 0.136 ns, fast 0.070 ns                     (shift-mode hold stage)
    Route: 16 spare groups added
    Decap: decap 3814 cells, 47717 um2; 0 bins below 5.0%
    Total          4371558        452465           10.35%             0 /  0 /  0
    Slack: repaired slow setup worst -1.809 ns, total -17.801 ns, 25 endpoints  (global-route RC)
    [INFO DRT-0199]   Number of violations = 0.
    Finish: logic      36830 cells,    658538 um2

Global routing had no overflow and detailed routing ended with no violation (3.33 m of wire, 277,489 vias). The
new power grid left 10 overflowed routing cells at the placement stage's own routing estimate, against 3 with the
old grid, and none after the layer adjustments of the routing stage.

Sign-off
--------

``signoff run signoff/hornpipe.toml -j 11`` (all checks, all modes, slow, typical and fast corners)::

    PASS  design, size, structure, placement, equiv, bench (17 of 17), grid (11 of 11), parasitics, corners,
          coverage, exceptions, constrained, sdc, macros, gatesim (24 of 24), power
    FAIL  antenna      2 nets break an antenna rule: u_core.bist_data[26] on Metal4 at place15097/A (ratio 283.64,
                       at most 200.00), net13912 on Metal3 at place13911/A (ratio 312.14, at most 200.00)
    FAIL  crossings    627 crossings with no [[crossing]] entry (func, bist), 3 (shift)
    FAIL  electrical   slew/func/slow: 42 pins over; worst u_core.u_us_rx.gen_byte[24].u_gate.u_cell/GATE 3.734 ns
                       (at most 2.507); capacitance: worst u_core.bist_data[50]$_DFF_PN0_/Q 733.1 fF (at most 600);
                       slew/typ: u_core.u_vault1.u_wdq0.u_macro/A_WEN 0.7223 ns (at most 0.476)
    FAIL  slack        setup/func/slow: -2.4383 ns, us_rx_data[2] to u_core.u_vault1.u_slots.slot_data[505]/SCD;
                       32 of 11850 endpoints miss
                       output_setup/func/slow: -0.68376 ns, u_core.u_us_tx.tx_frame to us_tx_frame; 2 of 19
                       hold/func/fast: -0.037864 ns, u_us_rx.byte_q[941] to byte_q[978]/SCD; 5 of 11735
                       hold/shift/slow: -0.089949 ns, u_ds_fifo.u_publish_sync.stage1[7] to publish_gray_q[7]/SCD
                       output_setup/bist/slow: -1.328 ns, u_core.bist_result_shown to us_tx_data[0]; 8 of 17
    FAIL  clocks       slew/typ: 232.73 ps (at most 150), u_core.u_us_rx.byte_q[997]/CLK; 13 of 5211 pins
                       port_skew/shift/slow/clk_core: 1.6291 ns (at most 1.2); 363 of 5211 port registers
                       port_skew/bist/slow/clk_core: 0.56538 ns (at most 0.5), u_core.bist_result_shown
    OPEN  routing      top_layer: 51 nets above Metal5 (the chip's ports on the bond pads), a tool row

The crossings had no entries yet. With the eight entries of af14e75, ``signoff run --only crossings`` on the same
database (crossings-1) passed 14 of 14 items.

Own checks
----------

``make own-checks`` on the same build:

==================== ===================================================================================
Check                Result
==================== ===================================================================================
X check              Pass on ``synth.v`` and the final netlist, 400 samples, no unknown output bit
Scan shift           Pass, 16 chains of 325 flops, each pattern out after exactly its length
BIST and latencies   Pass on the final netlist: done and pass after 71,692 cycles; pass-through 3.5 cycles,
                     local read 5.5 cycles
Die size             Pass, starting utilization 53.30%
Decap                Pass, 7.26% of logic area, 279 bins with logic, lowest 5.85%
Spares               Pass, 1.87% of placed cells, every input tied, farthest logic cell 235 um from a group
Signal layers        Pass, every signal and clock wire on Metal1 to Metal5
TopMetal2 spacing    Pass, no violation of the 5 um rule
==================== ===================================================================================

Diagnosis
---------

The worst setup miss is not a logic path. The scan input pads feed the chain heads' SCD pins, bounded in func and
bist to one clk_core period after the link's 5 ns input delay. The stitch chose heads up to 2 mm from their pads,
so the bound cannot be met. Either the stitch starts each chain at a flop near its scan input pad, or those heads
get a buffer chain placed toward them; both are for the next run.

The upstream forwarded-clock outputs miss by 0.68 ns in func. The delay cells that the clock tree stage puts ahead
of each transmit data pad for output hold at the fast corner also delay setup at the slow corner, and the frame
output goes through the gate that holds it low in test and BIST mode. In bist the BIST result register sits far
from the west pads and misses by 1.33 ns.

The slew misses are the upstream receiver's byte-buffer clock-gate enables: repair on global-route wires fixed
them before detailed routing (be-d16 had 6.5 ns), but after detailed routing the longest branches are again over
the limit. The repair on extracted parasitics (``make eco``) exists for this and has not yet routed clean.

The remaining groups of the same run::

    PASS  macros, gatesim (24 of 24), power, mutants (26 of 30, 19 of 20), ir, rtl (6 of 6)
    PASS  lvs          26 of 26 items passed, 2054 s
    PASS  ir           VDD 0.48 %, VSS 0.59 % at the 4 supply pads each, BIST window 19,495 to 120,595 ns

The own IR check agrees: BIST is the peak at 65.45 mW against 17.45 mW for the sustained workload, with 0.475% on
VDD and 0.521% on VSS, and 0.177% and 0.324% for the sustained workload. ``make views`` wrote every hand-off view
from this database (slow-corner model setup -2.060 ns in func, the same scan-input paths as above).

DRC had not finished when the work landed, so the run has no verdict line and DRC has no result; the run was
stopped then. Four of the six extra decks had ended with no marker. The density deck had ended with 12 markers, the
low windows that route-a also had (M1Fil.h 3, M2Fil.h 4, M3Fil.h 4, M4Fil.h 1), because rel-1 was streamed before
the fill between routes (fill-a) joined the flow. The front-end and well decks were still running, and the back-end
deck had not started. The next release run takes the new fill and the fixes above.

``.ci/run`` on a fresh clone of 73498ae (ci-4) exited 0 in about 10 minutes with the same results as ci-3.

rel-1f
------

The same database as rel-1, streamed again by ``make gds`` at 533f542 with the fill between routes
(``flow/metal_fill.py``), then ``make signoff`` with 6 threads in a checkout of its own. Only the GDS stage ran
again. DRC finished this time, after 96 minutes::

    PASS  design, size, structure, equiv, placement, crossings (14 of 14), grid, parasitics, corners, coverage,
          bench (17 of 17), exceptions, constrained, sdc, macros, power, gatesim (24 of 24), ir, lvs (26 of 26),
          rtl, mutants, goals
    OPEN  antenna, electrical, slack, clocks, routing    the figures of rel-1, from the same database
    OPEN  drc          3 of 11 items passed, 5746 s
            fail rule/Pad.fR_M3: 63 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um'
            (and 63 each on Metal4, Metal5 and TopMetal1, 81 on TopMetal2)
            fail rule/TM1.b: 4 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.'
            fail rule/TV2.a: 205 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um'
            fail rule/TV2.b: 205 of '5.24. TV2.b : Min. TopVia2 space: 1.06 um'
    ERROR record       runs/signoff.csv has no row for hornpipe: run once with --record, and commit it
    SIGNOFF FAIL hornpipe (not signed off)

The density deck, the front-end and well decks and all six extra decks ended with no marker, so the fill between
routes holds every window. The back-end deck has three causes:

- Pad.fR on every pad: the pad pin is a 3 um strip on Metal3 to TopMetal2 at the pad cell's outer edge, and the bond
  pad abutted it, so the metal leaving the pad window ran 3 um against the 7 um that the rule asks. The bond pad now
  sits 7 um further out with a neck on the pin's layers (d5d3a2f). The rule's derivation, run on its own on rel-1's
  stream before and after the change, went from 63, 63, 63, 63 and 81 markers to none.
- TV2.a and TV2.b on the north ring: where a pad strap meets the ring, the TopVia2 arrays that the grid script adds
  overlapped pdngen's own arrays on another grid in 21 places, which merged or crowded the cuts.
- TM1.b: four TopMetal1 bridges of pad straps passed within 1.64 um of the net's own TopMetal1.

The last two are fixed in the grid script (de6e073), which takes effect from the power grid stage on: on rel-1's
placement it leaves no overlapping array and joins 106 straps instead of 110. The record check is new to this
version of the command and wants one run with ``--record``, whose figures are then committed in
``runs/signoff.csv``. The routing check's ``top_layer`` item was tried again and fails as before (a tool row). The
own checks were not run again, since the database is that of rel-1.

rel-2
-----

The flow of d5d3a2f by ``make`` in a checkout of its own, 6 threads for the back end, on the synthesis and global
placement of rel-1 (both unchanged in content). It brought every chain head onto a falling-edge flip-flop, the
test clock multiplexers' taps balanced for all their registers, the transmit output changes, the repair after
routing in the chain, repeated antenna rounds and the bond pad necks. It stopped in the repair after routing::

    Clock tree: u_core.u_clk_ds_mux.u_mux/A1 moved up 5 levels, 319 registers at 3.376 ns   (mean 3.267 ns)
    Clock tree: 32 buffers on slow edges towards the transmit pads
    Slack: repaired slow setup worst 0.017 ns ... fast hold worst 0.023 ns         (clock tree, placement RC)
    Slack: repaired slow setup worst 0.064 ns ... fast hold worst -0.046 ns, 2     (global-route RC)
    [INFO DRT-0199]   Number of violations = 0.                                   (after four antenna rounds)
    Slack: routed slow setup worst -1.643 ns, total -4.062 ns, 9 endpoints        (own extraction)
    ECO: 160 timing and electrical violations after routing
    [INFO RSZ-0038] Inserted 169 buffers in 237 nets.
    ECO: 77 buffers beside clock pins with slow edges
    [INFO RSZ-0046] Found 410 endpoints with hold violations.
    [ERROR GRT-0116] Global routing finished with congestion.

On the routed database before that repair, the scan input paths into the chain heads, which missed by up to
2.44 ns on rel-1, pass with 0.59 ns to spare at the worst (``us_tx.tx_data[4]``), and the transmit ports pass in
func at the slow corner. The misses left are the upstream receiver's byte-buffer head pointer and clock-gate
enables (-1.64 ns, slew again) and two BIST compare registers (-0.15 ns), which the repair is there for.

The repair's incremental global route of every torn-up net stopped on congestion that the route stage's full global
route had not had. The stage now routes globally afresh with the route stage's settings (0fa682c). Its re-run on
rel-2's database is eco-d; the release run went on as rel-3, since the fix of the grid (de6e073) had landed in the
meantime and rel-2's checkout could not take the new repair without taking it too.

rel-3
-----

The flow of 43414a7 by ``make gds`` in a checkout of its own, 6 threads for the back end, then ``signoff run
--record -j 12`` and ``make own-checks``. It is rel-2 with the grid fix (de6e073), the repair after routing that
routes globally afresh (0fa682c) and the decap top-up in the finish stage (43414a7). Synthesis, global placement
and the clock tree came out equal to rel-2's. The finish stage first failed ``check_decap`` on 43414a7's parent
(one bin at (763, 2063) um with 4.70%, where the repair had added cells); the top-up added three cells there.
Flow::

    Power grid: joined 106 north and south pad straps to the ring, 39 left out beside the other net
    Slack: repaired slow setup worst 0.064 ns ... fast hold worst -0.046 ns, 2     (global-route RC)
    [INFO DRT-0199]   Number of violations = 0.
    Slack: repaired slow setup worst -0.907 ns, total -2.458 ns, 5 endpoints      (after the repair, own RC)
    Slack: repaired fast hold worst -0.029 ns, total -0.053 ns, 2 endpoints
    [INFO ANT-0002] Found 0 net violations.
    Finish: 3 decap cells added where the repair left a bin under 5.5%
    Finish: logic      37289 cells,    665976 um2
    check_decap: 276 bins hold logic, 0 below 5%, lowest 5.74%

Sign-off, the groups that had reported when this was written::

    PASS  design, size, structure, equiv, bench (17 of 17), placement, crossings (14 of 14), grid, coverage,
          parasitics, corners, constrained, exceptions, sdc, gatesim (24 of 24), macros
    FAIL  antenna      pending/*: nothing fails under the pending row hornpipe:antenna: remove the row
    OPEN  slack        setup/func/slow: -1.4431 ns, u_us_rx.byte_read_q[0] to u_us_rx.byte_head_q[5]/D;
                       18 of 11852 endpoints miss (the same in bist)
                       hold/func/fast: -0.010273 ns, u_us_rx.beat_data[5] to u_vault0.u_wdq1.u_macro/A_DIN[29];
                       1 of 11713 (the same in shift and bist)
    OPEN  electrical   slew/slow: 48 pins over; worst u_us_rx.gen_byte[26].u_gate.u_cell/GATE 3.728 ns (2.507)
                       capacitance/slow: 16 pins over; worst place15237/X 386.3 fF (300)
    OPEN  clocks       port_skew/shift/slow/clk_core: 1.2762 ns (at most 1.2), bist_bank1_dout[33]/CLK at 4.282,
                       mean 3.005; 2 of 5211 port registers over
    PASS  power, mutants, ir, rtl, lvs (26 of 26)
    FAIL  routing      rules/Min_Area/Metal2: 8627, Metal3: 963, Metal4: 196; rules/Metal_Spacing/Metal2: 8;
                       top_layer as before (tool row)
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Against rel-1, the scan input paths into the chain heads (-2.44 ns on rel-1), the transmit outputs in func and
bist (-0.68 and -1.33 ns), the shift-mode hold in the FIFO's publish logic, the clock slew at the byte-buffer flops
and the port skew of the FIFO domain in shift (1.629 ns) all pass, and no net breaks the antenna rule. The upstream
outputs pass setup with 0.75 ns to spare and ``spi_miso`` in shift with 0.12 ns. What misses is the upstream
receiver's byte-buffer enable logic (eco-d), one hold path by 10 ps, and two registers in shift behind a clock
buffer that the repair put beside slow clock pins, 76 ps over the port skew bar.

The routing markers come from the repair stage, which wrote eco.odb after extracting its new wires; extraction
drops the detailed router's patches. The stage writes its database before each extraction since 0748f77.

DRC of rel-3 ended after 97 minutes, and with it the run::

    OPEN  drc          3 of 8 items passed, 5840 s
            fail rule/M2.a: 4, rule/M2.b: 8, rule/M2.d: 28715, rule/M3.d: 3295, rule/M4.d: 944
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hornpipe (not signed off): 22 passed; failed: routing, antenna; open: drc, slack, clocks,
    electrical

The back-end deck no longer has the Pad.fR, TopVia2 and TopMetal1 markers of rel-1f; every deck but the back-end
one and the minimum-area table is clean. What is left is the router's missing patches (the .d rules) and twelve
width and notch markers at jogs, one of them where the routing check marks Metal2 spacing. The antenna check failed
only because its pending row was still listed, and the row is gone. ``runs/signoff.csv`` is the file that this run
wrote with ``--record``.

rel-4
-----

The repair after routing of 0748f77, which writes its database before extraction, run by ``make gds`` on rel-3's
routed database in a checkout of its own, then ``signoff run --only routing,antenna``::

    PASS  antenna      1 of 1 items passed, 78 s
    OPEN  routing      5 of 6 items passed, 269 s          (top_layer only, the tool row)

So the minimum-area and spacing markers of rel-3 came from the dropped patches. The repair's own timing is that
of eco-d, since the stage is otherwise unchanged. DRC and the other groups were not run on rel-4.

rel-4s
------

The full sign-off of rel-4's database, ``make signoff SIGNOFF_FLAGS=--record THREADS=10`` in a checkout of 41c7108
(whose design files equal 0748f77's), with every stage found up to date by content::

    PASS  design, size, structure, equiv, antenna, bench (17 of 17), placement, crossings (14 of 14), grid,
          parasitics, corners, coverage, constrained, exceptions, sdc, gatesim (24 of 24), power, mutants, ir,
          rtl, lvs (26 of 26), goals
    FAIL  routing      pending/rules/...: nothing fails under the pending row ...: remove the row   (four rows)
                       top_layer: 51 nets above Metal5: bist_mode on TopMetal2 at 2300.000 141.500 um, ...
    FAIL  drc          3 of 4 items passed, 4935 s
                       pending/*: nothing fails under the pending row hornpipe:drc: remove the row
    OPEN  slack, clocks, electrical   as on rel-3, to the picosecond
    SIGNOFF FAIL hornpipe (not signed off): 23 passed; failed: routing, drc; open: slack, clocks, electrical

DRC is clean on every deck, with pads, seal ring and fill, and LVS and antennas pass, so the routing and DRC rows
of rel-3 are gone. Timing and the electrical figures are rel-3's, since the repair's netlist is unchanged. The
routing check's ``top_layer`` item still counts the 51 pad ports on TopMetal2 (signoff 1.6d, whose help says that
ports count). The own checks (``make own-checks``) all pass on this database with rel-3's figures: decap 7.18%
(lowest bin 5.74%), spares 1.81% (farthest logic cell 234 um), BIST done and pass after 71,692 cycles, IR drop
0.507% and 0.481% for BIST against 0.193% and 0.307% for the sustained workload. ``make views`` also ran on this
database and wrote every view.

The own checks (``make own-checks``) on rel-3 all pass: X check on the synthesized and final netlists, scan shift
through all 16 chains, the full BIST on the final netlist (done and pass after 71,692 cycles) with pass-through and
local read latencies of 3.5 and 5.5 cycles, die size (53.30% starting utilization), decap (7.18%, lowest bin
5.74%), spares (1.81%, farthest logic cell 234 um), signal layers, TopMetal2 spacing and IR drop (BIST is the peak
at 65.77 mW with 0.507% on VDD and 0.481% on VSS; the sustained workload draws 17.31 mW with 0.193% and 0.307%).

rel-5
-----

The flow of 60579ce by ``make gds`` in a checkout of its own, 6 threads for the back end, from the floorplan on
(synthesis unchanged in content), then ``make signoff SIGNOFF_FLAGS=--record THREADS=12``. It takes the wire
capacitance fitted to sign-off's extraction (35e3f79) and the repair after routing at sign-off's capacitance scale.

The cause of rel-3's misses was found on its routed database. The enable of ``u_us_rx.gen_byte[51]``'s clock gate
runs from a ``nor2_1`` at (1720, 987) um to the gate at (1762, 786) um, with vault 1's write data queue
``u_wdq1`` (y 801 to 938 um) between them. Metal1 to Metal4 are blocked over the macro and Metal5 runs
horizontally, so no wire can cross a macro row north to south. The global router took the net round the macro's
east end at x = 2131 um, and the detailed router followed: 260 um of Metal4 and 770 um of Metal5 for a placement
distance of 243 um. Sign-off extracted 247 fF (times 1.12), most of it coupling on the crowded Metal5. The flow
estimated Metal5 at 0.086 fF/um, so the repair at global route saw about 110 fF, a slew well inside the limit.

A least-squares fit of sign-off's slow-corner extraction of rel-3 against each net's routed length per layer
(11,028 signal nets over 50 um, ``*C_UNIT 1.12``) gave these values, which ``flow/load.tcl`` now uses:

=========== =================== ==============
Layer       Flow before (fF/um) Fit (fF/um)
=========== =================== ==============
Metal2      0.169               0.171
Metal3      0.183               0.204
Metal4      0.166               0.189
Metal5      0.086               0.211
signal RC   0.173               0.198
clock RC    0.145               0.200
=========== =================== ==============

The fast corner gets the same values times 0.88/1.12 in the back-end sessions. The repair after routing reads its
own extraction with ``*C_UNIT`` 1.12 for the slow corner and 0.88 for the fast one, as sign-off does. It still
takes the database's via resistance of 2 ohms a cut, where sign-off sets the technology LEF's 20 ohms; this was
left as it is for this run.

The repair after routing stopped twice on the way. At 96164c4's parent it stopped in repair_design on an input
pad's net (RSZ-3006), because a buffer in front of loads cannot take a dont_touch load (the shift-mode hold
buffers); 96164c4 frees them for that step. At 96164c4, a hold margin of 0.15 ns found 1,482 endpoints and ran out
of buffers at 2% of the instances (RSZ-0060); 60579ce repairs at 0.1 ns with room for 5%. Flow::

    Slack: groute slow setup worst -3.712 ns, total -250.612 ns, 370 endpoints    (rel-3: -2.585 ns)
    Slack: repaired slow setup worst -0.008 ns ... fast hold worst -0.060 ns, 2    (global-route RC)
    [INFO DRT-0199]   Number of violations = 0.
    Slack: routed slow setup worst -0.036 ns, total -0.036 ns, 1 endpoints        (rel-3: -1.643 ns)
    Slack: routed fast hold worst 0.035 ns, total 0.000 ns, 0 endpoints
    ECO: 48 timing and electrical violations after routing                        (rel-3: 160)
    [INFO RSZ-0046] Found 81 endpoints with hold violations.
    Slack: repaired slow setup worst -0.144 ns, total -0.144 ns, 1 endpoints      (after the full re-route)
    Slack: repaired fast hold worst 0.053 ns, total 0.000 ns, 0 endpoints
    ECO: 16 timing and electrical violations after repair
    Finish: logic      37635 cells,    669127 um2
    check_decap: 21 x 21 bins of 100 um, logic 669127 um2, decap 48283 um2 (7.22%)

Sign-off::

    PASS  design, size, structure, antenna, placement, bench (17 of 17), equiv, crossings (14 of 14),
          parasitics, corners, grid, coverage, constrained, exceptions, sdc, macros, gatesim (24 of 24), power,
          mutants
    FAIL  slack        pending/*: nothing fails under the pending row hornpipe:slack: remove the row
    OPEN  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst _35587_/Y 335.7 fF (at most 300),
                       _35584_/Y 305.3 fF (at most 300)                      (the same in shift and bist)
    OPEN  clocks       port_skew/shift/slow_1p08V_125C/clk_core: 1.5161 ns (at most 1.2),
                       u_core.bist_bank0_dout[35]$_DFF_P_/CLK at 4.328, mean 2.812; 4 of 5211 port registers over
    OPEN  routing      top_layer as before (tool row)

Setup and hold are met in every mode at every corner, and no pin breaks the slew limit. Two ``nor2_2`` cells that
drive clock-gate enables of the upstream receiver's byte buffer across the same macro row are 2% and 12% over
their capacitance limit; each drives its net alone, with no buffer across the macro row. The port skew in shift comes from vault
0's bank capture clock: the clock gate sits in the middle band at (883, 1837) um, just south of the write data
queue row, while its registers sit in the vault channel north of it at y = 2000 um. The leaf net crosses the macro
row by a detour, and the repair after routing put a buffer beside the registers' slow clock pins, 1.5 ns after the
mean arrival.

DRC ran for 6,020 s and found nothing; it failed only on its stale pending row, as did slack, and both rows are
gone. LVS passes 26 of 26 items, and antennas, IR drop, power, mutants and the RTL checks pass::

    FAIL  drc          3 of 4 items passed, 6020 s
            fail pending/*: nothing fails under the pending row hornpipe:drc: remove the row
    PASS  lvs          26 of 26 items passed, 2097 s
    SIGNOFF FAIL hornpipe (not signed off): 23 passed; failed: drc, slack; open: routing, clocks, electrical
    figures: ... setup_slack_ns=0.101335 hold_slack_ns=0.025427 cell_area_um2=6.784e+05 power_mw=97.974 ...

The own checks (``make own-checks``) pass but one. Scan shift passes through all 16 chains, the X check on both
netlists, the full BIST on the final netlist (done and pass after 71,692 cycles, latencies 3.5 and 5.5 cycles),
die size (53.30%), decap (7.22%, lowest bin 5.98%), signal layers, TopMetal2 spacing and IR drop (BIST 0.557% on
VDD and 0.605% on VSS; sustained workload 0.213% and 0.254%). The spare check fails::

    check_spares: wire20236 at (1159, 520) um is 284 um from the nearest group
    check_spares: FAIL  every logic cell within 250 um of a group (farthest 284 um, 1 beyond)

``wire20236`` is a repair buffer in the 40 um channel between vault 1's two banks. The route stage adds spare
groups for cells that its repair placed out of reach, but the repair after routing adds none, so a buffer that it
places far from the logic stays uncovered. ``runs/signoff.csv`` is the file that this run wrote with ``--record``.

Against rel-3 and rel-4s, setup goes from -1.443 ns on 18 endpoints to +0.101 ns, hold from -0.010 ns to
+0.025 ns, slew from 48 pins over to none and capacitance from 16 pins over to 2, while port skew in shift goes
from 1.276 ns to 1.516 ns.

================================ =================== ==================
Figure                           rel-3 / rel-4s      rel-5
================================ =================== ==================
Setup, slow, all modes           -1.443 ns, 18 ends  +0.101 ns
Hold, fast                       -0.010 ns, 1 end    +0.025 ns
Slew over the limit              48 pins             0
Capacitance over the limit       16 pins (386 fF)    2 pins (336 fF)
Port skew in shift               1.276 ns            1.516 ns
DRC                              32,966 / clean      clean
Logic cells, area                37,289, 665,976 um2 37,635, 669,127 um2
Spares, farthest logic cell      234 um              284 um (1 cell)
IR drop, BIST, VDD / VSS         0.507% / 0.481%     0.557% / 0.605%
================================ =================== ==================


rel-6
-----

The flow of 8946c5e by ``make gds`` in a checkout of its own, 6 threads for the back end, from the route stage on
(placement and clock tree unchanged in content from rel-5), then ``make signoff SIGNOFF_FLAGS=--record THREADS=7``
beside gate-2's sign-off. Against rel-5 it changes the repair after routing alone. The route stage gave rel-5's
figures again, since its spare-group code only moved into ``flow/spare_groups.tcl``.

Two attempts at the new repair stopped before this run, each on the routed databases of both rel-6's and gate-2's
checkouts (rows eco-e and eco-f)::

    Error: eco.tcl, 312 ECO: extracted driver u_core.bist_addr[6]$_DFF_PN0_ is not in the design      (ef0854e)
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_32199_/X'.                                     (ea57046)

The first came after 51 nets had been buffered: list parsing dropped the bracket escapes that the database's names
carry, and ea57046 reads the line with a pattern instead. A test of that step on rel-5's routed database found all
248 drivers. The second came in hold repair, which cannot put a buffer in front of a dont_touch load, and the only
load of ``_32199_`` was a long-net buffer held for setup repair; da37617 frees the buffers before hold repair.

rel-5's two capacitance misses were clock-gate enables of the upstream receiver's byte buffer that run round vault
1's write data queue row. Repair sizes each net from its pins' places, so it never saw their routed load. The
repair after routing now reads the drivers and loads of the routed extraction (``*C_UNIT`` 1.12) and puts an
``sg13g2_buf_8`` beside every small driver whose load is at least half its Liberty limit (244 nets here), leaving
out clock nets, hold buffers and delay cells. rel-5's spare miss was a repair buffer of that stage; the stage now
adds spare groups as the route stage does, and added one at (1159, 520) um. Flow::

    Slack: routed slow setup worst -0.036 ns, total -0.036 ns, 1 endpoints        (as rel-5)
    ECO: 48 timing and electrical violations after routing
    ECO: 244 long nets buffered
    [INFO RSZ-0038] Inserted 118 buffers in 146 nets.
    ECO: spare group 44 added at (1159, 520) um for 1 cells
    [INFO DRT-0199]   Number of violations = 0.
    Slack: repaired slow setup worst -0.107 ns, total -0.107 ns, 1 endpoints      (own extraction; rel-5 -0.144)
    Slack: repaired fast hold worst 0.059 ns, total 0.000 ns, 0 endpoints         (rel-5 0.053)
    Finish: logic      37906 cells,    675303 um2
    check_decap: 279 bins hold logic, 0 below 5%, lowest 6.02%

Sign-off::

    PASS  design, size, structure, equiv, placement, bench (17 of 17), grid, antenna, crossings (14 of 14),
          coverage, parasitics, slack (57 of 57), corners, macros, exceptions, constrained, sdc, gatesim (24 of 24),
          power, ir, mutants, rtl, goals
    FAIL  electrical   pending/*: nothing fails under the pending row hornpipe:electrical: remove the row
    OPEN  clocks       port_skew/shift/slow_1p08V_125C/clk_core: 1.4858 ns (at most 1.2),
                       u_core.bist_bank0_dout[35]$_DFF_P_/CLK at 4.306, mean 2.82; 4 of 5211 port registers over
    OPEN  routing      top_layer: 51 nets above Metal5 (the bond-pad ports, as before; tool row)
    PASS  lvs          26 of 26 items passed, 2077 s
    PASS  drc          3 of 3 items passed, 5624 s
    SIGNOFF FAIL hornpipe (not signed off): 25 passed; failed: electrical; open: routing, clocks
    figures: ... power_mw=98.306 period_ns=10 setup_slack_ns=0.12974 hold_slack_ns=0.062438 ...

Setup and hold, slew and capacitance are met in every mode at every corner. The electrical check failed only on
rel-5's pending row, which is now removed. Port skew in shift is still open, on the same four bank capture
registers of vault 0 as on rel-5: their clock gate sits south of the write data queue row and they sit north of
it. Trial gate-2 (``backend-trial.rst``), the same flow with every clock gate moved beside its registers, passed
port skew in sign-off but missed shift-mode timing and one capacitance limit, so it was not taken.

The own checks (``make own-checks``, run on this build while DRC ran, and again by ``make signoff`` after the
command) all pass: scan shift through all 16 chains,
the X check on both netlists, the full BIST on the final netlist (done and pass after 71,692 cycles, latencies 3.5
and 5.5 cycles), die size (53.30%), decap (7.15%, lowest bin 6.02%), spares (675 cells, 1.78%, farthest logic cell
238 um), signal layers, TopMetal2 spacing and IR drop (BIST 0.559% on VDD and 0.606% on VSS; sustained workload
0.211% and 0.254%).

``runs/signoff.csv`` is the file that this run wrote with ``--record``. ``make views`` ran on this database and
wrote every view; its own timing of the views reads setup -0.107 ns at the slow corner from the flow's extraction,
where sign-off reads +0.130 ns.

================================ =================== ==================
Figure                           rel-5 (60579ce)     rel-6 (8946c5e)
================================ =================== ==================
Setup, worst, every mode         +0.101 ns           +0.130 ns
Hold, worst, every mode          +0.025 ns           +0.062 ns
Capacitance, pins over           2                   0
Port skew in shift               1.516 ns            1.486 ns
Logic cells, area                37,635, 669,127 um2 37,906, 675,303 um2
Decap, lowest bin                7.22%, 5.98%        7.15%, 6.02%
Spares, farthest logic cell      284 um (1 cell)     238 um
================================ =================== ==================

rel-7
-----

The flow of a6dc37b in a checkout of its own, 6 threads for the back end, then ``make signoff
SIGNOFF_FLAGS=--record THREADS=7``. It returns the clock-gate move of gate-2 (the clock tree, shift hold and route
stages are equal in content to gate-2's, whose databases were taken over after ``sha256sum -c`` of their recorded
inputs) and splits the repair after routing into three sessions:

- ``flow/eco.tcl`` repairs in func mode as before and writes ``eco_func.odb``. A pad driver of
  ``sg13g2_buf_4`` whose edge is over 0.25 ns now gets an ``sg13g2_buf_16`` beside it.
- ``flow/eco_shift.tcl`` reads the shift constraints with the routed wires and repairs hold with a 0.1 ns margin,
  for the scan paths that the func-mode repair never sees.
- ``flow/eco_route.tcl`` tears up and routes again as before, and repairs slew and capacitance on the global
  routes before the detailed route, where the nets that the repair added get their real length.

Three attempts stopped before this run (row eco-g)::

    [ERROR EST-0104] inconsistent parasitics state      (64b6511, replace_cell on the pad driver)
    [ERROR EST-0104] inconsistent parasitics state      (3c00b0d, swapMaster on the pad driver)
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_core.u_ds_fifo.read_gray_q\[5\]$_DFF_PN0_/Q'.   (81758c9)

A resized cell leaves the mixed estimated and extracted parasitics inconsistent for the next buffer insertion, so
the pad driver gets a buffer in place of a new size. The shift-mode hold repair cannot put a buffer in front of
a dont_touch load, so it frees the earlier hold buffers as the func-mode repair does. After the third stop,
``eco.tcl``'s output of 81758c9 was kept (its content is a6dc37b's), and the two later sessions ran by hand with
the make recipe's commands, after which ``make gds`` went on from the recorded inputs. Flow::

    ECO: 58 timing and electrical violations after routing
    ECO: 1 output pads given a large driver
    ECO: 247 long nets buffered
    Slack: shift slow hold worst 0.046 ns ...; fast hold worst 0.006 ns        (routed and estimated wires)
    [INFO RSZ-0032] Inserted 38 hold buffers.
    ECO: 4 cells added or resized on the global routes
    Slack: repaired slow setup worst -0.493 ns, total -5.298 ns, 27 endpoints (own extraction)
    Slack: repaired fast hold worst 0.004 ns, total 0.000 ns, 0 endpoints
    Finish: logic      37661 cells,    671593 um2
    check_decap: 280 bins hold logic, 0 below 5%, lowest 5.65%

The 27 setup endpoints of the flow's own timing are all scan-enable pins (``SCE``): the flow times ``scan_en`` as
a clk_core input in func so that repair buffers it, and the shift-mode hold buffers on its trunk lengthen that
path. Sign-off holds ``scan_en`` low by case analysis in func and bist and times it against the 40 ns period in
shift, where it passes. Sign-off::

    PASS  electrical   28 of 28 items passed
    FAIL  slack        output_setup/shift/slow_1p08V_125C: -0.004139 ns (at least 0),
                       spi_miso_core$_DFF_NN0_/Q to spi_miso; 1 of 17 endpoints miss
    FAIL  clocks       pending/*: nothing fails under the pending row hornpipe:clocks: remove the row
    OPEN  routing      top_layer: 51 nets above Metal5: bist_mode on TopMetal2 at 2300.000 141.500 um, ...
    PASS  lvs          26 of 26 items passed, 2265 s
    PASS  drc          3 of 3 items passed, 6430 s
    SIGNOFF FAIL hornpipe (not signed off): 25 passed; failed: slack, clocks; open: routing
    figures: ... power_mw=98.192 period_ns=10 setup_slack_ns=-0.004139 hold_slack_ns=0.008063 ...

Port skew passes in every mode, so the clocks row of ``signoff/pending`` fails only for being stale. The capacitance
miss of gate-2 is gone, as is its shift-mode hold miss (worst shift hold +0.008 ns at the fast corner, a scan path
from ``ds_tx_data_out[5]`` into the SPI shifter). The SPI output misses by 0.004 ns: its register drove 91 fF over
236 um to the pad's buffer and to a scan input (0.74 ns from its clock), and the new ``sg13g2_buf_16`` sat beside
that buffer. rel-8 moves the buffer beside the register. The routing check's ``top_layer`` item counts the bond-pad
ports as before (tried again here, signoff 1.6d).

Trial rel-7b (5d757dd) added a move of leaf clock buffers that sit far from their sinks, since an own measure of
port skew read 1.232 ns on rel-7's repaired database. It was stopped in its re-route once rel-7's sign-off showed
that port skew passes (the command's own figure on gate-2 was 0.06 ns below the own measure), and 697e228 takes the
move back out.

rel-8
-----

The flow of a799422 by ``make gds`` in a checkout of its own from rel-7's route stage (equal in content), 6 threads
for the back end, then ``make signoff SIGNOFF_FLAGS=--record THREADS=7``. Against rel-7 it changes one step of the
func-mode repair: the output pad's driver that a flip-flop feeds moves beside the flip-flop, and the pad's new
``sg13g2_buf_16`` beside it. The move is made just before the final legalization, since timing commands stop on a
moved cell's parasitics (EST-0104). Flow::

    ECO: 1 output pads given a large driver
    ECO: 247 long nets buffered
    Shift hold: 38 hold buffers added after the functional repair
    ECO: 5 cells added or resized on the global routes
    [INFO ANT-0002] Found 153 net violations.      (first re-route; 11, 1 and 0 after the next three rounds)
    Slack: repaired slow setup worst -0.491 ns, total -5.227 ns, 27 endpoints   (scan-enable pins, see rel-7)
    Slack: repaired fast hold worst 0.028 ns, total 0.000 ns, 0 endpoints
    Finish: logic      37662 cells,    671616 um2
    check_decap: 280 bins hold logic, 0 below 5%, lowest 5.65%

The SPI output register now drives 37 fF in place of 91, and the path reads +0.315 ns at sign-off where rel-7 read
-0.004 (shift, slow corner; fanout, capacitance in fF, slew, delay, time)::

    rel-7  2   91.1015    0.5799    0.7366   24.5498 ^ spi_miso_core$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
           1   18.5576    0.0809    0.3769   24.9267 ^ place14174/X (sg13g2_buf_4)
           1  197.0001    0.0819    0.1521   25.0788 ^ pad_driver_020475/X (sg13g2_buf_16)
    rel-8  2   37.4586    0.2499    0.4967   24.3172 ^ spi_miso_core$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
           1   20.3249    0.0661    0.2624   24.5797 ^ place14174/X (sg13g2_buf_4)
           1  221.6634    0.0876    0.1455   24.7252 ^ pad_driver_020475/X (sg13g2_buf_16)

Sign-off::

    PASS  design, size, structure, equiv, placement, antenna, crossings (14 of 14), bench (17 of 17), parasitics,
          electrical (28 of 28), slack (57 of 57), corners, grid, constrained, exceptions, sdc, power, coverage,
          gatesim (24 of 24), macros, ir, mutants, rtl, goals
    FAIL  clocks       pending/*: nothing fails under the pending row hornpipe:clocks: remove the row
                       (port_skew/shift/slow_1p08V_125C/clk_core: 1.1523 ns (at most 1.2),
                       u_core.bist_bank0_dout[35]$_DFF_P_/CLK at 3.963, mean 2.811; 0 of 5211 port registers over)
    OPEN  routing      top_layer: 51 nets above Metal5 (the bond-pad ports; tool row)
    PASS  lvs          26 of 26 items passed, 2367 s
    PASS  drc          3 of 3 items passed, 5980 s
    SIGNOFF FAIL hornpipe (not signed off): 26 passed; failed: clocks; open: routing
    figures: ... power_mw=98.225 period_ns=10 setup_slack_ns=0.27689 hold_slack_ns=0.02151 ...

The own checks (``make own-checks``, run on this build while the command ran, and again by ``make signoff`` after
it) all pass: scan shift through all 16 chains, the X check on both netlists, the full BIST on the final netlist
(done and pass after 71,692 cycles, latencies 3.5 and 5.5 cycles), die size (53.30%), decap (7.15%, lowest bin
5.65%), spares (675 cells, 1.79%, farthest logic cell 238 um), signal layers, TopMetal2 spacing and IR drop (BIST
0.494% on VDD and 0.613% on VSS at 66.35 mW; sustained workload 0.213% and 0.242% at 17.38 mW). ``make views`` ran
on this database and wrote every view; its own timing of the views in func mode reads setup +0.190 ns at the slow
corner and hold +0.028 ns at the fast one.

The only failures are the stale clocks row, under which nothing fails (port skew passes in every mode), and the
routing tool row. c285563 removes the clocks row, and rel-8s runs the command again on the same build from that
commit (``--out`` of its own, ``--record``), beside rel-8's own checks::

    PASS  clocks       27 of 27 items passed, 792 s
    OPEN  routing      5 of 6 items passed, 831 s      (top_layer, the tool row)
    PASS  lvs          26 of 26 items passed, 2397 s
    PASS  drc          3 of 3 items passed, 6272 s
    SIGNOFF OPEN hornpipe (not signed off): 27 passed; open: routing
    figures: ... power_mw=98.225 period_ns=10 setup_slack_ns=0.27689 hold_slack_ns=0.02151 ...

Every other check gave rel-8's result again. SIGNOFF OPEN is the best verdict that the command can give while its
routing check counts the bond-pad ports, so the design is still not signed off.

================================ =================== =================== ===================
Figure                           rel-6 (8946c5e)     rel-7 (a6dc37b)     rel-8 (a799422)
================================ =================== =================== ===================
Setup, worst, every mode         +0.130 ns           -0.004 ns           +0.277 ns
Shift-mode SPI output setup      +0.344 ns           -0.004 ns           +0.315 ns
Hold, worst, every mode          +0.062 ns           +0.008 ns           +0.022 ns
Port skew in shift               1.486 ns            1.170 ns              1.152 ns
Capacitance, pins over           0                   0                   0
Logic cells, area                37,906, 675,303 um2 37,661, 671,593 um2 37,662, 671,616 um2
Decap, lowest bin                7.15%, 6.02%        7.15%, 5.65%        7.15%, 5.65%
================================ =================== =================== ===================

repro-1
-------

``make gds BUILD=build BACKEND_CPUS=6-11`` in a fresh clone of 1309a35 with an empty build folder, from synthesis
on. Its RTL, constraints and flow equal those of a799422, whose release run rel-8 had taken its stages up to routing
from earlier builds equal in content. The whole chain took 149 min 27 s. Every stage database is the same, byte
for byte, as rel-8's: the synthesized netlist, the placed database, the clock tree, hold, route, both repair
sessions before the re-route, the repaired database and the final database and DEF. The streamed GDS differs only
in its time stamps; KLayout's ``strmcmp`` finds no difference in its layers, cells or shapes (and reports missing
fill layers when given the GDS before fill, as a check that it compares). ``make own-checks`` on this build
(92f3896, 17 min) passed every check with rel-8's figures: 16 chains shifted, the X check on both netlists, the full
BIST after 71,692 cycles, latencies 3.5 and 5.5 cycles, utilization 53.30%, decap 7.15% (lowest bin 5.65%), 675
spares (1.79%, farthest logic cell 238 um), signal layers, TopMetal2 spacing, and IR drop of 0.494% and 0.613% for
BIST at 66.35 mW and 0.213% and 0.242% for the sustained workload at 17.38 mW.

So a clean ``make`` of the committed files rebuilds rel-8's layout, and the command's run on rel-8's build stands
for it.

rel-9
-----

``signoff run signoff/hornpipe.toml -D build=<rel-8's build> -j 7`` from 92f3896, which adds the BIST fault bench
and the credit bound in ``stale_init`` (``runs/verification.rst``, mutants-3) and changes nothing that the layout is
built from. It is the command's full run on the layout that repro-1 rebuilt::

    PASS  bench        17 of 17 items passed, 773 s
    PASS  slack        57 of 57 items passed, 775 s
    PASS  clocks       27 of 27 items passed, 886 s
    PASS  coverage     3 of 3 items passed, 1291 s
    PASS  gatesim      24 of 24 items passed, 1295 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1610 s
    OPEN  routing      5 of 6 items passed, 622 s
            fail top_layer: 51 nets above Metal5: bist_mode on TopMetal2 at 2300.000 141.500 um, ...
    PASS  lvs          26 of 26 items passed, 2263 s
    PASS  drc          3 of 3 items passed, 6054 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN hornpipe (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=98.225 period_ns=10 setup_slack_ns=0.27689 hold_slack_ns=0.02151 ...

Every check but routing passes, with rel-8's figures. The routing check was also run alone on the same build before
the full run (``--only routing``, 252 s) and gave the same ``top_layer`` item: signoff 1.6d still counts the 51
bond-pad ports, so the tool row stays and the design is still not signed off.

rel-10 and pads-1
-----------------

``signoff run signoff/hornpipe.toml -D build=<rel-8's build> -j 7`` from 45963f7, which adds the R26 case to the
``credits`` run (``runs/verification.rst``, r26-case) and changes nothing that the layout is built from. The routing
check had been run alone on the same build first (``--only routing``, 205 s), with the same result::

    PASS  antenna      1 of 1 items passed, 194 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut30mA, sg13g2_IOPadOut16mA
    OPEN  routing      5 of 6 items passed, 569 s
            fail top_layer: 51 nets above Metal5: bist_mode on TopMetal2 at 2300.000 141.500 um, ...
    PASS  slack        57 of 57 items passed, 611 s
    PASS  bench        17 of 17 items passed, 677 s
    PASS  gatesim      24 of 24 items passed, 881 s
    PASS  coverage     3 of 3 items passed, 1170 s
    PASS  mutants      2 of 2 items passed, 1365 s
    PASS  lvs          26 of 26 items passed, 1938 s
    PASS  drc          3 of 3 items passed, 5174 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN hornpipe (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=98.225 setup_slack_ns=0.27689 hold_slack_ns=0.02151 ...

Every check but routing passes with rel-8's figures, the new case included in the netlist simulations. Coverage
is 99.41% of lines and 98.38% of branches and the mutants 27 of 30 and 19 of 20, as in mutants-3. signoff 1.6d
still counts the bond-pad ports, so the tool row stays.

The antenna check's note had not been written down before. The kit's pad LEF gives the output pads' inputs no gate
area, so the command's check, which reads the database, cannot judge the 21 nets into ``us_tx_*``, ``ds_tx_*`` and
``spi_miso``. ``scripts/check_pad_antenna.py`` (c222f1d) now covers them on the GDS, where the pads' gates are
drawn, with the kit's antenna deck changed to count a diode only on the layers that join it to the net. Its first
run, pads-1, on rel-8's GDS took about 27 minutes::

    check_pad_antenna: the GDS holds the same 21 output pads
    check_pad_antenna: 12 markers in all, 0 inside output pads
    check_pad_antenna: 12 markers outside the output pads, largest ratio 202.9 (Ant.b_Metal2 at 2387.18 1119.47 um)
    check_pad_antenna: PASS

No net into an output pad breaks the rule. The twelve markers outside the pads are one net, ``net18637``, from the
hold buffer ``hold18637`` to the input of ``hold19494``, reported at both input gates of ``hold19494`` on each
layer from Metal2 up. Its Metal1 and Metal2 reach 202.9 times the gate area before Metal3 joins the driver, against
200 without a diode. The kit's deck passes it, since the driver's diffusion joins the net at a higher layer, and so
does the command's antenna check. The net is left as it is and listed as a weakness: a repair would need a diode and
a new route in an ECO on the released layout, followed by a full sign-off run.

``make own-checks`` from c222f1d on the same build passed every check, the new one included, with rel-8's figures.

rel-11
------

``signoff run signoff/hornpipe.toml -D build=<rel-8's build> -j 7`` from 5ece198, whose bench marks foreign traffic
uncertain across the downstream link reset of the all-resets step (``runs/verification.rst``, seeds-1). Nothing
that the layout is built from has changed since rel-8::

    PASS  antenna      1 of 1 items passed, 102 s
    PASS  bench        17 of 17 items passed, 260 s
    PASS  slack        57 of 57 items passed, 510 s
    OPEN  routing      5 of 6 items passed, 682 s
            fail top_layer: 51 nets above Metal5: bist_mode on TopMetal2 at 2300.000 141.500 um, ...
    PASS  gatesim      24 of 24 items passed, 762 s
    PASS  coverage     3 of 3 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 1324 s
    PASS  lvs          26 of 26 items passed, 1764 s
    PASS  drc          3 of 3 items passed, 5477 s
    SIGNOFF OPEN hornpipe (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=98.225 setup_slack_ns=0.27689 hold_slack_ns=0.02151 ...

The verdict and every figure are those of rel-10 and rel-9. It is the command's latest full run.
