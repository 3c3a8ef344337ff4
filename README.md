# Hornpipe-AMB

Hornpipe-AMB is an acquisition memory buffer chip for a deep-memory oscilloscope, built in IHP SG13G2 at 100 MHz.
Up to eight chips hang in a daisy chain behind the acquisition FPGA on byte-wide source-synchronous links. Each
chip holds 32 KB in four 1024x64 SRAM banks behind two vault controllers, answers the requests that carry its own
cube ID and passes every other packet along. The chip is one flat core of about 30,000 placed cells and 10 SRAM
macros inside a ring of 63 pads.

![Routed design](runs/final.png)

*Routed design, run rel-6 (commit 8946c5e), drawn by `scripts/layout_picture.py` from the final DEF: macros red,
vault 0 dark blue, vault 1 light blue, upstream receiver green, downstream receiver and FIFO logic amber, merge
purple, pads grey, fill and decap grey.*

## Status

The design is **not signed off**. The whole chip runs from RTL to a GDS with pads, bond pads, seal ring and fill by
`make`, and `signoff run` has been made in full on it in every mode at the slow, typical and fast corners. The
latest full run is the release run rel-6 (8946c5e), whose repair after routing buffers long routed nets and adds
spare groups. On rel-6 setup, hold, slew and capacitance are met in every mode at every corner, DRC is clean with
pads, seal ring and fill, and LVS and antennas pass. One target is open, port skew in shift, and one routing item
stays on a row of its own as a fault of the command. Every miss is listed with its figure in `signoff/pending`.
The RTL is frozen at ca7d0b8: an RTL change after that needs a reason from a report, a review or a failing test,
and the one made since (an assertion, with no change to the netlist) is listed in `doc/plan.rst`, section RTL
freeze.

Closed:

- The specification, the protocol models (both pass), the RTL of every unit at full size, and the testbench's
  twelve runs, with coverage (99.3% of lines, 98.2% of branches) and mutants (26 of 30, 19 of 20 in control logic).
- On rel-6: setup (+0.130 ns) and hold (+0.062 ns) in func, shift and bist at the slow, typical and fast corners,
  slew and capacitance on every pin, equivalence, gate-level simulation of every run, structure, size, placement,
  macros, the power grid, static IR drop at the BIST peak, DRC, LVS, antennas, mutants, parasitics, corners, SDC
  checks, exceptions, crossings, clock slew, every port budget, and port skew in func and bist.
- On rel-6, every one of the project's own checks: scan shift through all 16 chains, the four-state reset check,
  the full BIST and both latencies on the final netlist, die size, decap, spares, signal layers, TopMetal2 spacing,
  and IR drop of both workloads.
- `make views` writes the hand-off views (`doc/integration.rst`), run on the rel-6 database.

Open, with the cause of each (details in `runs/release.rst` and `runs/backend-trial.rst`):

- Port skew in shift, 1.486 ns against 1.2 on 4 registers of vault 0's bank capture: their clock gate is placed
  across the write data queue row from them, so the gated branch detours round the macro. Moving every clock gate
  beside its registers (trial gate-2) passed port skew in sign-off, but missed shift-mode output setup by 0.113 ns
  and shift-mode hold by 0.018 ns, and left one repair buffer 12% over its capacitance limit, so rel-6 keeps the
  gates where the placer put them.
- The routing check's `top_layer` item counts the chip's 51 ports on the bond pads (signoff 1.6d counts ports by
  design, tried again on rel-6); it is listed as a fault of the command, with `scripts/check_signal_layers.tcl`
  standing in.
- A bit error that turns a NULL or INIT header into a foreign request lets its uncharged words sit in the upstream
  receiver's buffer until they are forwarded (R26); the host retries by time-out.

`runs/signoff.csv` holds the figures that rel-6 wrote with `--record`, so the command's `record` check compares
later full runs with them.

## Targets and results

Figures name the commit and the run (rows of `runs/README.rst`) they come from. Targets are the specification's
limits in `signoff/hornpipe.limits.toml` and the plan. rel-6 is the release run of 8946c5e (`runs/release.rst`);
rel-1 and rel-1f are earlier runs named where a figure was not measured again, and gate-2 and the CI runs are
recorded in `runs/backend-trial.rst` and `runs/verification.rst`.

| Target | Limit | Result | Status | Commit, run |
|---|---|---|---|---|
| Read interval, sustained 32-byte reads | at most 48 cycles | 48 cycles | met on RTL | 8946c5e, rel-6 |
| Pass-through latency, pin to pin | at most 4 cycles | 3.5 cycles on RTL and on the final netlist | met | 8946c5e, rel-6 |
| Local read latency, last request beat to first response beat | at most 9 cycles | 5.5 cycles on RTL and on the final netlist | met | 8946c5e, rel-6 |
| Testbench runs on RTL | all pass | 12 of 12 (17 of 17 items) | met | 8946c5e, rel-6 |
| Testbench runs on the synthesized and final netlists | all pass | 24 of 24 items (gatesim) | met | 8946c5e, rel-6 |
| Line and branch coverage | 90% | passes; 99.3% of lines and 98.2% of branches as measured on rel-1 | met | 8946c5e, rel-6; e9c3fcb, rel-1 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | passes; 26 of 30 / 19 of 20 on rel-1f | met | 8946c5e, rel-6; 533f542, rel-1f |
| Protocol models | no error | link 27.3 million states, vault 3.2 million, no error | met | 23892b9, models-2 |
| Placed cells | about 30,000 | 30,678 at detailed placement (the placer's count; placement equal in content to rel-5's), 37,906 logic cells after the tree, repair and spares | met | 8946c5e, rel-6 |
| Starting utilization | 53% | 53.30% (core 2056.32 um, die 2782.08 um) | met | 8946c5e, rel-6 |
| Setup, all modes, slow corner, extracted | no miss | +0.130 ns | met | 8946c5e, rel-6 |
| Hold, all modes, slow and fast corners | no miss | +0.062 ns | met | 8946c5e, rel-6 |
| Port skew at the port registers | 0.5 ns (1.2 ns in shift) | met in func and bist; 1.486 ns in shift on 4 registers (met on trial gate-2, which missed shift timing) | open | 8946c5e, rel-6; da37617, gate-2 |
| Slew and capacitance | Liberty limits | met on every pin | met | 8946c5e, rel-6 |
| Clock slew | 150 ps | met | met | 8946c5e, rel-6 |
| Crossings | every crossing listed and of its scheme | 14 of 14 items | met | 8946c5e, rel-6 |
| Global-route overflow and router violations | 0 | 0 and 0, also after the repair's full re-route; the sign-off routing check finds no rule marker | met | 8946c5e, rel-6 |
| Antenna | clean | no net over the rule | met | 8946c5e, rel-6 |
| Static IR drop at the peak (BIST), fed at the pads | 1.6% | passes in sign-off; own check 0.559% VDD and 0.606% VSS (BIST, the peak), 0.211% and 0.254% (sustained workload) | met | 8946c5e, rel-6 |
| Decap | 5% in every 100 um bin with logic | 7.15% overall, lowest bin 6.02% | met | 8946c5e, rel-6 |
| Spares | about 1.5%, a group within 250 um of any logic | 1.78% (675 cells in 45 groups), farthest logic cell 238 um | met | 8946c5e, rel-6 |
| Scan | 16 chains, falling-edge flops first, shift on the final netlist | 16 chains of 325 or 326 flops, each starting on a falling-edge flop; every pattern out after its chain's length | met | 8946c5e, rel-6 |
| BIST on the final netlist | done and pass | pass after 71,692 cycles | met | 8946c5e, rel-6 |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation | met | 8946c5e, rel-6 |
| Signals on Metal1 to Metal5 | no wire above Metal5 | none (own check); the command's item counts the bond-pad ports | met by own check; tool row | 8946c5e, rel-6 |
| GDS with bond pads, seal ring and fill | density rules met | density deck clean | met | 8946c5e, rel-6 |
| DRC | clean, no waiver | clean on every deck | met | 8946c5e, rel-6 |
| LVS | clean | 26 of 26 items pass (macros and pad cells as black boxes) | met | 8946c5e, rel-6 |
| `signoff run` in full | SIGNOFF PASS | SIGNOFF FAIL: clocks open, one routing item on a tool row; electrical failed only on its stale pending row, now removed | open | 8946c5e, rel-6 |
| CI (`.ci/run`) on a clean clone, empty HOME | about 20 minutes | 7 min 22 s, exit 0, with the machine free; 29 min 53 s, exit 0, held to one core | met | abdd285, ci-12; da37617, ci-11 |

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
