# Hornpipe-AMB

Hornpipe-AMB is an acquisition memory buffer chip for a deep-memory oscilloscope, built in IHP SG13G2 at 100 MHz.
Up to eight chips hang in a daisy chain behind the acquisition FPGA on byte-wide source-synchronous links. Each
chip holds 32 KB in four 1024x64 SRAM banks behind two vault controllers, answers the requests that carry its own
cube ID and passes every other packet along. The chip is one flat core of about 30,000 placed cells and 10 SRAM
macros inside a ring of 63 pads.

![Routed design](runs/final.png)

*Routed design, run rel-14 (commit 5526b25; rel-8's picture with the antenna diodes), drawn by
`scripts/layout_picture.py` from the final DEF: macros red, vault 0 dark blue, vault 1 light blue, upstream receiver
green, downstream receiver and FIFO logic amber, merge purple, pads grey, fill and decap grey.*

## Status

The design is **not signed off**. The whole chip runs from RTL to a GDS with pads, bond pads, seal ring and fill by
`make`, and `signoff run` has been made in full on it in every mode at the slow, typical and fast corners. The
layout is that of the release run rel-14 (5526b25): rel-8's layout (a799422) with ten antenna diodes added by a
scripted ECO stage on the routed database. Its clock tree stage moves every clock gate beside its registers, its
repair after routing runs in three sessions (func-mode repair, shift-mode hold repair, and a full re-route with a
slew and capacitance repair on the global routes), and the antenna ECO then puts a diode beside every gate that
the router's antenna check reads at 95% or more of a limit, and routes those nets alone again. The kit's antenna
deck, read with diodes counted only on the layers that join them, had marked one such gate of rel-8's layout at
202.9 against 200, where the router read 199.0. A clean `make gds` of the committed files rebuilt rel-8's layout
exactly (repro-1, and repro-2 from 47be265), and rel-13's, with one named diode (repro-3 from 8dd854a): every stage
database the same byte for byte, and no difference in the GDS by `strmcmp`; rel-14's ECO stage, run twice on the
same database, wrote the same database byte for byte (ant-2). A clean `make signoff` of d01dc96, which holds
rel-14's design and flow, rebuilt rel-14's layout in the same way and gave rel-14's sign-off report, own-check
figures and, with `make views`, its hand-off views (repro-5). The latest full run of the command, rel-14, was made
in a fresh clone of 5526b25 on rel-13's stage databases, with the ECO, fill and GDS stages run again, and gave
SIGNOFF OPEN: every target that the command measures is met, in every mode at every corner, and DRC, LVS and
antennas pass. The one item that is not passed is the routing check's `top_layer` item, which stays on a row of its
own in `signoff/pending` as a fault of the command. The RTL is frozen at ca7d0b8: an RTL change after that needs a reason
from a report, a review or a failing test, and the one made since (an assertion, with no change to the netlist) is
listed in `doc/plan.rst`, section RTL freeze. A directed bench case added since, `sync_drops`, fails on the frozen
RTL: both receivers count a NULL that the INIT answer cuts short while the link is in SYNC. It stands open in
`signoff/pending` beside the tool row, and its two-line RTL fix waits for a full rebuild and sign-off.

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
- On rel-14, as on rel-13: setup (+0.277 ns) and hold (+0.022 ns) in func, shift and bist at the slow, typical
  and fast corners, every port budget and port skew in every mode, slew, capacitance and fanout on every pin, clock slew,
  equivalence, gate-level simulation of every run, structure, size, placement, macros, the power grid, static IR
  drop at the BIST peak, DRC, LVS, antennas, mutants, parasitics, corners, SDC checks, exceptions and crossings.
- On rel-8, and again on repro-1's clean build, every one of the project's own checks: scan shift through all 16
  chains, the four-state reset check, the full BIST and both latencies on the final netlist, die size, decap,
  spares, signal layers, TopMetal2 spacing, and IR drop of both workloads. On rel-8's build from c222f1d, all of
  them again with the antenna check of the output pads' inputs, which the command leaves out (pads-1). On
  rel-12's clean build, every own check from 03835fd (own-checks-12), after a fix that gives the antenna check's
  deck absolute paths, without which it had failed there for want of its report. On rel-13 and rel-14, every
  own check (own-checks-13, own-checks-14, and repro-5's clean `make signoff`), with the same figures, and the
  antenna deck marks nothing anywhere on the die: the command's antenna check cannot judge the 21 output pads' inputs, whose LEF has no gate area, and
  `scripts/check_pad_antenna.py` stands in for them on the GDS.
- `make views` writes the hand-off views (`doc/integration.rst`): GDS, LEF, netlist, SDC per mode, SPEF and Liberty
  per corner, the pinout with every pad's bond pad opening, and the IR drop maps of both workloads on both rails,
  drawn from the own IR check's node voltages. Run on the rel-8 database and on rel-13's, with the pinout and
  maps on rel-13's (views-14, 86678f2; views-15, 64ac563, with the bond pads), and in full on rel-14's (views-16).
  The BIST maps are in `runs/ir_bist_vdd.png` and `runs/ir_bist_vss.png`.

Open, with the cause of each (details in `runs/release.rst`):

- The routing check's `top_layer` item counts the chip's 51 ports on the bond pads (signoff 1.6d counts ports by
  design, tried again on rel-7 to rel-14 and routing-12 to routing-16); it is listed as a fault of the
  command, with `scripts/check_signal_layers.tcl` standing in. Until it is resolved the best verdict that a full run
  can give is SIGNOFF OPEN, not SIGNOFF PASS.
- Both receivers count a NULL that the far end cuts short with its INIT answer while the chip's side of the link
  is in SYNC, so `US_DROPS` or `DS_DROPS` reads 1 after a link start where the interface (Link start) wants 0. The
  directed case `sync_drops` (2d9a9d4) shows it on both links and stands open in `signoff/pending` (key `bench_sync_drops`); it runs in
  `make bench` and in the seed sweep of `make ci`, which fail once it passes with the row still there. The cause
  is that the receivers count cut-short and failed packets whatever the link state. The fix gates that count with
  the link state in `us_rx` and `ds_rx`, a change of the frozen RTL that needs a full rebuild and sign-off, so it
  has not been made; the released layout counts these drops. A trial rebuild with the fix in a scratch clone
  (fix-1) passed the bench but stopped at the antenna ECO with one violation left, and read -0.789 ns of setup in
  the flow before it, so the fix needs back-end work too.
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
  release (no marker on rel-14).
- Margins are thin where the command judges them closest: port skew in shift is 1.152 ns against 1.2 (the own
  measure on the repaired database reads about 0.06 ns more), and hold in shift at the fast corner is +0.022 ns on a
  scan path into the SPI shifter. A change to the clock tree or the repair can tip either one.
- Review draws of the command's mutants at seeds 2 to 4 (mutants-8) leave seven survivors that no test
  catches, each reasoned unobservable but not proven: the static `bist_mode` and `test_mode` terms (seed 2), the
  reset of two synchronizer stages and of the downstream receiver's `active_q`, a drop pulse register without its
  reset that still clocks through the chip reset, and the BIST read clock of one queue macro inverted (seeds 3
  and 4; `runs/verification.rst`, mutants-6). The seed-1 draw, which binds, passes. Two later draws, at seeds 5
  and 6 (mutants-9), catch only 24 and 25 of 30 over all modules, below the command's 85%, and 17 and 18 of 20 in
  control logic. Of their fifteen survivors, four are reasoned, one is out of the bench's time, two are caught on
  copies of the RTL by cases added in 3b8c7f2, and two have copies that the existing runs catch, so the command's
  mutants differ from them; the other six, three of them in the window's same-bank and ordering logic, are not
  analysed yet. Those two draws stand in `signoff/pending` under the project's own key `mutant_review_draws`.
- The flow's own timing after the repair reads setup misses of up to 0.49 ns on scan-enable pins, since it times
  `scan_en` as a clk_core input in func; sign-off holds `scan_en` low in func and bist and finds no miss in shift.

`runs/signoff.csv` holds the figures that rel-8 wrote with `--record`, so the command's `record` check compares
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
d01dc96, which rebuilt rel-14 in full.

| Target | Limit | Result | Status | Commit, run |
|---|---|---|---|---|
| Read interval, sustained 32-byte reads | at most 48 cycles | 48 cycles | met on RTL | 5526b25, rel-14 |
| Pass-through latency, pin to pin | at most 4 cycles | 3.5 cycles on RTL and on the final netlist | met | 5526b25, rel-14 and own-checks-14 |
| Local read latency, last request beat to first response beat | at most 9 cycles | 5.5 cycles on RTL and on the final netlist | met | 5526b25, rel-14 and own-checks-14 |
| Testbench runs on RTL | all pass | 12 of 12 (17 of 17 items), and the BIST fault bench's 2 of 2; the same with the bench of 0900095, and at seeds 2 to 17, and with the bench of 3b8c7f2 in CI; the directed case `sync_drops`, outside the twelve runs, fails (open) | open (`sync_drops`) | 5526b25, rel-14; 0900095, func-5 and seeds-5; 3b8c7f2, func-6 and ci-36; 2d9a9d4, sync-drops |
| Testbench runs on the synthesized and final netlists | all pass | 24 of 24 items (gatesim), also with the benches of 0900095 and 3b8c7f2 on rel-14's netlists | met | 5526b25, rel-14; 0900095, func-5; 3b8c7f2, func-6 |
| Line and branch coverage | 90% | 99.8% of lines and 99.4% of branches by the chip testbench alone with the bench of 0900095 (99.3% and 98.2% at rel-14) | met | 0900095, func-5; 5526b25, rel-14 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 (26 of 30 / 19 of 20 by the chip testbench alone); the control survivor proven equal to the design by an own proof; review draws at seeds 2, 3 and 4: 28 of 30 / 19 of 20, 29 of 30 / 20 of 20 and 27 of 30 / 18 of 20, with survivor 98 of seed 4 proven equal; at seeds 5 and 6: 24 and 25 of 30 / 17 and 18 of 20, most survivors not analysed | met at seed 1 | 5526b25, rel-14; 0900095, func-5 and mutants-8; c8f8c16, mutants-9; b1479f6, proof-1; e748cdf, proof-2 |
| Protocol models | no error | link 27.3 million states, vault 3.2 million, no error | met | 23892b9, models-2 |
| Placed cells | about 30,000 | 30,678 at detailed placement (the placer's count; placement equal in content to rel-5's), 37,662 logic cells after the tree, repair and spares | met | a799422, rel-8; 5526b25, rel-14 |
| Starting utilization | 53% | 53.30% (core 2056.32 um, die 2782.08 um) | met | 5526b25, own-checks-14 |
| Setup, all modes, slow corner, extracted | no miss | +0.277 ns (shift-mode SPI output +0.315 ns) | met | 5526b25, rel-14 |
| Hold, all modes, slow and fast corners | no miss | +0.022 ns (shift, fast corner) | met | 5526b25, rel-14 |
| Port skew at the port registers | 0.5 ns (1.2 ns in shift) | met in every mode; 1.152 ns in shift at the slow corner | met | 5526b25, rel-14 |
| Slew and capacitance | Liberty limits | met on every pin | met | 5526b25, rel-14 |
| Clock slew | 150 ps | met | met | 5526b25, rel-14 |
| Crossings | every crossing listed and of its scheme | 14 of 14 items | met | 5526b25, rel-14 |
| Global-route overflow and router violations | 0 | 0 and 0, also after the repair's full re-route and the antenna ECO; the sign-off routing check finds no rule marker | met | a799422, rel-8; 5526b25, rel-14 |
| Antenna | clean | no net over the rule in the command's check; no marker anywhere on the die in the kit's deck with diodes counted only on the layers that join them, which covers the 21 output pads' inputs that the command leaves out (own check) | met | 5526b25, rel-14 and own-checks-14 |
| Static IR drop at the peak (BIST), fed at the pads | 1.6% | passes in sign-off; own check 0.494% VDD and 0.613% VSS (BIST, the peak), 0.213% and 0.242% (sustained workload); maps in the views | met | 5526b25, rel-14, own-checks-14 and views-16 |
| Decap | 5% in every 100 um bin with logic | 7.15% overall, lowest bin 5.65% | met | 5526b25, own-checks-14 |
| Spares | about 1.5%, a group within 250 um of any logic | 1.79% (675 cells in 45 groups), farthest logic cell 238 um | met | 5526b25, own-checks-14 |
| Scan | 16 chains, falling-edge flops first, shift on the final netlist | 16 chains of 325 or 326 flops, each starting on a falling-edge flop; every pattern out after its chain's length | met | 5526b25, own-checks-14 |
| BIST on the final netlist | done and pass | pass after 71,692 cycles | met | 5526b25, own-checks-14 |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation | met | 5526b25, own-checks-14 |
| Signals on Metal1 to Metal5 | no wire above Metal5 | none (own check); the command's item counts the bond-pad ports | met by own check; tool row | 5526b25, own-checks-14 |
| GDS with bond pads, seal ring and fill | density rules met | density deck clean | met | 5526b25, rel-14 |
| DRC | clean, no waiver | clean on every deck | met | 5526b25, rel-14 |
| LVS | clean | 26 of 26 items pass (macros and pad cells as black boxes) | met | 5526b25, rel-14 |
| Hand-off | GDS, netlist, pinout, IR maps and run records | all written by `make views` (with LEF, SDC, SPEF and Liberty); the pinout gives each pad's port, pad pin and bond pad opening; records in `runs/` | met | 64ac563, views-15; 5526b25, views-16 |
| `signoff run` in full | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (lock is not applicable in a clone), routing open on its tool row alone | open | 5526b25, rel-14; d01dc96, repro-5 (clean `make signoff`) |
| Clean rebuild by `make` | same layout | every stage database equal to the release's byte for byte; GDS equal by `strmcmp`; rel-14's ECO stage repeats byte for byte; a clean `make signoff` gives rel-14's report, own-check figures and views | met | 1309a35, repro-1; 47be265, repro-2 (rel-8's layout); 8dd854a, repro-3 (rel-13's); 5526b25, ant-2 (rel-14's ECO stage, run twice); d01dc96, repro-5 (rel-14's, in full) |
| CI (`.ci/run`) on a clean clone, empty HOME | about 20 minutes | 18 min 57 s with the machine free, with both mutant proofs and the open `sync_drops` case; 16 min 44 s with the machine free, with the seed sweep, the mutant proof and the new bench cases; 16 min 16 s and 16 min 44 s beside a clean `make gds`, with both mutant proofs and the open `sync_drops` case; beside a clean `make signoff`, 16 min 11 s and 16 min 26 s with all of these, 12 min 14 s with the seed sweep and the mutant proof, and 14 min 33 s with the seed sweep; before the sweep, 6 min 5 s to 10 min 4 s with the machine free, 8 min 30 s beside a sign-off run, 9 min 31 s beside a clean rebuild, 6 min 17 s on nine cores beside a clean rebuild, 29 min 53 s held to one core | met | e5cd0c6, ci-37; 3b8c7f2, ci-36; 4bcb50d, ci-35; d9c6466, ci-34; 2d85415, ci-33; 65a3ebd, ci-32; 0438272, ci-31; d907ba2, ci-30; 3cf4ca5, ci-24; c166628, ci-25; 3e0ac86, ci-26; 454c4d2, ci-27; 8050902, ci-28; d55e3ab, ci-29; 0995a26, ci-18; 9455d89, ci-23; da37617, ci-11 |

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The CI entry: installs what it uses and runs the test command, `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the seed sweep with the open bench cases of `signoff/pending`, the mutant proofs, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | Every testbench run on the RTL (`tests/run_bench.sh`, Verilator), with the directed case `sync_drops`; a case that stands open in `signoff/pending` is printed as open and must still fail |
| `make seeds` | The twelve chip testbench runs at seeds 2 to 17 (`tests/run_seeds.sh`); the command's runs take seed 1 |
| `make proofs` | The SBY proofs that the surviving sent-count mutant of `link_tx` and issue-slot mutant of `vault_window` are equal to the design (`tests/run_proofs.sh`) |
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
