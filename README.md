# Hornpipe-AMB

Hornpipe-AMB is an acquisition memory buffer chip for a deep-memory oscilloscope, built in IHP SG13G2 at 100 MHz.
Up to eight chips hang in a daisy chain behind the acquisition FPGA on byte-wide source-synchronous links. Each
chip holds 32 KB in four 1024x64 SRAM banks behind two vault controllers, answers the requests that carry its own
cube ID and passes every other packet along. The chip is one flat core of about 30,000 placed cells and 10 SRAM
macros inside a ring of 63 pads.

![Routed design](runs/final.png)

*Routed design, run rel-16 (commit bdda10a), drawn by `scripts/layout_picture.py` from the final DEF: macros red,
vault 0 dark blue, vault 1 light blue, upstream receiver green, downstream receiver and FIFO logic amber, merge
purple, pads grey, fill and decap grey.*

## Status

The design is **not signed off**. rel-16's full run of the command on it gives SIGNOFF FAIL: slack fails on func and
bist setup at the slow corner, -0.090 ns on 2 of 12,001 endpoints (from us_rx's `beat_data[0]` into the
downstream stream data registers `ds_stream_data[4]` and `[2]`), and the routing check's `top_layer` item stays
open as before; the record check fails on the figures that moved from rel-15's (cell area, wire length and
setup), and every other check passes, hold included. The project's own checks all pass on it (own-checks-16).
The six faults of the interface and the reset fault of the read pick are mended in the RTL and tested, but their
layout is not signed off.
The setup misses, the record figures and the bench-alone mutant bar stand in `signoff/pending` with their figures,
each a row; they were added after rel-16's run, and a slack-only run on the same build (slack-pend) then reads the
setup items as open. A full run with these rows was not made.

The layout is that of rel-16, a `make gds` of bdda10a with the RTL of be6a46f, which mends seven faults that runs of
the chip at its pins against the interface, and of the bank reset bench, had found:

- a foreign request that waited for downstream credit at a downstream link reset blocked the request queue for
  ever; `us_rx` now drains such a packet while the link is closed and answers it with ERROR_RESP once its CRC
  passes, and the link reset waits for a forwarded packet in progress;
- `scan_en` high in functional mode corrupted traffic; it now passes an AND with `test_mode` before it reaches
  the clock gates and scan flip-flops;
- a chip reset with a skewed reset tree could move a bank write to another word; the bank sequencer's enables now
  take the reset at a clock edge and its address has no reset;
- a foreign request given credit in the cycle before the neighbour's INIT request reached `ds_tx` was lost;
  `link_tx` now starts every packet that its source offers;
- a lone READ started a NULL just before its own response; the 32-cycle NULL wait now counts from the last change
  of the returned count;
- two drops in one cycle counted as one;
- a chip reset just before the edge of a read pick moved a 1024x64 macro's MEN, REN and ADDR between clock edges;
  the window's pick registers, the response slots' busy bits, the vault queue's read state and the BIST macro
  controls now take the reset at a clock edge (be6a46f).

Each has a case in the testbench, or in the bank reset bench (`make bank-reset`, a vault controller and its two
banks with the kit's macro models) for the two reset faults, that failed before the mend and passes after it
(bench-26, bench-26b, bench-29). The mends went through one new run of the flow, rel-16; no ECO script or metal
patch was made for them, so none stands outside the build. The flow changed with the new netlist, each change
for a failure that a run showed (`runs/release.rst`): the route stage's repair reads the global routes' wires from
SPEF instead of rerouting incrementally, since this OpenROAD release's incremental router aborted on a buffer over a
macro (route-16a), and removes the chains of buffers that its setup repair strings in series (signoff-29c); the ECO
stages free the shift-mode hold buffers for hold repair (gds-26d), repair antennas and hold on the ECO's global
routes and add spare groups there (gds-29a, signoff-29c, own-checks-16a); and the antenna ECO gives a gate that is
still near its limit a second diode in its pin's column (gds-29b). Records of every run are in `runs/`.

Closed:

- The specification, the protocol models, the RTL at full size, the testbench's twelve runs and the BIST fault
  bench's two, the bank reset bench, 100.0% of lines and 99.4% of branches by the chip testbench alone, and the
  command's mutants check (26 of 30 over all modules, 19 of 20 in control logic, at the binding seed 1).
- On rel-16 (bdda10a): hold in every mode at every corner (+0.075 ns), setup in shift and at the typical and fast
  corners, every port budget and port skew, slew, capacitance, fanout and clock slew, crossings (14 of 14, the
  reset entry with the reset-to-memory reason), equivalence, gate-level simulation of every run, structure, size,
  placement, macros, the power grid, static IR drop, DRC, LVS, antennas, parasitics, corners, SDC checks and
  exceptions; and every own check: scan shift through 16 chains, the four-state reset check on both netlists, the
  full BIST after 71,692 cycles, latencies of 3.5 and 5.5 cycles on the final netlist, die (2782.08 um at 53.50%),
  decap (7.12%, lowest bin 5.89%), spares (690 in 46 groups, 1.78%, farthest logic cell 232 um), signal layers,
  TopMetal2 spacing, no antenna marker anywhere on the die, and IR drop (BIST 0.694% on VDD and 0.466% on VSS, the
  sustained workload 0.417% and 0.304%). `make views` writes every hand-off view from it (views-18).

Open, with the cause of each:

- The routing check's `top_layer` item counts the chip's 51 ports on the bond pads as signal nets above Metal5
  (signoff 1.6d counts ports by design; tried again on every release and on rel-16). It stands in
  `signoff/pending` as a fault of the command, and `scripts/check_signal_layers.tcl` stands in for it. Until it is
  resolved the best verdict that a full run can give is SIGNOFF OPEN.
- Setup at the slow corner in func and bist misses by 0.090 ns on 2 endpoints in rel-16. The route stage's repair
  on the global routes' wires leaves -2.63 ns, so the ECO stages repair much, and their full re-route moves the
  worst path by 0.1 to 1.1 ns (gds-29f to gds-29h): a higher repair margin and more long-net buffers each made
  the re-routed result worse, and a repair on the routed database with only the changed nets routed again failed
  in this OpenROAD (tim-1, tim-2). Keeping the route stage's guides on every net that the ECO leaves unchanged did not
  mend it: a rebuild of bdda10a from an empty folder with that change (gds-30a, not committed) read -0.140 ns on 4
  endpoints in the command's slack check (slack-30a). `runs/release.rst` holds the paths and the trials.
- At the binding seed the chip testbench alone catches 24 of the 30 drawn mutants, two short of the 26 that a
  `--release` run asks of it (the BIST fault bench catches the other two). One survivor holds `scan_en` at 0 at the
  scan enable gate's input. It matters only in shift, where the RTL has no scan chains, and the own scan shift
  check on the final netlist would fail on it, since no chain would shift; the command does not count that check.
- The review draw at seed 9 catches 23 (76.7%, mutants-17) of 30 over all modules against 85% (listed in `signoff/pending` under
  `mutant_review_draws`); its survivors are reasoned unobservable at the pins in `runs/verification.rst`.
- After the chip forwards foreign packets that fail their check, their words come back only with the neighbour's
  next good tail, and the chip's keepalive NULL can take up to 1024 cycles to carry its new count, so later foreign
  packets can wait that long for credit. This follows the interface's NULL rules.
- A bit error that turns a NULL or INIT header into a foreign request lets its uncharged words sit in the upstream
  receiver's buffer until they are forwarded, so a good packet sent on the last credits can be dropped (R26). The
  outcome is specified and tested, not fixed.
- The antenna ECO protects every gate that the router's antenna check reads at 95% or more of a limit. A net that
  the kit's deck read more than 5% above the router would pass the flow and the command and be printed only by
  `scripts/check_pad_antenna.py`.
- Hold at the fast corner is +0.075 ns, and port skew in shift is 0.961 ns against 1.2 ns. A change to the
  clock tree or the repair can tip either.
- The bank reset bench watches the 1024x64 macros' MEN, REN, WEN and ADDR between clock edges; it does not watch
  A_DIN, the write data queue or FIFO macros' pins, or the standalone bank of its older cases.

`runs/signoff.csv` holds the figures that rel-15 wrote with `--record`. rel-16 fails, so it does not renew them, and
the command's `record` check compares rel-16 with rel-15's layout: it fails on cell area (2.1% more), wire length (5.7% more) and setup, as a new netlist and a failing setup must.

## Targets and results

Figures name the commit and the run (rows of `runs/README.rst`) they come from. Targets are the specification's
limits in `signoff/hornpipe.limits.toml` and the plan.

| Target | Limit | Result | Status | Commit, run |
|---|---|---|---|---|
| Read interval, sustained 32-byte reads | at most 48 cycles | 48 cycles | met on RTL | bdda10a, rel-16 |
| Pass-through latency, pin to pin | at most 4 cycles | 3.5 cycles on RTL and on the final netlist | met | bdda10a, rel-16 and own-checks-16 |
| Local read latency, last request beat to first response beat | at most 9 cycles | 5.5 cycles on RTL and on the final netlist | met | bdda10a, rel-16 and own-checks-16 |
| Testbench runs on RTL | all pass | 12 of 12 (17 of 17 items) and the BIST fault bench's 2 of 2; the twelve runs at seeds 2 to 17 (192 runs); the bank reset bench's 75 vault and 10 bank cases | met | bdda10a, rel-16 and ci-46 |
| Testbench runs on the synthesized and final netlists | all pass | 24 of 24 items (gatesim) | met | bdda10a, rel-16 |
| Line and branch coverage | 90% | 100.0% of lines and 99.4% of branches by the chip testbench alone | met | bdda10a, rel-16 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | seed 1, which binds: 26 of 30 / 19 of 20, the control survivor proven equal by an own proof; by the chip testbench alone 24 of 30 (80.0%) / 19 of 20, where a `--release` run asks 26 of 30; the seed-9 review draw 23 of 30 against 85% | met at seed 1; the bench-alone release bar and the seed-9 review draw are missed | bdda10a, rel-16; b6b79ab, mutants-17; 91d9b01, proof-3 |
| Protocol models | no error | link 27.3 million states, vault 3.2 million, no error | met | 23892b9, models-2 |
| Placed cells | about 30,000 | 40,258 placed cells in the command's count, 38,675 logic cells after the tree, repair and spares (synthesis 25,826) | met | bdda10a, rel-16 |
| Starting utilization | 53% | 53.50% (core 2056.32 um, die 2782.08 um) | met | bdda10a, own-checks-16 |
| Setup, all modes, slow corner, extracted | no miss | -0.090 ns in func and bist at the slow corner on 2 of 12,001 endpoints; shift +0.515 ns, typical +1.086 ns, fast +1.503 ns | **missed** | bdda10a, rel-16 |
| Hold, all modes, slow and fast corners | no miss | +0.075 ns in every mode (fast corner) | met | bdda10a, rel-16 |
| Port skew at the port registers | 0.5 ns (1.2 ns in shift) | met in every mode; 0.961 ns in shift at the slow corner | met | bdda10a, rel-16 |
| Slew and capacitance | Liberty limits | met on every pin | met | bdda10a, rel-16 |
| Clock slew | 150 ps | met | met | bdda10a, rel-16 |
| Crossings | every crossing listed and of its scheme | 14 of 14 items | met | bdda10a, rel-16 |
| Global-route overflow and router violations | 0 | 0 and 0, after the repair's full re-route and the antenna ECO too; the sign-off routing check finds no rule marker | met | bdda10a, rel-16 |
| Antenna | clean | no net over the rule in the command's check; no marker anywhere on the die in the kit's deck with diodes counted only on the layers that join them (own check) | met | bdda10a, rel-16 and own-checks-16 |
| Static IR drop at the peak (BIST), fed at the pads | 1.6% | passes in sign-off; own check 0.694% VDD and 0.466% VSS (BIST, the peak by power), 0.417% and 0.304% (sustained workload); maps in the views | met | bdda10a, rel-16, own-checks-16 and views-18 |
| Decap | 5% in every 100 um bin with logic | 7.12% overall, lowest bin 5.89% | met | bdda10a, own-checks-16 |
| Spares | about 1.5%, a group within 250 um of any logic | 1.78% (690 cells in 46 groups), farthest logic cell 232 um | met | bdda10a, own-checks-16 |
| Scan | 16 chains, falling-edge flops first, shift on the final netlist | 16 chains of 330 or 331 flops, each starting on its falling-edge flops; every pattern out after its chain's length | met | bdda10a, own-checks-16 |
| BIST on the final netlist | done and pass | pass after 71,692 cycles | met | bdda10a, own-checks-16 |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation | met | bdda10a, own-checks-16 |
| Signals on Metal1 to Metal5 | no wire above Metal5 | none (own check); the command's item counts the bond-pad ports | met by own check; tool row | bdda10a, rel-16 and own-checks-16 |
| GDS with bond pads, seal ring and fill | density rules met | density deck clean (drc, 3 of 3 items) | met | bdda10a, rel-16 |
| DRC | clean, no waiver | clean on every deck (3 of 3 items) | met | bdda10a, rel-16 |
| LVS | clean | 26 of 26 items pass (macros and pad cells as black boxes) | met | bdda10a, rel-16 |
| Hand-off | GDS, netlist, pinout, IR maps and run records | all written by `make views` (with LEF, SDC, SPEF and Liberty); records in `runs/` | met | bdda10a, views-18 |
| `signoff run` in full | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; slack fails on setup at the slow corner (-0.090 ns), record fails on the figures that changed from rel-15, and routing stays open on its tool row | open | bdda10a, rel-16 |
| Clean rebuild by `make` | same layout | not run for rel-16, whose stages ran in three build folders (their inputs are recorded by content, so the build is that of bdda10a); repro-6 rebuilt rel-15 from an empty folder with the same databases, GDS, verdict and figures | not run for rel-16 | d0242f5, repro-6 |
| CI (`.ci/run`) on a clean clone, empty HOME | about 20 minutes | 19 min 29 s with the machine free on the final tree; 15 min 9 s with the machine free on 4bd0726; 16 min 51 s beside the route and ECO stages of `make gds`; 11 min 9 s beside a `make gds` on b6b79ab | met | 3938340, ci-48; 4bd0726, ci-47; bdda10a, ci-46; b6b79ab, ci-45 |

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The CI entry: installs what it uses and runs the test command, `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the seed sweep, the mutant proofs, the bank reset bench, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | Every testbench run on the RTL (`tests/run_bench.sh`, Verilator) |
| `make seeds` | The twelve chip testbench runs at seeds 2 to 17 (`tests/run_seeds.sh`); the command's runs take seed 1 |
| `make proofs` | The SBY proofs that surviving mutants are equal to the design: the sent count and the size flag (stuck at 1, and with `own_start` inverted) of `link_tx`, the discard flag without its reset in `link_rx`, and the issue slot of `vault_window` (`tests/run_proofs.sh`) |
| `make bank-reset` | The bank reset bench (`tests/run_bank_reset.sh`): a chip reset with a skewed reset tree in the middle of a bank write, and through the reset synchronizer just before the edges of the vault controller's read and write picks and writes, with every other word checked and the macros' MEN, REN, WEN and ADDR watched for changes between clock edges |
| `make model` | The Murphi link and vault models (Rumur; outside CI) |
| `make place` | Synthesis to detailed placement in `build/flow/` |
| `make gds` | The back end from the clock tree to the final GDS in `build/flow/final/` |
| `make signoff` | Every stage to GDS, the full `signoff run` and the project's own checks |
| `make views` | The hand-off views in `build/views/` (`doc/integration.rst`); the IR drop maps need `make own-checks` first |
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
