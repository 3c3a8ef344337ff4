Runs
====

Each row is one run that decided something. WNS and TNS are setup slack in func at slow_1p08V_125C with 5% OCV and
0.3 ns uncertainty; hold is the worst hold slack at that stage. Before the clock tree, clocks are ideal, so the
forwarded-clock output ports miss by the output pads' delay, which the tree will add to the clock side; the table
gives the worst internal (register to register) slack beside the port figure. Overflow is the global router's total
overflow, area the placed standard-cell area.

=============== ========= ================== ================ ========= ======= ======== ======== ====== =========
Run             Commit    Stage reached      WNS internal/    TNS (ns)  Hold    Overflow DRC      Cells  Area
                                             ports (ns)                 (ns)                             (um2)
=============== ========= ================== ================ ========= ======= ======== ======== ====== =========
bench-rtl       ac9dc43   RTL bench          --               --        --      --       --       --     --
mutants-1       ac9dc43   mutants            --               --        --      --       --       --     --
mutants-2       ca19da8   mutants            --               --        --      --       --       --     --
models          b3c77c2   Murphi models      --               --        --      --       --       --     --
place-d16       9b80d67*  detailed placement +0.041 / -1.759  -18.4     --      0 to 1   not run  39,183 701,000
place-d8        088673e   detailed placement +0.103 / -2.738  -21.9     -0.67   39       not run  30,110 558,617
ci-1            02ce4a3   placement (CI)     --               --        --      --       not run  --     --
route-d8        550c7b3*  global route       +0.061 (CTS)     0         +0.061  stopped  not run  34,820 --
be-d16          550c7b3*  GDS                +1.574           0         -0.531  0        0 router 44,595 786,138
ci-2            47a3e1a   placement (CI)     --               --        --      --       not run  --     --
signoff-d16     550c7b3*  sign-off groups    -3.541           --        -0.365  --       not done --     --
models-2        23892b9   Murphi models      --               --        --      --       --       --     --
signoff-func1   8a65027   bench, mutants     --               --        --      --       --       --     --
place-rel2      8a65027   detailed placement -0.042 / -2.633  -21.0     --      3        not run  30,285 560,172
signoff-tbmut   aa9354a   bench, mutants     --               --        --      --       --       --     --
route-a         be36f5c*  GDS                -1.491 (own RC)  --        +0.019  0        0 router 41,633 644,598
signoff-be      be36f5c*  sign-off groups    -1.921           --        -1.496  --       density  --     --
ir-grid         55cd163   IR drop (grid)     --               --        --      3        not run  --     --
fill-a          be36f5c*  metal fill (GDS)   --               --        --      --       0 dens.  --     --
rel-1           e9c3fcb   full sign-off      -2.438           -21.9     -0.090  0        not done 36,830 658,538
crossings-1     af14e75   crossings          --               --        --      --       --       --     --
ci-3            af14e75   placement (CI)     --               --        --      --       not run  --     --
ci-4            73498ae   placement (CI)     --               --        --      --       not run  --     --
ci-5            588e498   placement (CI)     --               --        --      --       not run  --     --
rel-1f          533f542   full sign-off      -2.438           -21.9     -0.090  0        747      36,830 658,538
eco-a           533f542*  repair and route   -2.130 (own RC)  -15.5     -0.066  --       0 router --     --
eco-b           e2adc08*  repair (stopped)   --               --        --      --       not run  --     --
eco-c           1b28650*  repair (stopped)   --               --        --      --       not run  --     --
ci-6            801124b   placement (CI)     --               --        --      --       not run  --     --
rel-2           d5d3a2f   detailed route     -1.643 (own RC)  -4.06     -0.054  0        0 router --     --
eco-d           0fa682c*  repair and route   -0.907 (own RC)  -2.46     -0.029  0        0 router --     --
rel-3           43414a7   full sign-off      -1.443           -8.33     -0.010  0        32,966   37,289 665,976
ci-7            bacd25b   placement (CI)     --               --        --      --       not run  --     --
rel-4           0748f77   routing check      -0.907 (own RC)  -2.46     -0.029  0        not run  37,289 665,976
ci-8            afe2500   placement (CI)     --               --        --      --       not run  --     --
rel-4s          41c7108   full sign-off      -1.443           -8.33     -0.010  0        0        37,289 665,976
ci-9            60579ce   placement (CI)     --               --        --      --       not run  --     --
rel-5           60579ce   full sign-off      +0.101           0         +0.025  0        0        37,635 669,127
gate-1          18b9fe5   repair and route   see record       --        --      0        0 router --     --
ci-10           122d391   placement (CI)     --               --        --      --       not run  --     --
ci-11           da37617   placement (CI)     --               --        --      --       not run  --     --
eco-e           ef0854e   repair (stopped)   --               --        --      --       not run  --     --
eco-f           ea57046   repair (stopped)   --               --        --      --       not run  --     --
gate-2          da37617   full sign-off      +0.294           0         -0.018  0        0        37,619 670,854
rel-6           8946c5e   full sign-off      +0.130           0         +0.062  0        0        37,906 675,303
ci-12           abdd285   placement (CI)     --               --        --      --       not run  --     --
eco-g           64b6511   repair (stopped)   --               --        --      --       not run  --     --
rel-7           a6dc37b   full sign-off      -0.004           -0.004    +0.008  0        0        37,661 671,593
rel-7b          5d757dd   re-route (stopped) --               --        --      --       not run  --     --
rel-8           a799422   full sign-off      +0.277           0         +0.022  0        0        37,662 671,616
ci-13           a799422   placement (CI)     --               --        --      --       not run  --     --
rel-8s          c285563   sign-off (rerun)   +0.277           0         +0.022  0        0        37,662 671,616
ci-14           5e58309   placement (CI)     --               --        --      --       not run  --     --
mutants-3       66266d4   bench, mutants     --               --        --      --       --       --     --
repro-1         1309a35   GDS (clean build)  --               --        --      --       not run  37,662 671,616
rel-9           92f3896   sign-off (rerun)   +0.277           0         +0.022  0        0        37,662 671,616
ci-15           92f3896   placement (CI)     --               --        --      --       not run  --     --
ci-16           5880045   placement (CI)     --               --        --      --       not run  --     --
r26-case        45963f7   bench, hand mutant --               --        --      --       --       --     --
routing-10      1e3a098   routing check only --               --        --      --       0        --     --
rel-10          45963f7   sign-off (rerun)   +0.277           0         +0.022  0        0        37,662 671,616
ci-17           45963f7   placement (CI)     --               --        --      --       not run  --     --
pads-1          c222f1d   own check (GDS)    --               --        --      --       --       --     --
own-checks-10   c222f1d   own checks (GDS)   --               --        --      --       --       37,662 671,616
seeds-1         45963f7   bench, seed sweep  --               --        --      --       --       --     --
func-2          5ece198   bench, netlists    --               --        --      --       --       --     --
ci-18           0995a26   placement (CI)     --               --        --      --       not run  --     --
rel-11          5ece198   sign-off (rerun)   +0.277           0         +0.022  0        0        37,662 671,616
ci-19           6ac4133   placement (CI)     --               --        --      --       not run  --     --
routing-12      47be265   routing check only --               --        --      --       0        --     --
seeds-2         47be265   bench, seed sweep  --               --        --      --       --       --     --
repro-2         47be265   GDS (clean build)  --               --        --      --       not run  37,662 671,616
rel-12          47be265   full sign-off      +0.277           0         +0.022  0        0        37,662 671,616
own-checks-12   03835fd   own checks (GDS)   --               --        --      --       --       37,662 671,616
ci-20           0c09525   placement (CI)     --               --        --      --       not run  --     --
ci-21           ab1c3d2   placement (CI)     --               --        --      --       not run  --     --
ci-22           20ac42d   placement (CI)     --               --        --      --       not run  --     --
routing-13      d9db615   routing check only --               --        --      --       0        --     --
ant-1           8dd854a*  antenna ECO        --               --        --      --       0 router --     --
rel-13          8dd854a   full sign-off      +0.277           0         +0.022  0        0        37,662 671,616
own-checks-13   8dd854a   own checks (GDS)   --               --        --      --       --       37,662 671,616
repro-3         8dd854a   GDS (clean build)  --               --        --      --       not run  37,662 671,616
ci-23           9455d89   placement (CI)     --               --        --      --       not run  --     --
ci-24           3cf4ca5   placement (CI)     --               --        --      --       not run  --     --
ci-25           c166628   placement (CI)     --               --        --      --       not run  --     --
routing-14      8dd854a   routing check only --               --        --      --       0        --     --
views-14        86678f2   hand-off views     --               --        --      --       --       --     --
ci-26           3e0ac86   placement (CI)     --               --        --      --       not run  --     --
views-15        64ac563   hand-off views     --               --        --      --       --       --     --
ci-27           454c4d2   placement (CI)     --               --        --      --       not run  --     --
rel-14          5526b25   full sign-off      +0.277           0         +0.022  0        0        37,662 671,616
ant-2           5526b25   antenna ECO        --               --        --      --       0 router --     --
own-checks-14   5526b25   own checks (GDS)   --               --        --      --       --       37,662 671,616
views-16        5526b25   hand-off views     --               --        --      --       --       --     --
ci-28           8050902   placement (CI)     --               --        --      --       not run  --     --
repro-4         5526b25   stopped (repair)   --               --        --      --       not run  --     --
ci-29           d55e3ab   placement (CI)     --               --        --      --       not run  --     --
routing-15      5526b25   routing check only --               --        --      --       0        --     --
seeds-3         4c223f2   bench, seed sweep  --               --        --      --       --       --     --
ci-30           d907ba2   placement (CI)     --               --        --      --       not run  --     --
proof-1         b1479f6   mutant proof       --               --        --      --       --       --     --
ci-31           0438272   placement (CI)     --               --        --      --       not run  --     --
mutants-4       a3a644f   mutants, seeds 2,3 --               --        --      --       --       --     --
func-3          a3a644f   bench, netlists    --               --        --      --       --       --     --
ci-32           65a3ebd   placement (CI)     --               --        --      --       not run  --     --
mutants-5       7aa03b1   mutants, seed 3    --               --        --      --       --       --     --
func-4          7aa03b1   bench, netlists    --               --        --      --       --       --     --
seeds-4         7aa03b1   bench, seed sweep  --               --        --      --       --       --     --
ci-33           2d85415   placement (CI)     --               --        --      --       not run  --     --
repro-5         d01dc96   full sign-off      +0.277           0         +0.022  0        0        37,662 671,616
ci-34           d9c6466   placement (CI)     --               --        --      --       not run  --     --
routing-16      c9cc143   routing check only --               --        --      --       0        --     --
mutants-6       c9cc143   mutants, seed 4    --               --        --      --       --       --     --
proof-2         e748cdf   mutant proof       --               --        --      --       --       --     --
mutants-7       47e6ccd   mutants, seeds 2,3 --               --        --      --       --       --     --
mutants-8       0900095   mutants, seeds 2-4 --               --        --      --       --       --     --
seeds-5         0900095   bench, seed sweep  --               --        --      --       --       --     --
func-5          0900095   bench, netlists    --               --        --      --       --       --     --
sync-drops      2d9a9d4   bench, one case    --               --        --      --       --       --     --
ci-35           4bcb50d   placement (CI)     --               --        --      --       not run  --     --
mutants-9       c8f8c16   mutants, seeds 5,6 --               --        --      --       --       --     --
func-6          3b8c7f2   bench, netlists    --               --        --      --       --       --     --
ci-36           3b8c7f2   placement (CI)     --               --        --      --       not run  --     --
fix-1           b9915c6+  stopped (antenna)  -0.789 (flow)    -36.154   +0.065  --       not run  --     --
ci-37           e5cd0c6   placement (CI)     --               --        --      --       not run  --     --
fix-2           7ed4eda   full sign-off      +0.263           0         +0.080  0        0        37,908 671,700
sync-drops-2    79cd168   bench, one case    --               --        --      --       --       --     --
mutants-10      7ed4eda   mutants, seeds 5,6 --               --        --      --       --       --     --
mutants-11      50d0ef9   mutants, seeds 5,6 --               --        --      --       --       --     --
mutants-12      c7cbba6   mutants, seed 5    --               --        --      --       --       --     --
func-7          2a89925   bench, netlists    --               --        --      --       --       --     --
ci-38           2a89925   bench (CI, failed) --               --        --      --       not run  --     --
bench-e9b       e9b8404   bench, three runs  --               --        --      --       --       --     --
mutants-13      e9b8404   mutants, seeds 5,6 --               --        --      --       --       --     --
func-8          e9b8404   bench, netlists    --               --        --      --       --       --     --
ci-39           e9b8404   placement (CI)     --               --        --      --       not run  --     --
rel-15          8437014   full sign-off      +0.280           0         +0.063  0        0        37,908 671,722
own-checks-15   8437014   own checks         --               --        --      --       --       --     --
views-17        8437014   hand-off views     --               --        --      --       --       --     --
ci-40           9f1efaa   placement (CI)     --               --        --      --       not run  --     --
routing-17      8437014   routing check only --               --        --      --       0        --     --
ir-spot-1       8437014   IR spot reading    --               --        --      --       --       --     --
mutants-14      d0242f5   mutants, 4 seeds   --               --        --      --       --       --     --
bench-s15       9e3ad81   bench, seeds       --               --        --      --       --       --     --
proof-3         91d9b01   mutant proofs      --               --        --      --       --       --     --
ci-41           91d9b01   placement (CI)     --               --        --      --       not run  --     --
repro-6         d0242f5   full sign-off      +0.280           0         +0.063  0        0        37,908 671,722
func-9          9e3ad81   bench, netlists    --               --        --      --       --       --     --
mutants-15      acc6c4b   mutants, 4 seeds   --               --        --      --       --       --     --
func-10         acc6c4b   bench, netlists    --               --        --      --       --       --     --
ci-42           acc6c4b   placement (CI)     --               --        --      --       not run  --     --
ci-43           dd9c9d4   placement (CI)     --               --        --      --       not run  --     --
ci-44           777b816   placement (CI)     --               --        --      --       not run  --     --
bench-26        f85cc59   bench, six cases   --               --        --      --       --       --     --
bench-26b       8351e11   bench, mutants     --               --        --      --       --       --     --
func-26         8351e11   bench, mutants     --               --        --      --       --       --     --
mutants-16      8351e11   mutants, seed 9    --               --        --      --       --       --     --
gds-26a         5794261   route (stopped)    --               --        --      --       not run  --     --
gds-26b         f85cc59   route (stopped)    --               --        --      --       not run  --     --
route-16a       48230e8   route (GRT-0183)   -3.811 (GR)      --        +0.068  --       not run  --     --
route-16b       48230e8*  route repair, 5    --               --        --      --       not run  --     --
gds-26d         8351e11   ECO (RSZ-3009)     --               --        --      0        0 router --     --
eco-29          701525f*  ECO probe          --               --        --      --       --       --     --
bench-29        b6b79ab   bank reset bench   --               --        --      --       --       --     --
func-29a        be6a46f   bench              --               --        --      --       --       --     --
mutants-17      b6b79ab   mutants, seed 9    --               --        --      --       --       --     --
ci-45           b6b79ab   placement (CI)     --               --        --      --       not run  --     --
gds-29a         701525f*  antenna ECO (stop) -1.080 (flow)    -17.881   -0.029  0        0 router --     --
gds-29b         a2d5ebf*  antenna ECO (stop) -1.058 (flow)    -19.148   -0.030  0        0 router --     --
ant-3           a2d5ebf   antenna ECO probe  --               --        --      --       0 router --     --
gds-29c         a2d5ebf   GDS                --               --        --      0        0 router 38,777 688,316
signoff-29c     a2d5ebf   full sign-off      -0.443           --        -0.007  0        0        40,332 696,780
own-checks-16a  a2d5ebf   own checks         --               --        --      --       --       --     --
cross-16        c721055   crossings only     --               --        --      --       --       --     --
gds-29e         bdda10a*  GDS (not kept)     -0.490 (flow)    --        +0.069  0        0 router --     --
tim-1           bdda10a*  timing ECO probe   --               --        --      --       --       --     --
gds-29d         bdda10a*  ECO route (stop)   --               --        --      --       not run  --     --
gds-29f         bdda10a   GDS                -0.281 (flow)    -1.998    +0.059  0        0 router 38,675 687,473
signoff-29f     bdda10a   sign-off (stopped) -0.090           -0.175    --      --       not run  --     --
gds-29g         bdda10a*  antenna ECO (stop) -1.010 (flow)    -10.141   +0.037  0        0 router --     --
gds-29h         bdda10a*  antenna ECO (stop) -0.462 (flow)    -6.634    +0.043  0        0 router --     --
ci-46           bdda10a   placement (CI)     --               --        --      --       not run  --     --
rel-16          bdda10a   full sign-off      -0.090           -0.175    +0.075  0        0        40,258 696,089
own-checks-16   bdda10a   own checks         --               --        --      --       --       --     --
views-18        bdda10a   hand-off views     --               --        --      --       --       --     --
slack-pend      258df22   slack check only   -0.090           -0.175    +0.075  --       --       --     --
ci-47           4bd0726   placement (CI)     --               --        --      --       not run  --     --
gds-30a         bdda10a*  GDS                -0.329 (flow)    -2.884    +0.081  0        0 router 38,675 687,473
gds-30b         bdda10a*  GDS                -1.161 (flow)    -13.519   +0.064  0        0 router --     --
slack-30a       bdda10a*  slack check only   -0.140           -0.257    +0.096  --       --       --     --
tim-2           bdda10a*  sizing ECO probe   --               --        --      --       --       --     --
ci-48           3938340   placement (CI)     --               --        --      --       not run  --     --
=============== ========= ================== ================ ========= ======= ======== ======== ====== =========

\* gds-29a ran the RTL of be6a46f with the flow of 701525f, gds-29b a2d5ebf's ECO route stage before its antenna ECO change, and gds-29d, gds-29e and tim-1 bdda10a's flow before it was committed, and gds-29g, gds-29h, gds-30a and gds-30b bdda10a's flow with the uncommitted changes to
``flow/eco.tcl`` (and for gds-30a and gds-30b ``flow/eco_route.tcl``) that ``release.rst`` gives, each in a worktree of its own, slack-30a the command's slack check on gds-30a's build and tim-2 sizing probes on gds-30a's routed database in a scratch folder; route-16b repeated route-16a's repair in scratch folders, and eco-29 ran 701525f's ECO stages on gds-26d's routed database. The (flow) figures of the gds runs are the flow's own extraction after the ECO route stage, which times ``scan_en`` as a clk_core input in func. fix-1 ran on b9915c6 with the two-line RTL fix of the open ``sync_drops`` case, in a scratch clone; the fix is not committed. fix-2 failed sign-off on one item outside func, the shift-mode SPI output at -0.468 ns. eco-a to eco-c ran the repair after routing of the commit named on rel-1's routed database, eco-d on rel-2's. route-a and
signoff-be ran the back-end scripts of be36f5c on the placement and power grid of 23892b9. place-d16 ran on the RTL of a92c882 with the flow as committed in 9b80d67, before ``WINDOW_DEPTH`` went to 8,
the clock waveform went to a 2.5 ns high phase and the core size was rounded to the nearest step. route-d8 and
be-d16 ran the back-end scripts by hand; ``backend-trial.rst`` says which changes came during the run. ant-1 ran
``flow/eco_antenna.tcl`` in a scratch folder before 8dd854a gave it the closing check that stops on any violation
left, and the atomic write of its database; the ECO itself is the same.

Records: ``trial-placement.rst`` (place-d16, place-d8, place-rel2); ``verification.rst`` (bench-rtl, mutants-1,
mutants-2, models, ci-1, ci-2, models-2, signoff-func1, signoff-tbmut, ci-3, ci-5, ci-6, ci-7, ci-8, ci-9, ci-10,
ci-11, ci-12, ci-13, ci-14, mutants-3, ci-15, ci-16, r26-case, ci-17, seeds-1, func-2, ci-18, ci-19, seeds-2, ci-20, ci-21, ci-22, ci-23, ci-24, ci-25, ci-26, ci-27, ci-28, ci-29, seeds-3, ci-30, proof-1, ci-31, mutants-4, func-3, ci-32, mutants-5, func-4, seeds-4, ci-33, ci-34, mutants-6, proof-2, mutants-7, mutants-8, seeds-5, func-5, sync-drops, ci-35, mutants-9, func-6, ci-36, ci-37, sync-drops-2, mutants-10, mutants-11, mutants-12, func-7, ci-38, bench-e9b, mutants-13, func-8, ci-39, ci-40, mutants-14, bench-s15, proof-3, ci-41, func-9, mutants-15, func-10, ci-42, ci-43, ci-44, bench-26, bench-26b, func-26, mutants-16, bench-29, func-29a, mutants-17, ci-45, ci-46, ci-47, ci-48); ``backend-trial.rst``
(be-d16, route-d8, signoff-d16, route-a, signoff-be, ir-grid, fill-a, eco-a, eco-b, eco-c, eco-d, gate-1, gate-2); ``release.rst``
(rel-1, crossings-1, ci-4, rel-1f, rel-2, rel-3, rel-4, rel-4s, rel-5, eco-e, eco-f, rel-6, eco-g, rel-7, rel-7b,
rel-8, rel-8s, repro-1, rel-9, routing-10, rel-10, pads-1, own-checks-10, rel-11, routing-12, rel-12, repro-2, own-checks-12, routing-13, ant-1, rel-13, own-checks-13, repro-3, routing-14, views-14, views-15, rel-14, ant-2, own-checks-14, views-16, repro-4, routing-15, repro-5, routing-16, fix-1, fix-2, rel-15, own-checks-15, views-17, repro-6, routing-17, ir-spot-1, gds-26a, gds-26b, route-16a, route-16b, gds-26d, eco-29, gds-29a, gds-29b, ant-3, gds-29c, signoff-29c, own-checks-16a, cross-16, gds-29d, gds-29e, tim-1, gds-29f, signoff-29f, gds-29g, gds-29h, rel-16, own-checks-16, views-18, slack-pend, gds-30a, gds-30b, slack-30a, tim-2). ``signoff.csv`` holds the figures that the command wrote for rel-15 with ``--record``, which its record check compares later runs against.
