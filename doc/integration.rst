Integration views
=================

Hornpipe-AMB reaches chip integration as a finished die. The pad ring, the core and its SRAM macros form one flat
layout, and every port is a pad. You build the views from the final routed database with ``make views``, which reads
``build/flow/final/hornpipe.odb`` and ``hornpipe.gds`` (written by ``make gds``) and writes into ``build/views/``. A
rule stops when its input is missing or its tool reports an error, and each OpenROAD session leaves its log beside
the view it writes. The whole set takes under two minutes with ``make -j2``. The IR drop maps are drawn from the
node voltages that the own IR check writes (*Hornpipe-AMB own sign-off checks*, section IR drop), since that check
needs the final netlist's simulated activity, so run ``make own-checks`` first; the map rule stops when those
voltages are missing or older than the final database.

======================== ===========================================================================
File                     Contents
======================== ===========================================================================
``hornpipe.gds``         Layout as streamed, with bond pads, seal ring and metal fill
``hornpipe.lef``         Abstract of the die, with its pad pins and every routing layer blocked
``hornpipe.v``           Final netlist without fill cells
``hornpipe_CORNER.spef`` Parasitics of every routed net at one corner
``hornpipe_CORNER.lib``  Timing model of the die at one corner, in func mode
``hornpipe_MODE.sdc``    Constraints of one mode as read on the routed design
``hornpipe_pinout.csv``  Every pad with its side, order, cell, port, pad pin and bond pad
``hornpipe_ir_W_NET.*``  Static IR drop map of one workload and rail, binned (``.csv``) and drawn
                         (``.png``)
======================== ===========================================================================

Corners and modes
-----------------

=================== ========================== ================ ==================
Corner              Cells and pads             SRAM macros      Wire capacitance
=================== ========================== ================ ==================
``slow_1p08V_125C`` 1.08 V, 125 C, pads 3.0 V  1.08 V, 125 C    nominal x 1.12
``typ_1p20V_25C``   1.20 V, 25 C, pads 3.3 V   1.20 V, 25 C     nominal
``fast_1p32V_m40C`` 1.32 V, -40 C, pads 3.6 V  1.32 V, -55 C    nominal x 0.88
=================== ========================== ================ ==================

The modes are ``func``, ``shift`` and ``bist``. Each SDC view holds the mode's committed constraints with every clock
propagated, written out with the names of ports and leaf pins in the flat netlist.

How the views are made
----------------------

``flow/views.tcl`` runs one OpenROAD session for each view, corner and mode. Each corner has a session of its own,
so that no view takes delays from another corner. With several corners loaded in one session, a fast view would
carry the slow corner's clock-to-output and hide hold misses at your level. In rel-8's, rel-13's and rel-14's views,
``us_tx_data[0]`` at 2 pF leaves 8.20 ns, 5.04 ns and 3.43 ns after the falling edge of ``us_rx_clk`` in the slow,
typical and fast models. The GDS is a copy of the back end's stream. The LEF comes from ``write_abstract_lef`` and
the netlist from ``write_verilog``.

Parasitics are extracted by OpenRCX with the kit's nominal rules (``IHP_rcx_patterns.rules``), and ground and
coupling capacitance are scaled for the slow and fast corners as the table shows. Via1 to Via4 are given the
technology LEF's 20 ohms a cut, since the database still holds the flow's wire estimate of 2 ohms. The kit also
ships min, nom and max rule files (``ihp-sg13g2.*.magic.rules``), but on the nets compared they gave 2.4 to 3.4
times the nominal rules' wire capacitance, so they are not used.

Each timing model is written by ``write_timing_model`` from the func constraints, with the corner's SPEF read back.
The board driver (``set_driving_cell``) is left out when the constraints are read, because the tool would add its
delay to every arc. The generated clocks on ``us_tx_clk`` and ``ds_tx_clk`` are removed before the model is
written, so that those ports are timed from ``us_rx_clk``.

Pinout
------

``hornpipe_pinout.csv`` lists the 63 pads in the plan's order (*Hornpipe-AMB specification*, section Pinout): west
and east pads from north to south, north and south pads from west to east. Each row gives the pad instance, its cell,
the port or supply that it carries, the port's direction, the pad's centre and, for a signal pad, the pad pin on
TopMetal2 that is the port in the LEF and the DEF. The supply pads have no pin columns: their supplies join the core
ring and the pad ring inside the cells. The last four columns give the centre and size of the pad's bond pad
opening. The bond pads exist in the GDS only, so ``scripts/pinout.py`` reads the passivation openings from the GDS
view and gives each pad the one on its centre line beyond its outer edge; it stops when a pad has none or an
opening is left over. Each 70 um bond pad has a 65.8 um opening, centred 42 um beyond the pad's outer edge, for
supply pads too. On rel-13's and rel-14's databases (runs views-15 and views-16) the file holds 22 pads on the west and
east sides, 9 on the north and 10 on the south, in the plan's order on every side.

IR drop maps
------------

``hornpipe_ir_W_NET.csv`` and ``.png`` map the static drop on ``VDD`` or ``VSS`` for the sustained workload
(``workload``) and for BIST on all ten macros (``bist``, the peak), as the own IR check solved it: OpenROAD's
PDNSim at the typical corner, with each rail fed at its four core supply pads and the power taken from the final
netlist's simulated activity. ``scripts/ir_map.py`` bins the solver's node voltages into 20 um squares and writes,
for each square that holds nodes, the worst and mean drop. The nodes are the Metal1 supply pins of the standard
cells, the pad ring cells' core supply pins, and one node for each supply pin of a macro, which the solver puts at a
single point inside the macro, so a macro shows as one or two squares. The picture draws eight equal steps from
zero to the worst drop, with the macros outlined. On rel-15 the worst drops are 7.23 mV on ``VDD`` and 7.41 mV on
``VSS`` for BIST (0.602% and 0.617% of 1.2 V), and 3.65 mV and 7.77 mV for the sustained workload (0.304% and
0.647%), against the specification's 2% at 1.25 times the peak, which is 1.6% at the peak (run views-17). Both
``VSS`` maps show their worst drop at the same spot beside a FIFO macro. The TopMetal1 ``VSS`` strap at
x = 1722.38 um overlaps the west edges of both FIFO macros and is stopped over them, so the rows between the macros
and the next ``VSS`` strap to the west reach the grid from that side alone. The spot uses 0.647% of the 1.6%
budget. A strap offset or FIFO macro position that keeps the strap clear of the macro edges would remove it.

Caveats
-------

- The timing models cover func mode only. You time shift and BIST from the netlist, SPEF and SDC views.
- Each clock-to-output arc holds the latest arrival, in the fast view too. Hold at a neighbouring die is therefore
  optimistic by the spread between early and late paths, so check it with the netlist and SPEF.
- Setup and hold at the inputs are single values taken with an ideal transition at the pin. The models carry no
  derate, where the SDC views apply 5% early and late.
- Output arcs are tables over the pad's load range of 2 to 30 pF. The 10 pF board load of the SDC is not in them.
- ``us_tx_clk`` and ``ds_tx_clk`` leave inverted, so each edge of ``us_rx_clk`` has an arc with one transition
  only. You define the forwarded clocks on these pins at your level, as the SDC views do.
- The nets between each port and its pad have no wires, since the two abut, and the SPEF leaves them unannotated,
  as it does the unconnected outputs of spare cells and SRAM macros.
- Each signal pin in the LEF is the pad cell's pad pin, 70 by 3 um on TopMetal2 at the pad's outer edge. The
  70 um square bond pad with its passivation opening lies directly outside it, in the GDS only. Supplies are bonded
  at their own pads too. In the LEF, the VDD and VSS pins are the core ring and straps, and IOVDD and IOVSS have no
  shapes.
- The Liberty models carry VDD and VSS as power pins but no power data, and IOVDD and IOVSS are not in them.
- The fast SRAM views are at -55 C, as the kit ships them, against -40 C for cells and pads.
