# Hornpipe-AMB

Hornpipe-AMB is an acquisition memory buffer chip for a deep-memory oscilloscope, built in IHP SG13G2 at 100 MHz.
Up to eight chips hang in a daisy chain behind the acquisition FPGA on byte-wide source-synchronous links. Each
chip holds 32 KB in four 1024x64 SRAM banks behind two vault controllers, answers the requests that carry its own
cube ID and passes every other packet along. The chip is one flat core of about 30,000 placed cells and 10 SRAM
macros inside a ring of 63 pads.

![Routed design](runs/final.png)

*Routed design, run rel-3 (commit 43414a7), drawn by `scripts/layout_picture.py` from the final DEF: macros red,
vault 0 dark blue, vault 1 light blue, upstream receiver green, downstream receiver and FIFO logic amber, merge
purple, pads grey, fill and decap grey.*

## Status

The design is **not signed off**. The whole chip runs from RTL to a GDS with pads, bond pads, seal ring and fill by
`make`, and `signoff run` has been made in full on it in every mode at the slow, typical and fast corners: on
rel-1f (533f542), on the release run rel-3 (43414a7), which carries the fixes that rel-1f called for, and on
rel-4s, the full sign-off of rel-4's database (the repair stage of 0748f77 on rel-3's routed design, signed off at
41c7108). On rel-4s DRC is clean with pads, seal ring and fill, and LVS and antennas pass. Every miss is listed with its figure in `signoff/pending`. The RTL is frozen at ca7d0b8: an RTL change
after that needs a reason from a report, a review or a failing test, and the one made since (an assertion, with no
change to the netlist) is listed in `doc/plan.rst`, section RTL freeze.

Closed:

- The specification, the protocol models (both pass), the RTL of every unit at full size, and the testbench's
  twelve runs, with coverage (99.3% of lines, 98.2% of branches) and mutants (26 of 30, 19 of 20 in control logic).
- On rel-3: equivalence, gate-level simulation of every run, structure, size, placement, macros, the power grid,
  static IR drop at the BIST peak, LVS, mutants, the density deck, parasitics, corners, SDC checks, exceptions,
  crossings, antennas (no net over the rule), clock slew, every port budget (the scan input paths into the chain
  heads and the transmit outputs, which missed on rel-1, pass), and port skew in func and bist.
- On rel-3, the project's own checks: scan shift through all 16 chains, the four-state reset check, the full BIST
  and both latencies on the final netlist, die size, decap, spares, signal layers, TopMetal2 spacing, and IR drop
  of both workloads.
- `make views` writes the hand-off views (`doc/integration.rst`), run on the rel-1 database.

Open, with the cause of each (details in `runs/release.rst` and `runs/backend-trial.rst`):

- Setup at the slow corner, -1.44 ns on 18 endpoints: the upstream receiver's byte-buffer head pointer, the
  enables of its clock gates and three BIST compare registers. The enable nets' extracted capacitance is about six
  times what their routed length suggests, so the repair after routing does not act on them; the cause is not yet
  found (eco-d).
- Slew on the same enables (3.73 ns against 2.51) and capacitance on 16 pins (386 fF against 300 at worst).
- Hold -0.010 ns on one path at the fast corner; port skew in shift 1.276 ns against 1.2 on two registers behind
  a clock buffer of the repair.
- The routing check's `top_layer` item counts the chip's ports on the bond pads; it is listed as a fault of the
  command, with `scripts/check_signal_layers.tcl` standing in.
- `runs/signoff.csv` holds the figures that rel-3 wrote with `--record`, so the command's `record` check compares
  later full runs with them.
- A bit error that turns a NULL or INIT header into a foreign request lets its uncharged words sit in the upstream
  receiver's buffer until they are forwarded (R26); the host retries by time-out.

## Targets and results

Figures name the commit and the run (rows of `runs/README.rst`) they come from. Targets are the specification's
limits in `signoff/hornpipe.limits.toml` and the plan. rel-1f is rel-1's database (e9c3fcb) streamed again at
533f542; rel-3 is the release run of 43414a7 (`runs/release.rst`).

| Target | Limit | Result | Status | Commit, run |
|---|---|---|---|---|
| Read interval, sustained 32-byte reads | at most 48 cycles | 48 cycles | met on RTL | 43414a7, rel-3 |
| Pass-through latency, pin to pin | at most 4 cycles | 3.5 cycles on RTL and on the final netlist | met | 43414a7, rel-3 |
| Local read latency, last request beat to first response beat | at most 9 cycles | 5.5 cycles on RTL and on the final netlist | met | 43414a7, rel-3 |
| Testbench runs on RTL | all pass | 12 of 12 (17 of 17 items) | met | 43414a7, rel-3 |
| Testbench runs on the synthesized and final netlists | all pass | 24 of 24 items (gatesim) | met | 43414a7, rel-3 |
| Line and branch coverage | 90% | passes; 99.3% of lines and 98.2% of branches as measured on rel-1 | met | 43414a7, rel-3; e9c3fcb, rel-1 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | passes; 26 of 30 / 19 of 20 on rel-1f | met | 43414a7, rel-3; 533f542, rel-1f |
| Protocol models | no error | link 27.3 million states, vault 3.2 million, no error | met | 23892b9, models-2 |
| Placed cells | about 30,000 | 30,252 at placement, 37,289 logic cells after the tree, repair and spares | met | 43414a7, rel-3 |
| Starting utilization | 53% | 53.30% (core 2056.32 um, die 2782.08 um) | met | 43414a7, rel-3 |
| Setup, all modes, slow corner, extracted | no miss | -1.443 ns, 18 endpoints (byte-buffer head pointer and clock-gate enables, BIST compare); ports pass | open | 43414a7, rel-3 |
| Hold, all modes, slow and fast corners | no miss | -0.010 ns on one path at the fast corner | open | 43414a7, rel-3 |
| Port skew at the port registers | 0.5 ns (1.2 ns in shift) | met in func and bist; 1.276 ns in shift on 2 registers | open | 43414a7, rel-3 |
| Slew and capacitance | Liberty limits | 48 pins over slew at slow (worst 3.73 ns); 16 over capacitance | open | 43414a7, rel-3 |
| Clock slew | 150 ps | met | met | 43414a7, rel-3 |
| Crossings | every crossing listed and of its scheme | 14 of 14 items | met | 43414a7, rel-3 |
| Global-route overflow and router violations | 0 | 0 and 0, also after the repair's full re-route; the sign-off routing check finds no rule marker | met | 41c7108, rel-4s |
| Antenna | clean | no net over the rule | met | 41c7108, rel-4s |
| Static IR drop at the peak (BIST), fed at the pads | 1.6% | passes in sign-off; own check 0.507% VDD and 0.481% VSS at 65.77 mW (BIST, the peak), 0.193% and 0.307% at 17.31 mW (sustained workload) | met | 43414a7, rel-3 |
| Decap | 5% in every 100 um bin with logic | 7.18% overall, lowest bin 5.74% | met | 43414a7, rel-3 |
| Spares | about 1.5%, a group within 250 um of any logic | 1.81% (675 cells in 45 groups), farthest logic cell 234 um | met | 43414a7, rel-3 |
| Scan | 16 chains, falling-edge flops first, shift on the final netlist | 16 chains of 325 or 326 flops, each starting on a falling-edge flop; every pattern out after its chain's length | met | 43414a7, rel-3 |
| BIST on the final netlist | done and pass | pass after 71,692 cycles | met | 43414a7, rel-3 |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation | met | 43414a7, rel-3 |
| Signals on Metal1 to Metal5 | no wire above Metal5 | none (own check); the command's item counts the bond-pad ports | met by own check; tool row | 43414a7, rel-3 |
| GDS with bond pads, seal ring and fill | density rules met | density deck clean | met | 43414a7, rel-3 |
| DRC | clean, no waiver | clean on every deck (rel-3's 32,966 minimum-area, width and notch markers came from the router's dropped patches) | met | 41c7108, rel-4s |
| LVS | clean | 26 of 26 items pass (macros and pad cells as black boxes) | met | 41c7108, rel-4s |
| `signoff run` in full | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical open, one routing item on a tool row; routing and DRC failed only on their stale pending rows, now removed | open | 41c7108, rel-4s |
| CI (`.ci/run`) on a clean clone, empty HOME | about 20 minutes | 7 min 57 s, exit 0 | met | afe2500, ci-8 |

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
