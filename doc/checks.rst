Hornpipe-AMB own sign-off checks
================================

The sign-off tool does not trace scan chains, simulate BIST or measure the decap, spare-cell, die-size, TopMetal2
spacing and IR-drop targets of the requirements. The scripts in ``scripts/`` cover them. Each one reads the real
netlist, database, layout or report, prints its progress, ends with a ``PASS`` or ``FAIL`` line and exits non-zero
on failure. A missing file, an unreadable line, a missing section, a crash or a time-out is a failure.

You run all of them with ``make own-checks``, which fails if any one fails. ``make own-checks-selftest`` runs each
script on a small bad input in ``tests/cases/`` and passes only if every script fails on it with the expected
message. Outputs go to ``build/checks/``.

Inputs
------

The checks read the flow's products, which you can point elsewhere with make variables.

================== ========================================= ==========================================
Variable           Default                                   Used by
================== ========================================= ==========================================
CHECK_SYNTH        ``build/flow/synth.v``                    X check on the synthesized netlist
CHECK_FLOORPLAN    ``build/flow/1_floorplan.odb``            Die size and starting utilization
CHECK_STITCH_LOG   ``build/flow/6_scan_stitch.log``          Scan chain lengths, falling-edge counts, ends
CHECK_ODB          ``build/flow/final/hornpipe.odb``         Final netlist and DEF, decap, spares, IR drop
CHECK_GDS          ``build/flow/final/hornpipe.gds``         TopMetal2 spacing (the final DEF until it exists), pad antennas
CHECK_TIMEOUT      1800 s                                    Each OpenROAD and KLayout check
================== ========================================= ==========================================

The final netlist and DEF are written from ``CHECK_ODB`` into ``build/checks/final/`` first.

Checks
------

==================================== ======================================= ==============================================
Script                               Reads                                   Passes when
==================================== ======================================= ==============================================
``xcheck_reset.sh`` with             A netlist, with the PDK's cell, pad and No control output (``us_tx_clk``,
``tests/netlist/xcheck_tb.v``        macro Verilog models as shipped         ``ds_tx_clk``, both frames, ``spi_miso``,
                                                                             ``us_tx_data``, ``ds_tx_data``) is unknown in
                                                                             either phase of 200 clk_core cycles after a
                                                                             100 ns reset, in Icarus four-state simulation
``scan_shift.sh`` with               A netlist or database and the stitch    Every chain traced in the netlist matches the
``scan_order.py`` and                log                                     log's length, falling-edge count and last
``tests/netlist/scan_tb.v``                                                  flop, falling-edge flops come first, no chain
                                                                             ends on ``stage1`` of a synchronizer, every
                                                                             scan flop is on a chain, and a random pattern
                                                                             shifted at 40 ns comes out of each chain after
                                                                             exactly its length with both frames low
``netlist_bist.sh`` with             A netlist                               The full BIST from the ``bist_mode`` pin
``tests/netlist/bist_tb.sv``                                                 raises done and pass on ``us_tx_data[1:0]``
                                                                             within 100,000 cycles, and the testbench's
                                                                             latency run passes with a pass-through beat
                                                                             of at most 4 cycles and a local read of at
                                                                             most 9
``check_die.tcl``                    The floorplan database                  The die is square, its side is the larger of
                                                                             the core at 53% rounded to the nearest
                                                                             30.24 um, with 360 um of ring, pads, bond pads
                                                                             and seal ring on each side rounded up to that
                                                                             step, and of the west and east pad rows (2 um
                                                                             allowed), and the starting utilization is 53%
                                                                             within 1%
``check_decap.tcl``                  The routed database                     Decap cells cover at least 5% of the logic
                                                                             cell area in every 100 um bin of the core that
                                                                             holds logic
``check_spares.tcl``                 The routed database                     Spare cells are 1.2% to 2.0% of the placed
                                                                             cells, every spare input is on a tie cell, each
                                                                             group has two scan flops, and every logic cell
                                                                             lies within 250 um of a group's centre
``check_tm2_spacing.py``             The GDS, or the DEF's special nets      No TopMetal2 line keeps less than 5 um to a
                                                                             line wider than 5 um over a parallel run above
                                                                             50 um (the kit's TM2.bR), rings and straps
                                                                             included
``check_signal_layers.tcl``          The routed database                     Every wire of a signal or clock net lies on
                                                                             Metal1 to Metal5; the chip's ports, which are
                                                                             the bond pads on TopMetal2, are not wires
``check_pad_antenna.py``             The GDS and the final DEF               No antenna marker of the kit's deck, with each
                                                                             diode counted only on the layers that join it
                                                                             to the net, lies inside an output pad
``check_ir.tcl``                     The routed database                     The static drop on VDD and on VSS stays within
                                                                             1.6% of 1.2 V for the sustained workload and
                                                                             for BIST, each at its own power
==================================== ======================================= ==============================================

The sign-off command's own routing check counts the chip's ports on the bond pads as signal nets above Metal5, and
it has no setting that exempts pad ports, so ``check_signal_layers.tcl`` stands in for that one item.

The command's antenna check reads the database, where the kit's LEF gives the inputs of ``sg13g2_IOPadOut30mA`` and
``sg13g2_IOPadOut16mA`` no gate area, so it leaves the 21 nets into the output pads out and says so in a note.
``check_pad_antenna.py`` covers them on the GDS, where the pads' own gates are drawn. It runs the kit's antenna deck
from a copy that it writes into ``build/checks/pad_antenna/``, with one change: the kit's deck takes any diode on
the whole net as protection, so a driver that only a higher metal joins still protects the lower layers, while the
copy counts a diode only on the layers at which it is joined. The script checks that the GDS holds the DEF's output
pads at the same places, and judges only the markers inside them. It prints the markers elsewhere too, since the
command judges those nets. The deck takes about half an hour on the final GDS, so its time-out is
``PAD_ANTENNA_TIMEOUT`` (3600 s) instead of ``CHECK_TIMEOUT``. The SDC sets no
slew limit on clock paths, so no clock-slew script is needed; the command checks the clock slew itself.

Utilization counts cells, taps and macros over the core area, with every flip-flop counted as its scan twin.
Placed cells leave out fill, decap and antenna cells. A spare cell is one that the flow names ``spare_GROUP_*``.

Simulation models
-----------------

The X check uses the PDK's UDP models unchanged, because their pessimism is what it checks. With zero-delay
models a flip-flop behind more clock buffers samples after its driver has changed, so these models can lose bits
behind a clock tree. That does not affect the X check, but it does affect shifting and BIST.

Scan shift and BIST therefore use cell models that ``scripts/cell_models.sh`` writes from the typical Liberty
file with Yosys, in which every flip-flop updates with a nonblocking assignment. Yosys leaves out the clock gates,
whose models are in ``tests/netlist/clock_gate_cells.v``. The macros use the PDK's functional models
(``FUNCTIONAL`` defined). Under Verilator, the synthesized netlist with the PDK's UDP models never finished BIST
in 100,000 cycles, while the same netlist finished after 71,692 cycles in Icarus with the UDP models and in
Verilator with the Liberty models.

IR drop
-------

Each supply is fed at the TopMetal2 strap from the core ring into the pad row nearest each of its four pads. The
pads' own current is left out, since their drivers take it from IOVDD. The drop is read from the solver's node
voltages, and the parasitics are estimated from placement unless you give an extracted SPEF in ``CHECK_SPEF``.

``scripts/power_activity.sh`` gives the activity. It simulates the netlist in Verilator with the Liberty cell
models and dumps a VCD over one window of each workload:

========= ========================================== ====================================
Workload  Run                                        Window
========= ========================================== ====================================
Sustained The testbench's ``+test=workload``, seed 1 40 to 60 us, pass-through both ways
BIST      ``tests/netlist/bist_tb.sv``, full BIST    20 to 40 us, march on all ten macros
========= ========================================== ====================================

The VCDs reach ``check_ir.tcl`` through ``CHECK_VCD_WORKLOAD`` and ``CHECK_VCD_BIST``. Without them the script
sets toggle rates instead and marks its figures as estimates.

========== ====== ========================= ===========================
Workload   Mode   Logic toggles per cycle   Macro input toggles per cycle
========== ====== ========================= ===========================
Sustained  func   0.15                      0.15
BIST       bist   0.05                      0.50
========== ====== ========================= ===========================

The node voltages stay in ``build/checks/ir/WORKLOAD_NET.csv``, from which ``make views`` draws the IR drop maps
(*Integration views*, section IR drop maps).

Results
-------

All checks ran on the release run rel-8 (commit a799422), on its final database, netlist and GDS, with parasitics
estimated from placement for the IR check. They ran again with the same results on repro-1 (commit 92f3896), a
clean rebuild whose databases equal rel-8's, from commit c222f1d on rel-8's build, which adds the pad antenna
check, and from commit 03835fd on the clean rebuild of release run rel-12, with a relative build folder. They ran
once more on release run rel-13 (commit 8dd854a), whose antenna ECO stage adds one diode to rel-8's layout, and on
release run rel-14 (commit 5526b25), whose ECO stage adds ten by its rule, with the same figures (own-checks-13,
own-checks-14). The table gives the figures of release run rel-15 (commit 8437014, own-checks-15), a new layout of
the RTL with the link-state drop count, whose antenna ECO stage adds sixteen diodes in its first round and finds
no gate near a limit in its second.

==================== ===================================================================================
Check                Result
==================== ===================================================================================
X check              Pass on ``synth.v`` and the final netlist, 400 samples each with no unknown bit
Scan shift           Pass, 16 chains of 325 or 326 flops, falling-edge flops at the chain heads
BIST and latencies   Pass on the final netlist: done and pass after 71,692 cycles, pass-through 3.5 cycles,
                     local read 5.5 cycles
Die size             Pass, die 2782.08 um, starting utilization 53.30%
Decap                Pass, 7.16% of logic area, lowest of 285 bins 5.75%
Spares               Pass, 735 cells in 49 groups (1.94% of placed cells), every input tied, farthest logic
                     cell 221 um from a group
Signal layers        Pass, every signal and clock wire on Metal1 to Metal5
TopMetal2 spacing    Pass, no violation
Pad antennas         Pass, no marker inside the 21 output pads (run pads-1 on rel-8's GDS,
                     ``runs/release.rst``); on rel-13, rel-14 and rel-15 no marker anywhere on the die
                     (own-checks-13 to own-checks-15), where rel-8 had one core net at 202.9, which the
                     antenna ECO stage repairs
IR drop              Pass, see below
==================== ===================================================================================

========== ======== ================= ================= =====================================================
Workload   Power    VDD drop          VSS drop          Worst place
========== ======== ================= ================= =====================================================
Sustained  17.28 mW 3.65 mV (0.304%)  7.77 mV (0.647%)  VDD at (823, 1743) um, VSS at (1730, 1618) um
BIST       66.51 mW 7.23 mV (0.602%)  7.41 mV (0.617%)  VDD at (1182, 1418) um, VSS at (1730, 1618) um
========== ======== ================= ================= =====================================================

BIST is the peak by power, at 3.8 times the sustained workload's. On VSS both workloads find their worst drop at
the same spot, a stretch of rows beside a FIFO macro from (1660, 1600) to (1740, 1620) um, where the sustained
workload's drop is the larger, so at that spot it is the peak. The spot is new in rel-15 (rel-14 read 0.613% for
BIST and 0.242% for the sustained workload on VSS), and both drops are within 1.6%. Its cause is in the grid. The
TopMetal1 VSS strap at x = 1722.38 um overlaps the west edges of both FIFO macros and is stopped over them, so
the 70 um channel between the macros and the VSS strap at x = 1646.78 um reaches VSS from the west end of its rows
alone, while the channel's VDD strap runs through. In rel-15 the channel holds the upstream receiver's CRC logic,
which switches with link traffic, so the sustained workload's drop rises more across it (``runs/release.rst``,
ir-spot-1). On
rel-14 the sign-off command's own IR check, fed at the same four points per supply with the bench's BIST window,
read 0.39% on VDD and 0.50% on VSS.

The self-test fails every script on its bad input in ``tests/cases/``.

The SDC sets no clock-path transition limit (``set_max_transition -clock_path``), so no clock slew check of the
project's own is needed.
