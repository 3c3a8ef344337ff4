Back-end trial
==============

be-d16
------

The first pass from the clock tree to a GDS ran stage by stage by hand on the ``WINDOW_DEPTH`` 16 placement
(place-d16), with the back-end scripts as committed in 550c7b3 apart from the changes noted below.

Clock tree and repair, slow and fast corners loaded together, placement parasitics::

    Slack: slow setup  before -0.692 ns (133 endpoints)  after +0.040 ns
    Slack: slow hold   before -2.263 ns (2151 endpoints) after +0.128 ns
    Slack: fast hold   before -1.127 ns (3225 endpoints) after +0.061 ns

Tie cells were split so that none reaches further than 20 um (1,820 added), five clock drivers with 16 loads were
cloned to keep the fanout limit of 8, and repair added 590 hold buffers (44,808 instances).

Global routing with layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 still overflowed after 33
extra passes and was stopped. With 0.5, 0.3, 0.1 and 0.1 it ended with no overflow::

    Total          4139512        638148           15.42%             0 /  0 /  0

Detailed routing took 24 minutes and ended with 0 violations (4.64 m of wire, 349,836 vias). Antenna repair before
it cleared 241 violations; after it 16 pins broke the rule, a second repair left 2. Decap was 4,567 sg13g2_decap_8
cells (7.38% of logic), but one bin at (1263, 2163) um holds 3.85%. The GDS has bond pads, the kit's seal ring,
own Activ and GatPoly fill and the kit's metal fill. By the project's own density measurement, Metal2 is 34.3%
against the 35% minimum and several 800 um windows of Metal1 to Metal4 are under 25%, so more metal fill is needed.

Timing after routing, own extraction, one corner per session, func mode::

    slow  setup +1.574 ns   hold -0.531 ns (TNS -52.9, 280 endpoints)
    fast  setup +1.942 ns   hold -0.373 ns (TNS -27.0)

265 of the slow-corner hold misses are SRAM inputs (A_DIN, A_BIST_DIN, A_ADDR, B_ADDR) and 15 are transmit ports,
which the two-corner repair had left out because a generated clock's latency mixes the corners there. Slew misses:
the vault 1 bank 1 mask pins (0.54 ns against 0.38 ns) and spi_miso (3.75 ns against 1.2 ns). The output pads
exceed their Liberty load limit at the 10 pF board load and need ``[[timing.macro_pin]]`` entries.

The changes made by hand during this run (lower layer adjustments, a second antenna repair, more decap rounds) are in
route.tcl as committed, which has not yet run end to end.

route-d8
--------

The same back end started on the depth-8 placement with the first layer adjustments (0.65, 0.5, 0.15, 0.15). The
clock tree and repair met timing at both corners::

    Slack: repaired slow setup worst 0.061 ns, total 0.000 ns, 0 endpoints
    Slack: repaired slow hold worst 0.119 ns, total 0.000 ns, 0 endpoints
    Slack: repaired fast setup worst 1.382 ns, total 0.000 ns, 0 endpoints
    Slack: repaired fast hold worst 0.061 ns, total 0.000 ns, 0 endpoints

Only 265 decap cells (3,366 um2) went in with three rounds. Global routing was still removing overflow after 62
extra passes and was stopped, since the same adjustments had not converged on the larger depth-16 core either.
The next run uses the committed route.tcl.

signoff-d16
-----------

``signoff run signoff/hornpipe.toml --only timing,layout,drc,lvs -j 12`` on the be-d16 GDS and database, started near
the end of the session. It judges the depth-16 layout, while the RTL is now at depth 8, so it is a first look at
the back end and not a sign-off of the current design. The checks that finished before the session ended::

    PASS  placement    3 of 3 items passed, 27 s
    FAIL  antenna      0 of 1 items passed, 90 s
            fail nets: 2 nets break an antenna rule: _22181_ on Metal4 at _50789_/B2 (ratio 281.36, at most 200.00), net19740 on Metal3 ...
    FAIL  grid         9 of 11 items passed, 120 s
            fail fed/IOVDD: has no block pin (define_pdn_grid -pins) and no power.sources
    PASS  parasitics   3 of 3 items passed, 130 s
    FAIL  electrical   10 of 28 items passed, 132 s
            fail slew/func/slow_1p08V_125C: 241 pins over; worst _52455_/A2 6.555 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 93 pins over; worst u_pad_spi_miso/pad 1e+04 fF (at most 2095)
    FAIL  slack        39 of 57 items passed, 135 s
            fail setup/func/slow_1p08V_125C: -3.5405 ns (at least 0), u_core.u_us_rx.beat_data[2]$_DFF_PN0_/Q to u_core.u_us_rx.gen_byte[62].u_gate.u_cell/GATE; 470 of 13962 endpoints miss
            fail output_hold/func/fast_1p32V_m40C: -0.36525 ns (at least 0), u_core.ds_tx_frame_out$_DFF_NN0_/Q to ds_tx_frame; 18 of 19 endpoints miss
            fail hold/shift/slow_1p08V_125C: -4.2934 ns (at least 0), ds_rx_data[4] to u_core.fifo_data[60]$_DFF_PN0_/SCD; 65 of 20415 endpoints miss
    PASS  corners      15 of 15 items passed, 138 s
    PASS  macros       15 of 15 items passed, 159 s
    PASS  constrained  26 of 26 items passed, 202 s
    FAIL  clocks       17 of 27 items passed, 202 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 1.5989 ns (at most 0.5), u_core.ds_tx_data_out[7]$_DFF_NN0_/CLK at 4.633, mean 3.034
    PASS  exceptions   3 of 3 items passed, 202 s
    PASS  sdc          34 of 34 items passed, 203 s
    PASS  power        5 of 5 items passed, 487 s
    PASS  ir           2 of 2 items passed, 1079 s
    FAIL  routing      5 of 6 items passed, 1147 s
            fail top_layer: 51 nets above Metal5: bist_mode on TopMetal2 at 2380.000 141.500 um, cube_id[0] on TopMetal2 ...

DRC and LVS had not finished after 25 minutes; the run was stopped then to free the cores for the CI check of the
landing, so neither has a result.

What it shows, for the next run:

- The worst setup miss is a slew problem, not logic depth: the upstream receiver's byte-enable net drives the
  gates of 128 byte clock gates and reaches 6.6 ns of slew at the slow corner, which repair after routing did not
  fix. The own extraction of be-d16 did not time gating checks, so it missed this.
- Port skew: the falling-edge transmit registers sit up to 1.6 ns from the mean clock arrival at the slow corner,
  against 0.5 ns. The tree must balance the port registers as a group; the own hold misses on the transmit ports
  come from the same spread.
- Shift hold misses run from the scan input pads into chain heads in the FIFO's clock domain; the flow repaired hold
  in func only.
- The output pads carry the 10 pF board load beyond their Liberty limits; they need ``[[timing.macro_pin]]`` entries
  with a reason, and spi_miso needs the 30 mA pad or a slower edge budget.
- IOVDD and IOVSS have no pins or sources; the pad ring's supply pads need ``power.sources`` or block pins.
- The chip's ports are the bond pads on TopMetal2, which the routing check counts as signal nets above Metal5.
- Static IR drop at the workload's power passed: 0.15% on VDD and 0.46% on VSS at the pads, against 1.6%. The
  project's own IR script read 3.44% and 3.95% on the placed design with its own sources, so the two methods must be
  reconciled before either figure is quoted as the chip's.

route-a
-------

The back-end scripts as committed in be36f5c, run by make from the clock tree to GDS on the placement and power
grid of 23892b9 (``WINDOW_DEPTH`` 8), 8 threads. The repair on extracted parasitics stopped on its first
partial re-route (DRT-1010 on jogs to off-grid macro and pad pins), so finish read the routed database, as the
committed chain now does. Figures in ns, slow/fast corner::

    Slack: repaired slow setup worst 0.115 ns ... hold worst 0.146 ns        (clock tree, placement RC)
    Slack: shifted slow hold worst 0.181 ns, fast 0.060 ns                   (shift-mode hold stage)
    Total          ...     10.2%     0 /  0 /  0                             (global route)
    Decap: decap 3,745 cells, no bin below 5%; finish: lowest bin 6.54%
    detailed route: 0 violations, 21 min; antenna 211 -> 0 before, 20 -> 0 after
    own extraction: setup -1.491 (17 endpoints) / +1.360, hold +0.171 / +0.019

The clock tree now balances the falling-edge transmit registers to within 0.22 ns of their mean, against 1.6 ns on
be-d16, and sign-off's port skew passes in every mode and corner. Global routing converged with adjustments of 0.3,
0.2, 0.05 and 0.05 on Metal2 to Metal5 after repair on global-route parasitics, which also removed the 6.5 ns net of
be-d16 (the repair after routing had never seen it).

signoff-be
----------

``signoff run`` with ``-D build=build/d8`` on route-a, timing and layout groups, then DRC and LVS::

    PASS  placement, antenna, grid (11 of 11), macros, power, parasitics, corners, constrained, exceptions, sdc, ir
    PASS  lvs          26 of 26 items passed, 3060 s
    FAIL  routing      top_layer: 51 nets above Metal5: bist_mode on TopMetal2 at 2300.000 141.500 um, ...
    FAIL  electrical   slew: 31 pins over; worst _39499_/A2 3.047 ns (at most 2.507)
                       capacitance: 43 pins over; worst place15160/X 462.9 fF (at most 300)
    FAIL  slack        setup/func/slow: -1.9206 ns, read_gray_sync[11] to u_ds_rx.offset_q[11]; 24 endpoints
                       output_setup/func/slow: -0.557 ns at us_tx_data[7]
                       hold/shift/slow: -1.4956 ns, ds_rx_data[2] to fifo_data[57]/SCD; 10 endpoints
                       output_setup/bist/slow: -1.2776 ns, bist_result_shown to us_tx_data[7]
    FAIL  clocks       slew/typ: 170 ps at bist_bank0_dout[83]/CLK (at most 150); 1 of 5,199 pins

DRC had not given its verdict when this record was written. Its front-end, well and extra decks showed no marker;
the back-end deck showed only Pad.fR markers, which sign-off does not count; density failed in twelve 800 um
windows over the middle band's logic (Metal1 22.9 to 24.3%, Metal2 19.9 to 24.1%, Metal3 21.8 to 24.6%, Metal4
24.9%, against 25%), where the kit's fill cannot place its shapes between routed tracks.

What followed: the clk_ds_rx setup miss came from the Gray decode of the synchronized read pointer on the path to
the FIFO's full flag, and the decode moved a cycle earlier in the RTL (ca7d0b8). The top_layer item counts the
chip's ports on the bond pads and is listed as a fault of the command, with an own check of the routed signal
layers in its place. The grid was rebuilt for pad-fed IR drop (55cd163), and the spares check failed here with 64
cells beyond 250 um, which the spare groups added at routing address.

fill-a
------

The kit's metal fill cannot place its shapes between routed tracks, so route-a failed the 25% minimum density in
twelve 800 um windows over the middle band's logic. ``flow/metal_fill.py`` runs after the kit's fill and adds
rectangles of 1 to 5 um on Metal1 to Metal5 (the kit's fill datatype), 0.42 um from every other shape, in 50 um
tiles that are below 35%. Run on route-a's GDS (``build/d8``), with the kit's density deck and its Metal1, Metaln
and filler tables afterwards:

========== ============================ ======================== ========================
Layer      Window (um)                  Before                   After
========== ============================ ======================== ========================
Metal1     (400, 800) to (1600, 1600)   22.87 to 24.27%          49.44 to 50.54%
Metal2     (800, 800) to (1200, 1200)   19.92 to 24.08%          25.27 to 28.11%
Metal3     (400, 1200) to (800, 1200)   21.77 to 24.60%          29.79 to 33.25%
Metal4     (800, 1200)                  24.90%                   35.94%
========== ============================ ======================== ========================

Both decks reported no violation, and a check of the fill shapes' width, spacing, size and angles found none. The
whole-chip densities stay under 60% (Metal1 50.75%, Metal2 38.06%). The fill took 374 s on two threads.

Not done: the worst Metal2 window passes by only 0.27 points, because fill pieces that are not rectangles are
dropped. The kit's off-grid and angle tables, antenna and LVS were not run on the filled GDS. The fill is not in
the extracted parasitics, so its coupling to signal wires is not in the timing. The release run rel-1 was streamed
before this fill was in the flow, so its DRC still has the low windows.

ir-grid
-------

The grid was judged with the supplies fed only at the pads: at the TopMetal2 strap into the pad row nearest each of
the four VDD and four VSS pads, in the project's IR check and in the sign-off command's IR check (same points). The
old grid failed, and the causes read from the drop maps were: the north and south pad straps ended 5 um short of
the ring, so only the west and east pads fed the core; TopMetal1 was cut over every macro; the 2.2 um stripes were
thin; a 2 um macro halo left the rail above the vault 0 queue macros without a stack; the stack pruning could leave
a pin array unfed. The own check also kept the pads' own current (about 45 mA), because a power set to zero is added
to the solver's own figure. All causes were fixed in 55cd163. Figures in % of 1.2 V, limit 1.6:

=============================================== ========== =========================== ===========================
Design and method                               Grid       Sustained VDD / VSS         BIST VDD / VSS
=============================================== ========== =========================== ===========================
place-d8, own check (fixed)                     old        0.495 / 0.539               3.680 / 3.189
place-d8, own check (fixed)                     new        0.211 / 0.506               0.414 / 0.631
be-d16 routed, sign-off ir, BIST window         old        --                          2.977 / 2.605 (fail)
be-d16 routed, sign-off ir, BIST window         new        --                          0.472 / 0.495 (pass)
=============================================== ========== =========================== ===========================

The earlier 0.15% and 0.46% of signoff-d16 came from the command's default sources, every top strap, which shows
little. On the same depth-8 placement, supply vias block 43 to 76% less of Metal2 to Metal5 with the new grid, and
the placement stage's routing estimate went from 2 to 3 overflowed routing cells (at the FIFO channel's mouth).
The worst old-grid places were the bank macros' supply pins and the rows between the FIFO macros.

eco-a, eco-b, eco-c
-------------------

Trials of the repair on extracted parasitics (``flow/eco.tcl``) on rel-1's routed database, 6 threads, each in a
folder of its own. The stage extracts the routed wires with the platform's rules, repairs slew, capacitance, setup
and hold on them, legalizes the new and resized cells with the others locked, tears up every wire and routes the
whole design again.

eco-a ran the script of 533f542. The full re-route converged to no violation in about 30 minutes, and antenna repair
left no net. Own extraction, ns::

    Slack: routed slow setup worst -2.175 ns, total -16.641 ns, 27 endpoints
    Slack: routed fast hold worst -0.077 ns, total -0.361 ns, 16 endpoints
    ECO: 84 timing and electrical violations after routing
    Slack: repaired slow setup worst -2.130 ns, total -15.492 ns, 18 endpoints
    Slack: repaired slow hold worst -0.037 ns, total -0.074 ns, 2 endpoints
    Slack: repaired fast hold worst -0.066 ns, total -0.132 ns, 2 endpoints
    ECO: 45 timing and electrical violations after repair

The setup misses left are the scan input paths of rel-1, which no repair can mend. The clock-gate enables of the
upstream receiver fell from 3.73 to 2.93 ns of slew against 2.51, and two hold paths were short after the re-route,
so the margins went up to 40% on slew, 30% on capacitance and 0.12 ns on hold (e2adc08). The stage also gained
buffers beside clock pins with slow edges and repeated antenna rounds.

eco-b ran e2adc08 with a master swap of small output pad drivers added. It stopped with ``EST-0104 inconsistent
parasitics state`` right after the swap. The swap then became an inserted buffer, which crashed the detailed placer
in a test of those steps alone (SIGFPE in ``pointOffMacro``, since no legalization had run in that session) until
one legalization with every cell locked came first. eco-c ran that script (1b28650): it inserted one pad driver and
67 clock buffers and went on into repair, and was then stopped to free the cores for the release runs.

eco-d
-----

The repair after routing of 0fa682c on rel-2's routed database, 6 threads: repair on placement estimates for the
nets it changes and the extracted wires for the rest, then a fresh global route of every net with the route stage's
settings. Global routing ended with no overflow, the detailed router with no violation after its antenna rounds, and
no net breaks the antenna rule. Own extraction::

    Slack: routed slow setup worst -1.643 ns, total -4.062 ns, 9 endpoints
    Slack: routed fast hold worst -0.054 ns, total -0.088 ns, 3 endpoints
    ECO: 160 timing and electrical violations after routing
    Slack: repaired slow setup worst -0.907 ns, total -2.458 ns, 5 endpoints
    Slack: repaired slow hold worst 0.057 ns, total 0.000 ns, 0 endpoints
    Slack: repaired fast hold worst -0.029 ns, total -0.053 ns, 2 endpoints
    ECO: 59 timing and electrical violations after repair

What is left is one cause. The upstream receiver's byte-buffer head pointer and the enables of its clock gates
(``gen_byte[*].u_gate``) still miss setup by up to 0.91 ns and slew by up to 0.83 ns (3.34 ns against 2.51). Each
enable is a single ``nor2_1`` with one load, the clock gate: ``gen_byte[26]``'s enable is driven from (1598, 953) um
and its gate sits at (1579, 794) um. A walk over the net's routed segments found about 212 um (88 um on Metal5, 79
on Metal4, 36 on Metal3, 8 on Metal2), while its extracted wire capacitance is 259 fF (97 fF to ground, the rest
coupled to many neighbours), about six times what that length should carry, and repair, which estimates the wire
from the pins' places, sees no need to act. Whether the walk missed segments or the extraction adds capacitance
was not settled; the wire's Metal5 run crosses a macro, and the extraction's handling of the macro's obstructions is
the first thing to check. rel-5's record settles it: the walk missed segments. The enable of ``gen_byte[51]`` on rel-3 has 260 um of
Metal4 and 770 um of Metal5, round the east end of vault 1's write data queue row, which no wire can cross north to
south, and the flow estimated Metal5 at 0.086 fF/um against about 0.21 extracted.

gate-1
------

The clock tree stage of 18b9fe5, which moves each clock gate beside its registers before the tree is built, run
with the route stage and the repair after routing on rel-5's placement (the placement stages equal rel-5's in
content), 6 threads. The tree stage moved 174 of the 183 gates. The figure judged is port skew in shift: the latest
clock arrival at a register clock pin in shift at the slow corner, minus the mean over all 5,227 of them, from an
own extraction at sign-off's slow scale and cut resistances. That measure reads 1.595 ns on rel-5's final database,
where sign-off reads 1.516 ns, so it runs a little above sign-off's::

    Clock tree: 174 clock gates moved beside their registers
    Slack: repaired slow setup worst -0.121 ns, total -0.142 ns, 7 endpoints      (global-route RC; rel-5 -0.008)
    Slack: routed slow setup worst 0.042 ns, total 0.000 ns, 0 endpoints          (rel-5 -0.036)
    Slack: routed fast hold worst 0.023 ns, total 0.000 ns, 0 endpoints           (rel-5 0.035)
    Slack: repaired slow setup worst -1.094 ns, total -1.094 ns, 1 endpoints      (after the full re-route)
            u_core.u_us_rx.gen_byte[28].u_gate.u_cell/GATE   -1.09 (VIOLATED)

=========================== ================ ==================
Port skew in shift (own)    rel-5            gate-1
=========================== ================ ==================
After the tree (placement)  1.156 ns         0.970 ns
Routed, before the repair   1.317 ns         0.983 ns
After the repair            1.595 ns         1.107 ns
=========================== ================ ==================

Moving the gates takes about 0.49 ns off the port skew in shift, enough for sign-off's 1.2 ns by this measure,
but one clock-gate enable of the upstream receiver's byte buffer then misses setup by 1.09 ns after the repair's
re-route, since its gate now sits across the write data queue row from its enable logic. No sign-off was run on
gate-1. The change was taken back out of ``flow/cts.tcl``, so that ``make`` rebuilds rel-5; it needs the enables
of the byte buffer kept on their gates' side of the macro row, or buffered across it, before it can return.


gate-2
------

The flow of da37617 by ``make gds`` in a checkout of its own, 6 threads for the back end, then ``make signoff
THREADS=7`` beside rel-6's. It is gate-1's clock tree stage with the repair after routing of rel-6: the repair
puts an ``sg13g2_buf_8`` beside every small driver whose routed load is at least half its limit, and adds spare
groups for its own buffers. The tree and route stages equal gate-1's in content and gave the same figures::

    Clock tree: 174 clock gates moved beside their registers
    Slack: routed slow setup worst 0.042 ns, total 0.000 ns, 0 endpoints
    ECO: 58 timing and electrical violations after routing
    ECO: 247 long nets buffered
    [INFO RSZ-0038] Inserted 133 buffers in 161 nets.
    Slack: repaired slow setup worst 0.222 ns, total 0.000 ns, 0 endpoints      (gate-1: -1.094 ns)
    Slack: repaired fast hold worst -0.002 ns, total -0.002 ns, 1 endpoints     (u_vault0.u_bank1 A_ADDR[7])

The byte-buffer clock-gate enable that broke gate-1 now meets setup, and the own measure of port skew in shift
reads 1.211 ns on the repaired database. Sign-off passes port skew in every mode (clocks 27 of 28 items, the
28th being rel-5's stale pending row), but three other items miss::

    OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout20764/X 336 fF (at most 300)
                       (302.8 fF at the typical corner; the same in shift and bist)
    FAIL  slack        output_setup/shift/slow_1p08V_125C: -0.1131 ns, spi_miso_core$_DFF_NN0_/Q to spi_miso
                       hold/shift/slow_1p08V_125C: -0.017672 ns, u_core.bist_backgrounds[2]$_DFFE_PN0P_/Q to
                       u_core.u_ds_rx.u_link.crc_q[7]$_DFFE_PN0P_/SCD (-0.0100 ns at the fast corner)

``fanout20764`` is a buffer that repair added after the long-net step, estimated from its pins' places, so the
step never saw its routed load. On the SPI output path the pad's driver ``place14174`` stayed an
``sg13g2_buf_4``, where rel-6's repair made it an ``sg13g2_buf_8``, and the register's clock arrives 0.17 ns later
than on rel-6 (3.79 ns after the edge). The scan hold miss is on a path that the repair after routing does not see, since it times func alone.
DRC (5,590 s) and LVS (26 of 26 items) pass on gate-2's GDS, as do the other checks that rel-6 passes::

    SIGNOFF FAIL hornpipe (not signed off): 24 passed; failed: slack, clocks; open: routing, electrical
    figures: ... setup_slack_ns=-0.1131 hold_slack_ns=-0.017672 ...

Its clocks check failed only on rel-5's stale pending row. The own checks of ``make signoff`` pass on gate-2 too
(decap lowest bin 5.65%, spares 1.79% with the farthest logic cell 238 um from a group). gate-2 was therefore not taken as the release. It shows that the clock-gate move closes port skew once the
enables are buffered, and that three more steps are needed with it: the long-net step run again after repair on
the buffers that repair adds, the pad-driver step extended to ``sg13g2_buf_4`` drivers, and a shift-mode hold
check after the re-route.
