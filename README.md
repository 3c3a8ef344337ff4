# Hornpipe-AMB

Hornpipe-AMB is an acquisition memory buffer chip for a deep-memory oscilloscope, built in IHP SG13G2 at 100 MHz.
Up to eight chips hang in a daisy chain behind the acquisition FPGA on byte-wide source-synchronous links. Each
chip holds 32 KB in four 1024x64 SRAM banks behind two vault controllers, answers the requests that carry its own
cube ID and passes every other packet along. The chip is one flat core of about 30,000 placed cells and 10 SRAM
macros inside a ring of 63 pads.

![Routed design](runs/final.png)

*Routed design, run rel-15 (commit 8437014), drawn by
`scripts/layout_picture.py` from the final DEF: macros red, vault 0 dark blue, vault 1 light blue, upstream receiver
green, downstream receiver and FIFO logic amber, merge purple, pads grey, fill and decap grey.*

## Status

The design is **not signed off**. The whole chip runs from RTL to a GDS with pads, bond pads, seal ring and fill by
`make`, and `signoff run` has been made in full on it in every mode at the slow, typical and fast corners. The
layout is that of the release run rel-15 (8437014), a clean rebuild from an empty build folder of the RTL with the
link-state drop count (79cd168), which answers the directed bench case `sync_drops`. Its clock tree stage moves
every clock gate beside its registers, its repair after routing runs in three sessions (func-mode repair,
shift-mode hold repair, and a full re-route with a slew and capacitance repair on the global routes), and the
antenna ECO then puts a diode beside every gate that the router's antenna check reads at 95% or more of a limit,
routes those nets alone again, and repeats that until no gate is left near a limit. The kit's antenna deck, read
with diodes counted only on the layers that join them, had marked one such gate of rel-8's layout at 202.9 against
200, where the router read 199.0. rel-15's full run of the command gave SIGNOFF OPEN: every target that the
command measures is met, in every mode at every corner, and DRC, LVS and antennas pass. The one item that is not
passed is the routing check's `top_layer` item, which stays on a row of its own in `signoff/pending` as a fault of
the command. Clean rebuilds by `make` repeated earlier layouts exactly (repro-1 to repro-3 and repro-5, the last a
clean `make signoff` of rel-14's commit with its report, own-check figures and views), and repro-6 rebuilt rel-15
from an empty folder with the same databases, GDS, verdict, figures and own checks. The RTL is frozen at
ca7d0b8: an RTL change after that needs a reason from a report, a review or a failing test, and the two made since
are listed in `doc/plan.rst`, section RTL freeze.

Closed:

- The specification, the protocol models (both pass), the RTL of every unit at full size, the testbench's twelve
  runs and the BIST fault bench's two, with coverage and mutants (27 of 30, 19 of 20 in control logic; 26 of 30 by
  the chip testbench alone, which is what binds at a release). Since a3a644f and 7aa03b1 the bench also fills each
  bank's window with 2- and 3-word reads, runs the full BIST from the `bist_mode` pin, and times downstream link
  resets into responses leaving the FIFO with stale read data checked, which two review draws of the mutants
  showed missing (mutants-4, mutants-5), and covers 99.8% of lines and 99.4% of branches alone (func-4, func-5).
  Since 47e6ccd and 41f1661 it also holds the credit rules of dropped and cut-through packets, the cause and timing
  of every NULL, the drop counters across a chip reset at any moment and foreign writes through a full input
  buffer, which the review draws at seeds 3 and 4 showed missing (mutants-6, mutants-7); on 0900095 the draws at
  seeds 2, 3 and 4 catch 28, 29 and 27 of 30 and 19, 20 and 18 of 20 (mutants-8), and the new cases pass on the
  synthesized and final netlists (func-5). The one control survivor of the seed-1 draw, and survivor 98 of the
  seed-4 draw, are proven equal to the design at their outputs by SBY proofs that `make ci` runs (proof-1, b1479f6;
  proof-2, e748cdf). The credits run holds the R26 case of a NULL misread as a foreign request (r26-case).
  Beyond the command's seed, 400 seeds of the resets run and 100 of every other run pass (seeds-1), and 2,000 more seeds of
  each of the twelve runs pass (seeds-2). `make ci` runs the twelve runs at seeds 2 to 17 too (seeds-3, 4c223f2).
  Since 2a89925 the ordering run also parks a lone read in every window entry behind each other entry, and queues
  a read behind a write to its word that waits for the write data queue's read port, and the registers run reads
  SPI registers with SCK off the clk_core grid and while a drop is counted; with them the review draws at seeds 5
  and 6 catch 26 of 30 and 18 of 20 each (mutants-13, e9b8404), and the whole bench passes on rel-15's netlists
  (func-8). The `sync_drops` case passes since 79cd168. Review draws at seeds 7 to 10 (mutants-14) then showed
  more places that the bench did not reach, and since acc6c4b it also gives the chip a cube ID with bit 2 set,
  resets each bench end on a quiet link, cuts a downstream NULL in its tail, fills the request queue with misread
  NULLs, floods both receivers to saturate both drop counters, sends out-of-range lengths with a good CRC to both
  receivers, holds both links' data to its data window so that a receiver on the wrong clock edge fails, rewrites
  BIST_CONFIG during a BIST, fills the upstream byte buffer's every slot with ones and zeros in a backlog, and holds
  a stored bit of each bank macro in the BIST fault bench. The draws at seeds 7, 8 and 10 then pass and seed 9
  catches 24 of 30 (mutants-15); three more survivors are proven equal (proof-3), and the whole bench passes on the
  synthesized and final netlists with 100.0% of lines and 99.6% of branches (func-10).
- On rel-15: setup (+0.280 ns) and hold (+0.063 ns) in func, shift and bist at the slow, typical
  and fast corners, every port budget and port skew in every mode, slew, capacitance and fanout on every pin, clock slew,
  equivalence, gate-level simulation of every run, structure, size, placement, macros, the power grid, static IR
  drop at the BIST peak, DRC, LVS, antennas, mutants, parasitics, corners, SDC checks, exceptions and crossings.
- On rel-8, and again on repro-1's clean build, every one of the project's own checks: scan shift through all 16
  chains, the four-state reset check, the full BIST and both latencies on the final netlist, die size, decap,
  spares, signal layers, TopMetal2 spacing, and IR drop of both workloads. On rel-8's build from c222f1d, all of
  them again with the antenna check of the output pads' inputs, which the command leaves out (pads-1). On
  rel-12's clean build, every own check from 03835fd (own-checks-12), after a fix that gives the antenna check's
  deck absolute paths, without which it had failed there for want of its report. On rel-13 and rel-14, every
  own check (own-checks-13, own-checks-14, and repro-5's clean `make signoff`), with the same figures, and on rel-15
  every own check again (own-checks-15); on all of these the
  antenna deck marks nothing anywhere on the die: the command's antenna check cannot judge the 21 output pads' inputs, whose LEF has no gate area, and
  `scripts/check_pad_antenna.py` stands in for them on the GDS.
- `make views` writes the hand-off views (`doc/integration.rst`): GDS, LEF, netlist, SDC per mode, SPEF and Liberty
  per corner, the pinout with every pad's bond pad opening, and the IR drop maps of both workloads on both rails,
  drawn from the own IR check's node voltages. Run on the rel-8 database and on rel-13's, with the pinout and
  maps on rel-13's (views-14, 86678f2; views-15, 64ac563, with the bond pads), and in full on rel-14's (views-16)
  and rel-15's (views-17).
  The BIST maps are in `runs/ir_bist_vdd.png` and `runs/ir_bist_vss.png`.

Open, with the cause of each (details in `runs/release.rst`):

- The routing check's `top_layer` item counts the chip's 51 ports on the bond pads (signoff 1.6d counts ports by
  design, tried again on rel-7 to rel-15, routing-12 to routing-17 and fix-2); it is listed as a fault of the
  command, with `scripts/check_signal_layers.tcl` standing in. Until it is resolved the best verdict that a full run
  can give is SIGNOFF OPEN, not SIGNOFF PASS.
- After the chip forwards foreign packets that fail their check, their words come back to it only with the
  neighbour's next good tail, and the chip has sent its new count only in the failed packets' tails, which the
  neighbour drops. With nothing else to send downstream, the chip's keepalive NULL carries it, up to 1024 cycles
  later, so later foreign packets can wait that long for credit. This follows the interface's NULL rules, and the
  errors run allows for it.
- A bit error that turns a NULL or INIT header into a foreign request lets its uncharged words sit in the upstream
  receiver's buffer until they are forwarded, so a good packet sent on the last credits can be dropped (R26). The
  outcome is specified and tested (the packet is dropped and counted, its credits return, the host sends it
  again), but not fixed.
- The antenna ECO stage (`flow/eco_antenna.tcl`) protects every gate that the router's antenna check reads at 95% or
  more of a limit, since the kit's deck read the one net that it marked 1.9% above the router. A net that the deck
  reads more than 5% above the router would pass the flow and the command, and only be printed by
  `scripts/check_pad_antenna.py`, which fails on markers inside the output pads alone; its report is read at each
  release (no marker on rel-14 or rel-15).
- Margins are thin where the command judges them closest: hold at the fast corner is +0.063 ns on a scan path in the upstream
  receiver's byte buffer, and the shift-mode SPI output has +0.408 ns, which the ECO's pad driver rule restored
  after fix-2 read -0.468 ns there. Port skew in shift is 0.985 ns against 1.2. A change to the clock tree or the repair can
  tip any of them.
- Review draws of the command's mutants at seeds 2 to 6 (mutants-8, mutants-13) pass the command's bars but leave
  survivors that no test catches, each reasoned unobservable or unreachable but not proven: the static `bist_mode`
  and `test_mode` terms, the reset of two synchronizer stages and of the downstream receiver's `active_q`, a drop
  pulse register without its reset that still clocks through the chip reset, the BIST read clock of one queue
  macro inverted, two same-word ordering terms of vault 1's window that need a request in an entry that a full
  response buffer keeps empty, the scan enable of one clock gate, which matters in shift alone, a frame term that
  the `bist_mode` pin gate already covers, a size flag of the downstream receiver, and the merge's round-robin
  start, which the command proved equivalent in one run and not in the next (`runs/verification.rst`, mutants-9
  and mutants-12). One is a weakness of the bench: an acknowledge of the
  downstream drop count's crossing stuck at 1 only makes the crossing copy more often, which zero-delay simulation
  cannot tell from the design, though in silicon the holding register could change while it is sampled.
- The review draw at seed 9 misses the command's bar of 85% over all modules on the current bench: 24 of 30
  (80%, mutants-15). Its six survivors are faults that no pin shows (an unreachable bit of the FIFO's rewind count,
  an SPI request synchronizer whose extra strobe needs a frame within 30 ns of reset release, a byte buffer without
  its reset whose reset value is never read, the FIFO macros' half of the BIST sweep, a bank read enable that only
  writes through, and a transmitter size flag that proof-3 shows equal), reasoned in `runs/verification.rst`,
  mutants-14. The command does not see the project's proofs. The seed-1 draw, which binds, passes. The miss
  stands in `signoff/pending` under `mutant_review_draws`.
  Other draws still leave survivors reasoned the same way (mutants-15). The new cases raise the command's RTL
  simulation time of the bench from 15.2 s (rel-15) to 16.9 s (func-10), and the twelve runs took about 33 s of wall
  time together on a loaded machine, against the 40 s budget.
- The flow's own timing after the repair reads setup misses of up to 0.74 ns on scan-enable pins, since it times
  `scan_en` as a clk_core input in func; sign-off holds `scan_en` low in func and bist and finds no miss in shift.
  The flow's shift-mode figure for the SPI output (-0.45 ns) uses the routed wires of the nets whose driver the ECO
  moved, so it is stale until the re-route; sign-off reads +0.408 ns there.
- On rel-15 the own IR check finds the worst `VSS` drop of both workloads in one stretch of rows beside a FIFO
  macro, (1660, 1600) to (1740, 1620) um: 7.77 mV (0.647%) for the sustained workload and 7.41 mV (0.617%) for
  BIST, against 0.242% and 0.613% on rel-14. So at that spot the sustained workload, not BIST, gives the larger
  drop, although BIST draws 3.8 times its power. Both are within 1.6%. The TopMetal1 `VSS` strap that would serve
  that channel overlaps the edges of both FIFO macros and is stopped over them, so the rows there reach `VSS` from
  the strap 70 um to the west alone, and in rel-15 they hold the upstream receiver's CRC logic, which switches with
  link traffic (ir-spot-1, read from rel-15's database). The grid is left as it is.

`runs/signoff.csv` holds the figures that rel-15 wrote with `--record`, so the command's `record` check compares
later full runs with them.

## Targets and results

Figures name the commit and the run (rows of `runs/README.rst`) they come from. Targets are the specification's
limits in `signoff/hornpipe.limits.toml` and the plan. rel-8 is the release run of a799422, repro-1 the clean
rebuild of its layout, rel-9, rel-10 and rel-11 the command's full runs on that layout from 92f3896, 45963f7 and
5ece198, and rel-12 a clean rebuild of it from 47be265 (repro-2) with the command's full run and the own checks
(own-checks-12, from 03835fd) on it. rel-13 is the release run of 8dd854a: rel-12's stage databases with the antenna
ECO, fill and GDS stages run again, the command's full run, the own checks (own-checks-13) and the views on it, and
repro-3 its clean rebuild from an empty build folder (`runs/release.rst`). mutants-3 is the command's bench,
coverage and mutants run on 66266d4, which adds the BIST fault bench; it, the R26 case (r26-case), the seed sweeps
(seeds-1, seeds-2, seeds-3), the mutant proof (proof-1), the review draws of the mutants
(mutants-4, mutants-5), the function checks on the newer benches (func-3, func-4), seeds-4 and the CI runs are recorded in `runs/verification.rst`. views-14 and views-15 are `make views` from
86678f2 and 64ac563 on rel-13's build, which add the pinout, the IR drop maps and the bond pads, and routing-14 the
routing check alone on rel-13's build. rel-14 is the release run of 5526b25, which gives the antenna ECO its rule:
rel-13's stage databases with the ECO, fill and GDS stages run again, the command's full run, the own checks
(own-checks-14) and the views (views-16) on it, and ant-2 its ECO stage run a second time in another folder.
routing-15 and routing-16 are the routing check alone on rel-14's build, and repro-5 a clean `make signoff` and `make views` of
d01dc96, which rebuilt rel-14 in full. rel-15 is the release run of 8437014 from an empty build folder, with the
RTL fix of `sync_drops`, the antenna ECO in rounds and the SPI output's pad driver rule: `make gds`, the command's
full run with `--record`, the own checks (own-checks-15) and the views (views-17). fix-2 is the trial before it.
func-8, mutants-13 and ci-39 are the function checks, review draws and CI of e9b8404, whose bench is the
release's with the cases added since. repro-6 is a second clean build of rel-15's layout from d0242f5 with the
command's full run and the own checks. mutants-14 are review draws at seeds 7 to 10 on the release's bench, and
func-10, mutants-15, proof-3, bench-s15 and ci-42 the function checks, review draws, proofs, seed sweep and CI of
acc6c4b and its parents, whose bench adds the cases for their survivors.

| Target | Limit | Result | Status | Commit, run |
|---|---|---|---|---|
| Read interval, sustained 32-byte reads | at most 48 cycles | 48 cycles | met on RTL | 8437014, rel-15; acc6c4b, func-10 |
| Pass-through latency, pin to pin | at most 4 cycles | 3.5 cycles on RTL and on the final netlist | met | 8437014, rel-15 and own-checks-15 |
| Local read latency, last request beat to first response beat | at most 9 cycles | 5.5 cycles on RTL and on the final netlist | met | 8437014, rel-15 and own-checks-15 |
| Testbench runs on RTL | all pass | 12 of 12 (17 of 17 items), and the BIST fault bench's 2 of 2, with rel-15's bench and with the bench of acc6c4b; the twelve runs at seeds 2 to 17 (192 runs); the directed case `sync_drops` passes since 79cd168 | met | 8437014, rel-15; acc6c4b, func-10 and bench-s15 |
| Testbench runs on the synthesized and final netlists | all pass | 24 of 24 items (gatesim), with rel-15's bench on rel-15's netlists and with the bench of acc6c4b on repro-6's | met | 8437014, rel-15; acc6c4b, func-10 |
| Line and branch coverage | 90% | 100.0% of lines and 99.6% of branches by the chip testbench alone | met | acc6c4b, func-10 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | seed 1, which binds: 26 of 30 / 19 of 20 by the chip testbench alone, the control survivor proven equal by an own proof; review draws at seeds 2, 3 and 4: 28 of 30 / 19 of 20, 29 of 30 / 20 of 20 and 27 of 30 / 18 of 20, with survivor 98 of seed 4 proven equal; at seeds 5 and 6: 26 of 30 / 18 of 20 each; at seeds 7, 8, 9 and 10 on the newest bench: 27, 28, 24 and 28 of 30 / 16, 20, 19 and 20 of 20, with survivors 29 of seed 8 and 3 of seed 9 and control 108 of seed 7 proven equal | met at seed 1, which binds; the seed-9 review draw misses 85% | acc6c4b, func-10; 9e3ad81 and acc6c4b, mutants-15; 91d9b01, proof-3; e9b8404, mutants-13; 0900095, mutants-8; b1479f6, proof-1; e748cdf, proof-2 |
| Protocol models | no error | link 27.3 million states, vault 3.2 million, no error | met | 23892b9, models-2 |
| Placed cells | about 30,000 | 30,999 at detailed placement (the placer's count), 37,908 logic cells after the tree, repair and spares | met | 8437014, rel-15 |
| Starting utilization | 53% | 53.30% (core 2056.32 um, die 2782.08 um) | met | 8437014, own-checks-15 |
| Setup, all modes, slow corner, extracted | no miss | +0.280 ns in func (shift-mode SPI output +0.408 ns) | met | 8437014, rel-15 |
| Hold, all modes, slow and fast corners | no miss | +0.063 ns (fast corner, on a scan path in the upstream receiver's byte buffer, in every mode) | met | 8437014, rel-15 |
| Port skew at the port registers | 0.5 ns (1.2 ns in shift) | met in every mode; 0.985 ns in shift at the slow corner, 0.273 ns for clk_core in func | met | 8437014, rel-15 |
| Slew and capacitance | Liberty limits | met on every pin | met | 8437014, rel-15 |
| Clock slew | 150 ps | met | met | 8437014, rel-15 |
| Crossings | every crossing listed and of its scheme | 14 of 14 items | met | 8437014, rel-15 |
| Global-route overflow and router violations | 0 | 0 and 0, also after the repair's full re-route and the antenna ECO; the sign-off routing check finds no rule marker | met | 8437014, rel-15 |
| Antenna | clean | no net over the rule in the command's check; no marker anywhere on the die in the kit's deck with diodes counted only on the layers that join them, which covers the 21 output pads' inputs that the command leaves out (own check) | met | 8437014, rel-15 and own-checks-15 |
| Static IR drop at the peak (BIST), fed at the pads | 1.6% | passes in sign-off; own check 0.602% VDD and 0.617% VSS (BIST, the peak by power), 0.304% and 0.647% (sustained workload, whose VSS drop is the larger at one spot); maps in the views | met | 8437014, rel-15, own-checks-15 and views-17 |
| Decap | 5% in every 100 um bin with logic | 7.16% overall, lowest bin 5.75% | met | 8437014, own-checks-15 |
| Spares | about 1.5%, a group within 250 um of any logic | 1.94% (735 cells in 49 groups), farthest logic cell 221 um | met | 8437014, own-checks-15 |
| Scan | 16 chains, falling-edge flops first, shift on the final netlist | 16 chains of 325 or 326 flops, each starting on a falling-edge flop; every pattern out after its chain's length | met | 8437014, own-checks-15 |
| BIST on the final netlist | done and pass | pass after 71,692 cycles | met | 8437014, own-checks-15 |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation | met | 8437014, own-checks-15 |
| Signals on Metal1 to Metal5 | no wire above Metal5 | none (own check); the command's item counts the bond-pad ports | met by own check; tool row | 8437014, rel-15 and own-checks-15 |
| GDS with bond pads, seal ring and fill | density rules met | density deck clean | met | 8437014, rel-15 |
| DRC | clean, no waiver | clean on every deck | met | 8437014, rel-15 |
| LVS | clean | 26 of 26 items pass (macros and pad cells as black boxes) | met | 8437014, rel-15 |
| Hand-off | GDS, netlist, pinout, IR maps and run records | all written by `make views` (with LEF, SDC, SPEF and Liberty); the pinout gives each pad's port, pad pin and bond pad opening; records in `runs/` | met | 8437014, views-17 |
| `signoff run` in full | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass (lock is not applicable in a clone, and record while `--record` renews it), routing open on its tool row alone | open | 8437014, rel-15 |
| Clean rebuild by `make` | same layout | every stage database equal to the release's byte for byte; GDS equal by `strmcmp`; a clean `make signoff` gives the release's report, own-check figures and views; rel-15 was itself built from an empty build folder, and repro-6, a second clean build of it with the command's full run and the own checks, gives the same 24 stage databases, netlist, GDS (by `strmcmp`), verdict, 115 figures but the simulation time, and own-check log | met | d0242f5, repro-6 (rel-15's, in full); 1309a35, repro-1; 47be265, repro-2 (rel-8's layout); 8dd854a, repro-3 (rel-13's); d01dc96, repro-5 (rel-14's, in full); 8437014, rel-15 |
| CI (`.ci/run`) on a clean clone, empty HOME | about 20 minutes | 19 min 46 s with the machine free on the final tree; 20 min 55 s and 22 min 25 s beside function runs, mutant draws and a sign-off run, with the new bench cases and five mutant proofs; 15 min 40 s with the machine free; 22 min 49 s beside a sign-off run, its own checks and two function runs; 18 min 57 s with the machine free, with both mutant proofs and the open `sync_drops` case; 16 min 44 s with the machine free, with the seed sweep, the mutant proof and the new bench cases; 16 min 16 s and 16 min 44 s beside a clean `make gds`, with both mutant proofs and the open `sync_drops` case; beside a clean `make signoff`, 16 min 11 s and 16 min 26 s with all of these, 12 min 14 s with the seed sweep and the mutant proof, and 14 min 33 s with the seed sweep; before the sweep, 6 min 5 s to 10 min 4 s with the machine free, 8 min 30 s beside a sign-off run, 9 min 31 s beside a clean rebuild, 6 min 17 s on nine cores beside a clean rebuild, 29 min 53 s held to one core | met | dd9c9d4, ci-43; acc6c4b, ci-42; 91d9b01, ci-41; 9f1efaa, ci-40; e9b8404, ci-39; e5cd0c6, ci-37; 3b8c7f2, ci-36; 4bcb50d, ci-35; d9c6466, ci-34; 2d85415, ci-33; 65a3ebd, ci-32; 0438272, ci-31; d907ba2, ci-30; 3cf4ca5, ci-24; c166628, ci-25; 3e0ac86, ci-26; 454c4d2, ci-27; 8050902, ci-28; d55e3ab, ci-29; 0995a26, ci-18; 9455d89, ci-23; da37617, ci-11 |

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The CI entry: installs what it uses and runs the test command, `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the seed sweep with the open bench cases of `signoff/pending`, the mutant proofs, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | Every testbench run on the RTL (`tests/run_bench.sh`, Verilator), with the directed case `sync_drops`; a case that stands open in `signoff/pending` is printed as open and must still fail |
| `make seeds` | The twelve chip testbench runs at seeds 2 to 17 (`tests/run_seeds.sh`); the command's runs take seed 1 |
| `make proofs` | The SBY proofs that surviving mutants are equal to the design: the sent count and the size flag (stuck at 1, and with `own_start` inverted) of `link_tx`, the discard flag without its reset in `link_rx`, and the issue slot of `vault_window` (`tests/run_proofs.sh`) |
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
