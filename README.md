# Hornpipe-AMB

Hornpipe-AMB is an acquisition memory buffer chip for a deep-memory oscilloscope, built in IHP SG13G2 at 100 MHz.
Up to eight chips hang in a daisy chain behind the acquisition FPGA on byte-wide source-synchronous links. Each
chip holds 32 KB in four 1024x64 SRAM banks behind two vault controllers, answers the requests that carry its own
cube ID and passes every other packet along. The chip is one flat core of about 30,000 placed cells and 10 SRAM
macros inside a ring of 63 pads.

![Routed design](runs/final.png)

*Routed design, run rel-5 (commit 60579ce), drawn by `scripts/layout_picture.py` from the final DEF: macros red,
vault 0 dark blue, vault 1 light blue, upstream receiver green, downstream receiver and FIFO logic amber, merge
purple, pads grey, fill and decap grey.*

## Status

The design is **not signed off**. The whole chip runs from RTL to a GDS with pads, bond pads, seal ring and fill by
`make`, and `signoff run` has been made in full on it in every mode at the slow, typical and fast corners. The
latest full run is the release run rel-5 (60579ce), whose flow takes wire capacitance fitted to sign-off's
extraction. On rel-5 setup and hold are met in every mode at both corners, DRC is clean with pads, seal ring and
fill, and LVS and antennas pass. Every miss is listed with its figure in `signoff/pending`. The RTL is frozen at
ca7d0b8: an RTL change after that needs a reason from a report, a review or a failing test, and the one made since
(an assertion, with no change to the netlist) is listed in `doc/plan.rst`, section RTL freeze.

Closed:

- The specification, the protocol models (both pass), the RTL of every unit at full size, and the testbench's
  twelve runs, with coverage (99.3% of lines, 98.2% of branches) and mutants (26 of 30, 19 of 20 in control logic).
- On rel-5: setup (+0.101 ns) and hold (+0.025 ns) in func, shift and bist at the slow and fast corners,
  equivalence, gate-level simulation of every run, structure, size, placement, macros, the power grid, static IR
  drop at the BIST peak, DRC, LVS, antennas, mutants, parasitics, corners, SDC checks, exceptions, crossings, clock
  slew, every port budget, port skew in func and bist, and slew on every pin.
- On rel-5, the project's own checks but one: scan shift through all 16 chains, the four-state reset check, the
  full BIST and both latencies on the final netlist, die size, decap, signal layers, TopMetal2 spacing, and IR
  drop of both workloads.
- `make views` writes the hand-off views (`doc/integration.rst`), run on the rel-4 database.

Open, with the cause of each (details in `runs/release.rst` and `runs/backend-trial.rst`):

- Port skew in shift, 1.516 ns against 1.2 on 4 registers of vault 0's bank capture: their clock gate was placed
  across the write data queue row from them, so the gated branch detours round the macro. Moving every clock gate
  beside its registers (trial gate-1) cut an own measure of it from 1.595 to 1.107 ns, but left one byte-buffer
  clock-gate enable 1.09 ns short of setup, so the change was taken back out until those enables are handled.
- Capacitance on two clock-gate enable drivers of the upstream receiver, 336 fF and 305 fF against 300. Their nets
  run round the same macro row, and no buffer was put on either net.
- The spare check: one repair buffer from the repair after routing lies 284 um from the nearest spare group,
  against 250; that stage adds no spare groups.
- The routing check's `top_layer` item counts the chip's 51 ports on the bond pads (signoff 1.6d counts ports by
  design); it is listed as a fault of the command, with `scripts/check_signal_layers.tcl` standing in.
- `runs/signoff.csv` holds the figures that rel-5 wrote with `--record`, so the command's `record` check compares
  later full runs with them.
- A bit error that turns a NULL or INIT header into a foreign request lets its uncharged words sit in the upstream
  receiver's buffer until they are forwarded (R26); the host retries by time-out.

## Targets and results

Figures name the commit and the run (rows of `runs/README.rst`) they come from. Targets are the specification's
limits in `signoff/hornpipe.limits.toml` and the plan. rel-5 is the release run of 60579ce (`runs/release.rst`);
rel-1 and rel-1f are earlier runs named where a figure was not measured again.

| Target | Limit | Result | Status | Commit, run |
|---|---|---|---|---|
| Read interval, sustained 32-byte reads | at most 48 cycles | 48 cycles | met on RTL | 60579ce, rel-5 |
| Pass-through latency, pin to pin | at most 4 cycles | 3.5 cycles on RTL and on the final netlist | met | 60579ce, rel-5 |
| Local read latency, last request beat to first response beat | at most 9 cycles | 5.5 cycles on RTL and on the final netlist | met | 60579ce, rel-5 |
| Testbench runs on RTL | all pass | 12 of 12 (17 of 17 items) | met | 60579ce, rel-5 |
| Testbench runs on the synthesized and final netlists | all pass | 24 of 24 items (gatesim) | met | 60579ce, rel-5 |
| Line and branch coverage | 90% | passes; 99.3% of lines and 98.2% of branches as measured on rel-1 | met | 60579ce, rel-5; e9c3fcb, rel-1 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | passes; 26 of 30 / 19 of 20 on rel-1f | met | 60579ce, rel-5; 533f542, rel-1f |
| Protocol models | no error | link 27.3 million states, vault 3.2 million, no error | met | 23892b9, models-2 |
| Placed cells | about 30,000 | 30,678 at detailed placement (the placer's count), 37,635 logic cells after the tree, repair and spares | met | 60579ce, rel-5 |
| Starting utilization | 53% | 53.30% (core 2056.32 um, die 2782.08 um) | met | 60579ce, rel-5 |
| Setup, all modes, slow corner, extracted | no miss | +0.101 ns | met | 60579ce, rel-5 |
| Hold, all modes, slow and fast corners | no miss | +0.025 ns | met | 60579ce, rel-5 |
| Port skew at the port registers | 0.5 ns (1.2 ns in shift) | met in func and bist; 1.516 ns in shift on 4 registers | open | 60579ce, rel-5 |
| Slew and capacitance | Liberty limits | slew met on every pin; 2 pins over capacitance (336 and 305 fF against 300) | open | 60579ce, rel-5 |
| Clock slew | 150 ps | met | met | 60579ce, rel-5 |
| Crossings | every crossing listed and of its scheme | 14 of 14 items | met | 60579ce, rel-5 |
| Global-route overflow and router violations | 0 | 0 and 0, also after the repair's full re-route; the sign-off routing check finds no rule marker | met | 60579ce, rel-5 |
| Antenna | clean | no net over the rule | met | 60579ce, rel-5 |
| Static IR drop at the peak (BIST), fed at the pads | 1.6% | passes in sign-off; own check 0.557% VDD and 0.605% VSS (BIST, the peak), 0.213% and 0.254% (sustained workload) | met | 60579ce, rel-5 |
| Decap | 5% in every 100 um bin with logic | 7.22% overall, lowest bin 5.98% | met | 60579ce, rel-5 |
| Spares | about 1.5%, a group within 250 um of any logic | 1.75% (660 cells in 44 groups); one repair buffer 284 um from a group | open | 60579ce, rel-5 |
| Scan | 16 chains, falling-edge flops first, shift on the final netlist | 16 chains of 325 or 326 flops, each starting on a falling-edge flop; every pattern out after its chain's length | met | 60579ce, rel-5 |
| BIST on the final netlist | done and pass | pass after 71,692 cycles | met | 60579ce, rel-5 |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation | met | 60579ce, rel-5 |
| Signals on Metal1 to Metal5 | no wire above Metal5 | none (own check); the command's item counts the bond-pad ports | met by own check; tool row | 60579ce, rel-5 |
| GDS with bond pads, seal ring and fill | density rules met | density deck clean | met | 60579ce, rel-5 |
| DRC | clean, no waiver | clean on every deck | met | 60579ce, rel-5 |
| LVS | clean | 26 of 26 items pass (macros and pad cells as black boxes) | met | 60579ce, rel-5 |
| `signoff run` in full | SIGNOFF PASS | SIGNOFF FAIL: clocks and electrical open, one routing item on a tool row; DRC and slack failed only on their stale pending rows, now removed | open | 60579ce, rel-5 |
| CI (`.ci/run`) on a clean clone, empty HOME | about 20 minutes | 9 min 6 s, exit 0 | met | 122d391, ci-10 |

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The CI entry: installs what it uses and runs the test command, `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | Every testbench run on the RTL (`tests/run_bench.sh`, Verilator) |
| `make model` | The Murphi link and vault models (Rumur; outside CI) |
| `make place` | Synthesis to detailed placement in `build/flow/` |
| `make gds` | The back end from the clock tree to the final GDS in `build/flow/final/` |
| `make signoff` | Every stage to GDS, the full `signoff run` and the project's own checks |
| `make views` | The hand-off views in `build/views/` (`doc/integration.rst`) |
| `make own-checks` | The project's own sign-off scripts (`doc/checks.rst`) |

`build/` holds every output and is not committed. Each flow stage writes a database and records its inputs by
content, so `make` reruns only what changed.

Tools that the project needs: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout with its Python module, Rumur, the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, and the installed `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, latencies, memories, clocks, resets, modes, pinout, floorplan, power grid, DFT and their derivations |
| `doc/interface.rst` | Ports, packets, link protocol, registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings with severity, fix and covering test or run |
| `doc/models.rst` | What the protocol models check, what they found and what they leave out |
| `doc/checks.rst` | The project's own sign-off scripts |
| `doc/integration.rst` | The hand-off views and how they are made |
| `runs/` | The table of runs and a record of each run that decided something |
