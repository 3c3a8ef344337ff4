Verification runs
=================

bench-rtl
---------

``signoff run signoff/hornpipe.toml --only lock,design,bench`` on ac9dc43, with the ten runs of that commit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 41 s
    figures: bench_read_interval_cycles=48 bench_passthrough_latency_cycles=3.5 bench_read_latency_cycles=5.5

The first bench run found that both frame outputs rose with an INIT beat three cycles after reset with
``bist_mode`` high, because the transmitters see ``bist_mode`` only through its synchronizer. The core now holds the
frames and data low from the static pin until the synchronized copy reaches the transmit registers.

mutants-1 and mutants-2
-----------------------

``signoff run signoff/hornpipe.toml --only mutants,coverage -j 4``. On ac9dc43 coverage passed and the bench caught
20 of 30 mutants over all modules (26 needed) and 13 of 20 in control logic (14 needed). The bench then gained exact
design latencies, a reset check of the BIST result, a foreign write cut short by a NULL, read-back of held writes,
full windows under zero upstream credits and a bound on idle NULLs. On ca19da8 it caught 25 of 30 and 16 of 20.

The five survivors change no output under inputs the specification allows: the BIST_FAIL decode (the register reads
0 both ways while no macro is faulty), the load of a slot's word 3 (always rewritten with the right word before the
merge sends it), the reset of the published pointer's second synchronizer stage (cleared from the first stage while
reset is still asserted), the FIFO's BIST write clock inverted (same address and data on either edge in a zero-delay
model) and the clk_ds_rx scan multiplexer's select (seen only in test mode, where the link outputs carry scan). They
are listed in ``signoff/pending``.

models
------

``make model`` on b3c77c2. The vault model passes with the specification's rules (3,238,235 states, 136 s; liveness
with a 2-entry window, 208,731 states, 24 s). The link model fails on a stale INIT with ``seen`` set after a reset
(73,090 states with one reset). Three earlier findings changed the specification: ``returned`` starts at the free
buffer after a reset, a dropped packet's words are taken back instead of returned, and a write waits while the queue's
read port serves an earlier write. The details are in the plan's companion, *Protocol models*. The stale INIT case is
now the bench run ``stale_init``, which fails in 4 of 12 timings and is listed in ``signoff/pending``.

ci-1
----

``.ci/run`` in a fresh clone of 02ce4a3 with an empty HOME, 7 min 58 s. Synthesis gave 25,141 cells at
``WINDOW_DEPTH`` 8. The function checks ended SIGNOFF PARTIAL::

    PASS  design       14 of 14 items passed, 2 s
    OPEN  bench        15 of 16 items passed, 48 s
    OPEN  mutants      0 of 1 items passed, 92 s
    figures: bench_read_interval_cycles=48 bench_passthrough_latency_cycles=3.5 bench_read_latency_cycles=5.5

The bench's open item is ``stale_init``. Because that run fails with no mutant on, the mutant check cannot judge any
mutant, so the last mutant score stays the one of mutants-2. The placed database passed the floorplan and scan check
and ``signoff run --early`` (lock is not applicable in a clone without the lock folder beside it).

ci-2
----

``.ci/run`` in a fresh clone of 47a3e1a with an empty HOME: exit 0 in 6 min 56 s. The results equal ci-1's: design
passes, bench and mutants open on ``stale_init``, the floorplan and scan check and ``signoff run --early`` pass.

models-2
--------

``make model`` on 23892b9, with INIT split into requests and answers (*Hornpipe-AMB interface*, section Link
start). Both link checks pass; ``make -f model/model.mk model-previous`` repeats the old rule and still fails::

    model: link (spec) 27326949 states, 135467800 rules fired in 236s.
    model: link_liveness (spec) 7613715 states, 34571335 rules fired in 171s.
    model: link (previous) 232387 states, 739714 rules fired in 1s.
        Assertion failed: ... tail charges fewer words than were taken

The old rule's fault was that an end in SYNC with ``seen`` set repeated its INIT until it heard from the far end, so
an answer to a request from before the far end's reset could arrive at any time. Answers are now sent once per
request. A probe with the 128-cycle answer guard removed found no error in 35 million states before the five-minute
limit, so that run is not complete; the guard is kept as margin.

signoff-func1 and signoff-tbmut
-------------------------------

The bench was brought to the new rule, and its pin monitor found two faults in the chip's transmitter on the first
run: an answer sent in SYNC restarted the request timer (first request 474 cycles after reset instead of 240), and
the answer's own tail cleared the flag that makes the first NULL due, so credits came only with the 1024-cycle
keepalive. Both were fixed in 8a65027, and every run passed.

``signoff run signoff/hornpipe.toml --only lock,design,bench,coverage,mutants`` on 8a65027 (signoff-func1)::

    PASS  bench        16 of 16 items passed, 88 s
    OPEN  mutants      1 of 2 items passed, 367 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Coverage passed. Three control survivors and one of the five "all" survivors got new cases: a twelfth run,
``test_mode``, shows that the clk_ds_rx and clk_spi domains run on clk_core in test mode; the errors run sends a
response whose idle tail would pass as a NULL if the framing did not end; the credits run sends past the credit
limit into a full FIFO. The same command on aa9354a's bench (signoff-tbmut)::

    PASS  bench        (12 runs, 10.99 s of simulation)
    PASS  coverage     lines 99.314 % (1014 of 1021), branches 98.178 % (485 of 494)
    PASS  mutants      all 26 of 30 caught (at least 85 %: 86.667 %), control 19 of 20 (95 %)

The remaining survivors change no output under any input that the specification allows:

- BIST_FAIL read decode (bit 0 of its address constant inverted): the register reads 0 both ways, because no
  macro model ever fails March C- and the vaults must be idle while BIST runs.
- Word 3 load of a response slot stuck on: word 3 is written early with words 0 to 2, then by its own capture 3
  cycles after word 0, at least 24 beats before the merge sends it. A read shorter than 4 words never sends word 3.
- Reset of the published pointer's second synchronizer stage: the core reset stays asserted for two clk_core edges
  after every release while the first stage is held at 0.
- The FIFO macro's BIST write clock inverted: writes move half a cycle earlier with the same address, data and
  enables, and March C- never reads a word in the cycle it is written.
- The condition that marks the first NULL due, stuck inactive in the downstream transmitter: in the mutated logic
  it only changes the sent count at the end of a packet while the link is down, and the link goes down only with a
  reset of the transmitter itself.

ci-3
----

``.ci/run`` in a fresh clone of af14e75 with HOME unset: exit 0 in about 10 minutes. Lock is not applicable in a
clone without the lock folder beside it; design, bench (17 of 17 items), coverage and mutants pass, the flow ran
through detailed placement with the new power grid, the floorplan and scan check passed every item and
``signoff run --early`` passed its groups.

ci-5
----

``.ci/run`` in a fresh clone of 588e498 with HOME set to an empty folder: exit 0 in 8 min 13 s. Design, bench (17 of
17 items), coverage and mutants pass; the flow ran through detailed placement, the floorplan and scan check passed
every item and ``signoff run --early`` passed constrained, exceptions and sdc. Lock is not applicable in a clone
without the lock folder beside it.

ci-6
----

``.ci/run`` in a fresh clone of 801124b with HOME set to an empty folder, at low priority beside two back-end runs:
it ran to its end in 6 min 55 s with design, bench (17 of 17 items), coverage and mutants passing, the floorplan
and scan check passing every item (the chains now start on falling-edge flip-flops) and ``signoff run --early``
passing. The shell's exit status was not kept, so ci-6 stands only as a check of the changed steps.

ci-7
----

``.ci/run`` in a fresh clone of bacd25b with HOME set to an empty folder, at low priority beside a sign-off run:
exit 0 after 619 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through detailed
placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.

ci-8
----

``.ci/run`` in a fresh clone of afe2500 with HOME set to an empty folder: exit 0 after 477 s. Design, bench (17 of 17
items), coverage and mutants pass, the flow ran through detailed placement, the floorplan and scan check passed
every item and ``signoff run --early`` passed.

ci-9
----

``.ci/run`` in a fresh clone of 60579ce with HOME set to an empty folder: exit 0 after 557 s. The flow ran through
detailed placement with the wire capacitance fitted to sign-off's extraction, and ``signoff run --early`` passed
on its database.

ci-10
-----

``.ci/run`` in a fresh clone of 122d391, the commit that records rel-5 and gate-1, with HOME set to an empty
folder: exit 0 after 546 s. Its flow, constraints and RTL equal 60579ce's.


ci-11
-----

``.ci/run`` in a fresh clone of da37617, with HOME set to an empty folder and the whole run held to one core
(``taskset -c 14``) while two sign-off runs used the others: exit 0 after 1,793 s. The time reflects the single
core; ci-10 took 546 s with the machine free. The flow through placement, constraints and RTL of da37617 equal
rel-6's commit 8946c5e, which changes only the clock tree stage.

ci-12
-----

``.ci/run`` in a fresh clone of abdd285, the commit that records rel-6, with HOME set to an empty folder and the
machine free: exit 0 after 442 s.

ci-13
-----

``.ci/run`` in a fresh clone of a799422, the commit of rel-8, with HOME set to an empty folder and every variable
but the tool paths cleared, held to seven cores beside rel-8's sign-off run: exit 0 after 656 s.

ci-14
-----

``.ci/run`` in a fresh clone of 5e58309, the commit that records rel-8s, with HOME set to an empty folder and the
machine free: exit 0 after 441 s.

mutants-3
---------

``signoff run signoff/hornpipe.toml --only lock,design,bench,coverage,mutants -j 4`` on 66266d4, which adds a BIST
fault bench (``tb/bist_fault_tb.sv``, two runs) and a credit bound to the ``stale_init`` run::

    PASS  bench        17 of 17 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 434 s
    figures: ... rtl_simulation_s=11.086 lines_percent=99.412 branches_percent=98.381 mutants_percent=90
             control_mutants_percent=95

The earlier reasoning on the BIST_FAIL decode survivor was wrong. A faulty macro is the input that BIST exists for,
and no bench had ever made BIST fail. The fault bench binds a probe into each of the kit's two macro models, which
stand under the same names in the RTL and in the flat netlist that the mutants are drawn in. The probe forces one
read data bit of the selected macro stuck, and the bench checks after a one-background BIST that done is set, pass
is clear and BIST_FAIL holds exactly that macro's bit, for all ten macros in turn. A short between bits 4 and 5 of
vault 1 bank 1 must pass with one background (all zeros and all ones) and fail with two (0x5555... separates them).
The mutant is now caught: 27 of 30 over all modules and 19 of 20 in control logic. By the design's own bench alone,
which is what binds at a release, the figures stay 26 of 30 and 19 of 20. The fault bench is run by
``make bench`` too; it is not part of the netlist simulations, because the command runs only the design's own bench
there.

The new check in ``stale_init`` resets each bench end while the link has carried nothing since its start, so the
chip's returned count is the same before and after the restart and only the rule that the first tail after a link
start is due sends the credits. On the RTL they come 324 cycles (neighbour) and 321 cycles (host) after the reset,
within the 444-cycle bound of the link start. With that rule removed from ``link_tx`` by hand on a copy of the RTL,
they came after about 1,300 cycles and the check failed; the chain_end and resets runs of the earlier bench had
failed on the same copy too, so the check sharpens a case that was already caught. It does not catch survivor 91:
that mutant changes only when ``returned_sent_q`` is loaded while ``fresh_q`` is set, and while ``fresh_q`` is set
a NULL is due whatever ``returned_sent_q`` holds, and the next tail overwrites it. The other three survivors
(word 3 load of a response slot, reset of the published pointer's second synchronizer stage, the FIFO macro's
BIST write clock inverted) stand as described under signoff-tbmut.

ci-15
-----

``.ci/run`` in a fresh clone of 92f3896, the commit that records mutants-3, with HOME set to an empty folder, held
to eight cores beside rel-9's DRC: exit 0 after 590 s. Bench (17 of 17 items), coverage and mutants pass with the
BIST fault bench, the flow ran through detailed placement, the floorplan and scan check passed every item and
``signoff run --early`` passed.

ci-16
-----

``.ci/run`` in a fresh clone of 5880045, the commit that records repro-1 and rel-9, with HOME set to an empty folder
and the machine free: exit 0 after 476 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran
through detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.

r26-case
--------

45963f7 adds one case to the ``credits`` run for the review row R26. The chip's upstream buffer is filled to four
words short of full behind a held neighbour, a host NULL is turned into a foreign READ of 2 words, and the host then
sends a 4-word write on its last four credits. The case expects the write to be dropped and counted, the READ to
reach the neighbour and fail its CRC there, every credit to come back once traffic stops, and the write, sent again,
to read back. ``make bench`` passed all 14 runs on the RTL::

    [credits] host NULL misread as a foreign READ, buffer 4 words short of full
    host: NULL header turned into READ cube 0 len 1 v0 b0 addr 0 tag 0
    [credits] write overflowing behind a misread NULL: 1 drops counted, 1 injected, 0 NULLs cut short
    [credits] neighbour dropped 1 packets

On a copy of the RTL with the occupancy term taken out of ``us_rx``'s overflow test, so that the buffer's own fill
level never drops a packet, the ``credits`` run failed in this case alone, while the two earlier cases of a misread
NULL still passed::

    ERROR 114035.0 ns [credits] WRITE_RESP cube 2 len 0 v1 b0 addr 160 tag 95 answers a corrupted request
    ERROR 118695.0 ns [credits] write overflowing behind a misread NULL: drop counter reads 0 for 1 corrupted packets

The command's mutant figures on rel-10, which ran the new bench, are those of mutants-3: 26 of 30 and 19 of 20 by
the chip testbench alone, with the same four survivors, so the case catches no drawn mutant that was missed before.
R26 itself
is not fixed: one bit error on a NULL or INIT can still cost a good packet, which the host has to send again.

ci-17
-----

``.ci/run`` in a fresh clone of 45963f7 with HOME set to an empty folder, beside rel-10's sign-off run: exit 0 after
550 s. Design, bench (17 of 17 items), coverage and mutants (26 of 30 and 19 of 20 by the chip testbench alone)
pass, the flow ran through detailed placement, the floorplan and scan check passed every item and
``signoff run --early`` passed.

seeds-1
-------

Every bench run takes ``+seed=1`` in the command's runs. To look for expectations that hold only at that seed, the
bench of 45963f7 was built once and run with other seeds: all twelve runs with seeds 2 to 31 (360 runs), and
``resets``, ``crossings``, ``stale_init``, ``errors`` and ``credits`` with seeds 32 to 231 (1,000 runs). Six runs
of ``resets`` failed, at seeds 43, 56, 76, 82, 102 and 134, all in the step with every reset together::

    459460.0 ns host sends READ cube 3 len 2 v1 b1 addr 23 tag 180 charged 59 limit 70
    459845.0 ns host got ERROR_RESP cube 3 len 0 v1 b1 addr 23 tag 180 returned 77 charged 60
    ERROR 459855.0 ns scoreboard: got ERROR_RESP cube 3 len 0 v1 b1 addr 23 tag 180, expected READ_RESP ...

The step resets the downstream link over SPI and resets the chip some 300 ns after that write, while background
traffic runs. A foreign request that arrived in between found the downstream link down and got ERROR_RESP, which is
the outcome that *Hornpipe-AMB interface* gives while the link is not up. The bench still expected the neighbour's
response, because unlike the step with the downstream link reset alone it did not mark foreign traffic uncertain.
The chip was right and the bench was wrong, so 5ece198 marks foreign traffic uncertain from the link reset until
both links are up again. With that bench, ``resets`` passed with seeds 1 to 400, and the other eleven runs with
seeds 232 to 331 (1,100 runs). The command's runs still take seed 1 only.

func-2
------

``signoff run signoff/hornpipe.toml --only lock,design,bench,coverage,mutants,gatesim -j 6`` on 5ece198, with
rel-8's netlists::

    PASS  bench        17 of 17 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  gatesim      24 of 24 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 357 s

Coverage and mutants are those of rel-10: 99.3% of lines, 98.2% of branches, 26 of 30 and 19 of 20 by the chip
testbench alone.

ci-18
-----

``.ci/run`` in a fresh clone of 0995a26, which records seeds-1, with HOME set to an empty folder, beside rel-11's
sign-off run: exit 0 after 510 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through
detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.

ci-19
-----

``.ci/run`` in a fresh clone of 6ac4133, which records rel-11, with HOME set to an empty folder and the machine
free: exit 0 after 522 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through detailed
placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.

seeds-2
-------

The bench of 47be265, whose chip testbench is that of 5ece198, was built once and each of the twelve chip runs was
run with seeds 332 to 2331, 24,000 runs in all, twelve at a time, each with a 600 s time-out. A run counts as passed
only with exit code 0, ``BENCH PASS`` as its last line and no ``BENCH FAIL`` or ``%Error`` in its log. Every run
passed::

    workload 2000, latency 2000, ordering 2000, errors 2000, credits 2000, chain_end 2000,
    resets 2000, stale_init 2000, crossings 2000, registers 2000, bist 2000, test_mode 2000 passed

Two logs of ``resets`` at seeds 500 and 501 were compared to confirm that the seed changes the traffic and the
reset times; they differ from the first INIT on. The BIST fault bench takes no seed and was not run. The command's
runs still take seed 1 only.

ci-20
-----

``.ci/run`` in a fresh clone of 0c09525, which records routing-12 and seeds-2, with HOME set to an empty folder,
beside rel-12's back end: exit 0 after 554 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow
ran through detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.

ci-21
-----

``.ci/run`` in a fresh clone of ab1c3d2, which records rel-12, with HOME set to an empty folder and the machine
free: exit 0 after 573 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through detailed
placement, the floorplan and scan check passed every item and ``signoff run --early`` passed. ``make
own-checks-selftest`` on the same commit (3 min 47 s) saw every own check fail on its bad input, the pad antenna
check with its changed paths included.

ci-22
-----

``.ci/run`` in a fresh clone of 20ac42d, which records ci-21, with HOME set to an empty folder and the machine
free: exit 0 after 494 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through detailed
placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.


ci-23
-----

``.ci/run`` in a fresh clone of 9455d89, which records rel-13, with HOME set to an empty folder, held to nine cores
beside the clean rebuild repro-3: exit 0 after 377 s. Design, bench (17 of 17 items), coverage and mutants pass,
the flow ran through detailed placement, the floorplan and scan check passed every item and ``signoff run --early``
passed.

ci-24
-----

``.ci/run`` in a fresh clone of 3cf4ca5, which records repro-3 and ci-23, with HOME set to an empty folder and the
machine free: exit 0 after 365 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through
detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.

ci-25
-----

``.ci/run`` in a fresh clone of c166628, which records ci-24, with HOME set to an empty folder and the machine
free: exit 0 after 469 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through detailed
placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.


ci-26
-----

``.ci/run`` in a fresh clone of 3e0ac86, which records routing-14 and views-14, with HOME set to an empty folder
and the machine free: exit 0 after 518 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran
through detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.


ci-27
-----

``.ci/run`` in a fresh clone of 454c4d2, the last change to the views' make rules, with HOME set to an empty folder
and the machine free: exit 0 after 604 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran
through detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.


ci-28
-----

``.ci/run`` in a fresh clone of 8050902, after rel-14's records, with HOME set to an empty folder, beside a clean
rebuild on six cores: exit 0 after 571 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran
through detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.


ci-29
-----

``.ci/run`` in a fresh clone of d55e3ab, the session's last records, with HOME set to an empty folder and the
machine free: exit 0 after 475 s. Design, bench (17 of 17 items), coverage and mutants pass, the flow ran through
detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.



seeds-3
-------

4c223f2 adds ``tests/run_seeds.sh`` and ``make seeds``, which ``make ci`` now runs, so that every landing runs the
twelve chip testbench runs at seeds 2 to 17 as well as the command's seed 1. The script builds the chip bench once,
runs every test at every seed four at a time with a 300 s time-out, and counts a run as passed only with exit code
0, ``BENCH PASS`` as its last line and no ``BENCH FAIL`` or ``%Error`` in its log. A missing verdict counts as a
failure. ``make seeds`` on 4c223f2, with the bench already built in the build folder, took 60 s::

    seed sweep: seeds 2 to 17 of 12 runs, 4 at a time, 300 s time-out
    workload    16 of 16 seeds passed
    ...
    test_mode   16 of 16 seeds passed
    seed sweep passed: 192 runs

A build from an empty folder took 4 min 20 s beside a clean rebuild. The script was seen to fail on two bad inputs.
On a copy of the RTL with the occupancy term taken out of ``us_rx``'s overflow test (the hand mutant of r26-case),
``credits`` failed at seeds 2 and 3 with the errors of r26-case, while ``workload`` passed::

    credits seed 2 FAILED (exit 0), see .../logs/credits.2.log
    credits seed 3 FAILED (exit 0), see .../logs/credits.3.log
    seed sweep FAILED: 2 of 4 runs

With a 1 s time-out, ``resets`` at seed 2 was stopped and counted (``FAILED (exit 124)``) and the script exited 1.
Since 5ece198 changed the bench, seeds 2 to 17 had been run for ``resets`` alone (seeds-1), and the other runs at
seeds 232 to 2331. The sweep mainly guards against a later bench or RTL change that passes at seed 1 alone. The BIST
fault bench takes no seed and is not in it.


ci-30
-----

``.ci/run`` in a fresh clone of d907ba2, the first commit whose ``make ci`` runs the seed sweep, with HOME set to an
empty folder, beside a clean ``make signoff`` on eight threads: exit 0 after 873 s. Design, bench (17 of 17 items),
coverage and mutants pass, the seed sweep passed its 192 runs, the flow ran through detailed placement, the
floorplan and scan check passed every item and ``signoff run --early`` passed.


proof-1
-------

The command's control survivor (mutant 91 of its draw) sets the condition of ``fresh_q <= 1'b1`` in ``link_tx`` to
0 in the logic of ``returned_sent_q`` alone, so the sent count loads at every tail end, also while the link is down
or an INIT answer starts. signoff-tbmut and ci-5 reasoned it unobservable. b1479f6 adds ``make proofs``
(``tests/run_proofs.sh``), which ``make ci`` runs: it writes the mutant from ``rtl/link_tx.sv`` and stops if the
block it rewrites is not found once, and SBY proves by k-induction (depth 4, smtbmc on z3, both clock edges
modelled) that the mutant's outputs equal the design's from a reset on, for every input sequence. The induction
holds every register equal, and the sent count equal wherever the fresh flag is clear. The proof covers the
module, and so every instance of it, not only the downstream transmitter's. On b1479f6 (28 s)::

    [sent_count_equiv] summary: engine_0 (smtbmc z3) returned pass for basecase
    [sent_count_equiv] summary: engine_0 (smtbmc z3) returned pass for induction
    [sent_count_equiv] summary: successful proof by k-induction.
    proofs passed

It was seen to fail on two bad inputs in a scratch copy. With the mutant's ``fresh_q <= 1'b1`` also taken out, the
base case passed to depth 4 and the induction failed, and the script exited 1 on the undecided result::

    [sent_count_equiv] summary: engine_0 (smtbmc z3) returned FAIL for induction
    [sent_count_equiv] DONE (UNKNOWN, rc=4)
    proofs FAILED: sent_count_equiv (exit 4), see .../sent_count_equiv.log

With the sent-count line of ``rtl/link_tx.sv`` changed, the script stopped before the proof with ``proofs FAILED:
mutant not written``. A first try with ABC's PDR on the two copies alone, without the register equalities, had not
converged after 24 frames and was stopped. The other three survivors of the chip testbench (word 3 load of a
response slot, reset of the published pointer's second synchronizer stage, the FIFO macro's BIST write clock
inverted) depend on how the surrounding units drive their module, so they have no proof and stand as reasoned
under signoff-tbmut. The command's own proof of mutant 91 runs ABC on the whole chip under a 20 s CPU limit, and
in rel-14's run it left an empty log, so the command still counts the mutant as a survivor.


ci-31
-----

``.ci/run`` in a fresh clone of 0438272, the first commit whose ``make ci`` runs the mutant proof, with HOME set to
an empty folder, beside a clean ``make signoff`` on eight threads: exit 0 after 734 s. Design, bench (17 of 17
items), coverage and mutants pass, the seed sweep passed its 192 runs, the mutant proof passed by k-induction, the
flow ran through detailed placement, the floorplan and scan check passed every item and ``signoff run --early``
passed.


mutants-4 and func-3
--------------------

The command draws its mutants from each expression's text, and ``--seed N`` gives another draw for a review. Two such
draws were run with ``signoff run signoff/hornpipe.toml --only mutants --seed N -j 4``, each of 30 mutants over all
modules and 20 in control logic. On the bench of d01dc96, seed 2 left three survivors over all modules (90%) and
one control mutant set aside by the command's rule (95%)::

    note: survivor 2 (all): rtl/vault_window.sv:241: bit 1 of 'read_len[side] | len[entry]' stuck at 0, in the
          logic of u_core.u_vault1.u_bank1.read_len (Yosys's $or, pin Y, bit 1 of 3)
    note: survivor 6 (all): rtl/hornpipe_core.sv:531: '~bist_mode' stuck at 1, in the logic of u_core.ds_tx_frame
    note: survivor 17 (all): rtl/lib/reset_sync.sv:15: u_core.u_spi_regs.u_shifter.test_mode stuck at 0 in
          'rst_async_n | test_mode', in the logic of u_core.u_rst_core.async_n

Survivor 2 drops a length bit of the oldest read in one window entry and those before it on vault 1 bank 1. The
ordering run sent only eight 2- or 3-word reads to that bank, and none of them was picked from those entries.
a3a644f adds a case to the ordering run in which each bank in turn holds its vault's two response slots with
credits at zero and fills the whole window with twelve 2- and 3-word reads, so that every entry becomes the oldest
read of that bank. On a3a644f, seed 2 catches survivor 2 in the ordering run (93.3%).

Seed 3, on the bench with the ordering case alone, left survivors 9, 13 and 17 over all modules (90%) and 91 and
101 in control logic (90%). Survivor 17 holds the BIST result gate closed, so ``us_tx_data[1:0]`` never shows done
and pass in BIST mode. The bist run had watched the pin for only 400 cycles after reset. a3a644f makes it wait for
the full BIST started by the pin (70,947 cycles), with both frames and ``us_tx_data[7:2]`` low throughout, and
expect ``us_tx_data`` to read 0x03, STATUS to show done, pass and ``bist_mode``, and BIST_FAIL to read zero. On
a3a644f, seed 3 catches survivor 17 in the bist run (93.3% over all modules, 90% in control logic).

These survivors remain, over both draws:

========== ============================================== ==========================================================
Draw       Mutant                                         Status
========== ============================================== ==========================================================
2, all 6   ``~bist_mode`` term of ``ds_tx_frame`` stuck   Reasoned unobservable: ``bist_mode`` is static, and the
           at 1                                           transmitter sends no frame in the two cycles before the
                                                          synchronized copy arrives after reset
2, all 17  ``test_mode`` term of the core reset           Reasoned unobservable: in test mode the synchronizer's
           synchronizer's asynchronous reset stuck at 0   output is bypassed, and ``test_mode`` is static
3, all 9   ``fifo_active`` never set, so a downstream     Caught since 7aa03b1 (mutants-5). The resets run had
           link reset does not wait for a FIFO packet     made one downstream link reset in mid-traffic and
           that the merge has started                     taken any answer to a foreign request in flight as
                                                          stale, unchecked
3, all 13  Reset of the SPI request synchronizer's second Reasoned as signoff-tbmut's survivor of the published
           stage                                          pointer's second stage
3, ctl 91  ``open_queued_q`` inverted in ``us_rx``'s      Not analysed
           start of an open forward
3, ctl 101 ``discard_q`` stuck at 0 in the downstream     Partly reasoned: after a bad length the packet is already
           receiver                                       dropped and counted and ``keep_q`` is clear, so later
                                                          beats neither write the FIFO nor count again. Not proven
========== ============================================== ==========================================================

func-3 is ``signoff run signoff/hornpipe.toml --only design,bench,coverage,mutants,gatesim -D build=<rel-14's
build> -j 4`` on a3a644f, so that the new bench also runs on rel-14's synthesized and final netlists (750 s)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  coverage     3 of 3 items passed, 322 s
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  bench        17 of 17 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 750 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    figures: bench_read_interval_cycles=48 bench_passthrough_latency_cycles=3.5 bench_read_latency_cycles=5.5
             bench_bist_start_ns=19495 bench_bist_end_ns=1.206e+05 ... lines_percent=99.804
             branches_percent=99.19 mutants_percent=90 control_mutants_percent=95

The seed-1 draw, which binds, keeps the survivors 9, 24, 25 and 91 of signoff-tbmut and ci-5. The BIST window of
the power workload is unchanged, since the new BIST case comes after it.


ci-32
-----

``.ci/run`` in a fresh clone of 65a3ebd, the first commit with the new ordering and bist cases, with HOME set to an
empty folder, beside a clean ``make signoff``, the command's function checks and two mutant draws: exit 0 after
986 s. Design, bench (17 of 17 items), coverage and mutants pass, the seed sweep passed its 192 runs, the mutant
proof passed, the flow ran through detailed placement, the floorplan and scan check passed every item and
``signoff run --early`` passed.


mutants-5, func-4 and seeds-4
-----------------------------

The interface says that a downstream link reset waits until the merge has finished any FIFO packet that it has
started. 7aa03b1 adds three rounds to the resets run in which sixteen foreign 4-word reads of written words return
as 6-word responses that leave the FIFO back to back, with the reset requested among them, and makes the
scoreboard check a stale READ_RESP for a foreign READ: it may be lost, but one that arrives must carry the words
that were known when the READ was sent. A first trial, with six resets in random traffic at spaced points and the
same check, had passed on a copy of the RTL with the merge's ``fifo_active`` tied low, and was not kept. With the
responses back to back, that copy fails in the first round, while the design passes::

    324845.0 ns [resets] downstream link reset while responses leave the FIFO, round 0
    ERROR 328515.0 ns scoreboard: stale READ_RESP cube 3 len 4 v1 b0 addr 120 tag 93 word 0 is 0000000000000000,
          expected 89f9b138b641e0b2
    ERROR 328595.0 ns host: idle beat carries 17

The seed-3 review draw on 7aa03b1 (mutants-5) catches survivor 9 in the resets run: 29 of 30 over all modules
(96.7%), with survivor 13 left, and 18 of 20 in control logic, with 91 and 101 left. For survivor 91
(``open_queued_q`` inverted in ``us_rx``), a trial case in the errors run sent four pairs of foreign writes back to
back with the second of each pair failing its CRC and checked the credits after the keepalive NULLs. It passed on
the design and on a copy of the RTL with the mutant, so it was not kept, and the survivor stays unanalysed. The
same trial first failed on the design when it checked the credits only 250 cycles after the traffic: the counts
that the failed packets carried are lost with them, and both links' credits came back only with the keepalive
NULLs, as the interface describes.

func-4 is the command's function checks on 7aa03b1 with rel-14's netlists, as func-3 (801 s): design, bench (17 of
17 items), coverage (99.80% of lines and 99.39% of branches by the chip testbench alone), gatesim (24 of 24 items)
and mutants (90% and 95%, with the seed-1 survivors 9, 24, 25 and 91) pass.

seeds-4 is ``tests/run_seeds.sh`` on 7aa03b1's bench: all twelve runs at seeds 2 to 17 (192 runs), and ``resets``,
``errors`` and ``credits`` at seeds 18 to 117 (300 runs), all passed, so the stale check finds nothing on the
design at those seeds.


ci-33
-----

``.ci/run`` in a fresh clone of 2d85415, the first commit with the timed downstream link resets in the bench, with
HOME set to an empty folder, beside the own checks of a clean ``make signoff``: exit 0 after 971 s. Design, bench
(17 of 17 items), coverage and mutants pass, the seed sweep passed its 192 runs, the mutant proof passed, the flow
ran through detailed placement, the floorplan and scan check passed every item and ``signoff run --early`` passed.


ci-34
-----

``.ci/run`` in a fresh clone of d9c6466, the session's last commit before this record, with HOME set to an empty
folder and the machine free: exit 0 after 1,004 s. Design, bench (17 of 17 items), coverage and mutants pass, the
seed sweep passed its 192 runs, the mutant proof passed, the flow ran through detailed placement, the floorplan and
scan check passed every item and ``signoff run --early`` passed.


mutants-6
---------

The seed-4 review draw, ``signoff run signoff/hornpipe.toml --only mutants --seed 4 -j 4`` on the bench of
c9cc143, missed the command's bar over all modules, 25 of 30 (83.3% against 85), and caught 15 of 20 in control
logic (75%)::

    FAIL  mutants      1 of 2 items passed, 467 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 0 (all): rtl/us_rx.sv:498: u_core.u_us_rx.u_link.beat_last inverted in 'open_q &
                  beat_last', in the logic of u_core.u_us_rx.decide_good
            note: survivor 92 (control): rtl/link_tx.sv:259: 'idle_count_q != 8'hFF' stuck at 1, in the logic of
                  u_core.u_ds_tx.u_link.idle_count_q
            note: survivor 93 (control): rtl/link_tx.sv:107: 'start_count_q == 10'h3FF' stuck at 1 in ..., in the
                  logic of u_core.u_us_tx.u_link.null_due

The seed-1 draw, which binds at a release, is not affected. Every survivor of the seed-3 and seed-4 draws was then
read against the interface, and each one that the interface can see got a directed case, written from the
interface and tried on a copy of the RTL with the fault. Each copy fails its case, and the design passes.

========== ============================================ ================================= ============================
Survivor   Fault                                        Case added                        Copy of the RTL fails with
========== ============================================ ================================= ============================
3, ctl 101 ``discard_q`` stuck at 0 in the downstream   errors: a response and a request  ``neighbour: WRITE ...
           receiver, so a packet with a bad length      of a bad length with a good CRC,  overflows the buffer (12 of
           runs on and its tail can be taken            whose tails claim 16 words more   16 words held)``
                                                        than returned, on held far ends
3, ctl 91  ``open_queued_q`` inverted in ``us_rx``'s    errors: a write queued behind a   ``queued write: 3 words
           start of an open forward                     stalled one after eight failed    forwarded and checked were
                                                        queued READs, credits back with   not returned to the host``
                                                        no host tail; failed packets'
                                                        words wait for the host's tail
4, all 0   ``beat_last`` inverted in ``us_rx``'s        errors: a failed foreign packet's ``lone foreign write: host
           ``decide_good``                              words stay out until the host's   credits 16 to 16 before its
                                                        next tail, in four shapes         next NULL, expected 10``
4, ctl 94  ``open_q && open_queued_q`` inverted in      the same, with the packets        ``stalled foreign write
           ``us_rx``'s failed-entry flag                checked while they wait stalled   failing behind a good one
                                                                                          ...``
4, ctl 93  Keepalive term of ``null_due`` stuck at 1    every run: the link ends check    ``host: NULL without cause:
                                                        that each NULL has a changed      returned 16 as in the last
                                                        count or comes 1024 cycles after  tail, 16.0 cycles after the
                                                        the last start                    last start``
4, ctl 92  Idle counter of ``link_tx`` wraps at 256     credits: NULL delay after 36 to   ``downstream NULL delay
                                                        940 idle cycles, dense around     varies by 29.5 cycles with
                                                        256, 512 and 768                  the idle time``
4, all 17  Clock gate of ``us_rx`` byte 101 never       ordering: twelve foreign 6-word   ``READ_RESP ... word 0 is
           enabled                                      writes of random data wait whole  8cd300e4a058c5c8, expected
                                                        in the full input buffer, then    8cd3b5e4a058c5c8`` (bytes
                                                        are read back                     37 and 70 fail too)
4, ctl 95  ``drop_event_q`` of ``us_rx`` kept through   resets: a chip reset 0 to 16      ``drop counters not cleared
           reset                                        cycles after a dropped request,   by a chip reset``
                                                        drop counters read 0 after it
========== ============================================ ================================= ============================

The NULL check also fails a copy whose idle threshold is 16 cycles in place of 32 (``NULL with returned 514 only
17.0 cycles after the last packet, before 32 idle cycles``). The credit cases first passed on the copies for two
reasons that the bench now rules out: back-to-back packets with free downstream credit pass straight through and
are never queued, so the cases hold the downstream credit and check at the pins that the second packet was queued
and left before its own tail; and a packet's own good tail returns, through the count comparison, every word of it
taken back before that tail, so only words that leave after the tail show the fault.

The command's survivor 95 keeps a register without its reset. A register so kept still clocks through the chip
reset, which is at least ten cycles long, and samples the drop pulse, which is low while the receiver is held in
reset, so it reads 0 when the reset ends: reasoned equal to the design, while the resets case catches the same
register holding its value through the reset. Survivor 98 is proven equal to the design (proof-2). The other
survivors stand as reasoned:

========== ============================================ ===========================================================
Survivor   Fault                                        Reason
========== ============================================ ===========================================================
4, all 13  ``active_q`` of the downstream receiver's    After a reset the receiver may run on over idle beats, but
           link logic never reset                       ``keep_q`` is clear and ``dropped_q`` set, so no beat
                                                        writes the FIFO or counts; the CRC run from zero over idle
                                                        zeros stays zero and never matches its inverted bytes, so
                                                        no tail is taken; the next frame beat restarts it
4, all 16  First stage of the downstream reset          The downstream side leaves reset one ``clk_ds_rx`` cycle
           synchronizer never reset                     earlier. The interface does not fix that release to the
                                                        cycle, only says that it covers the synchronizers, so no
                                                        case can expect either cycle. Not proven
4, all 21  Read port's BIST clock of vault 0's first    BIST reads that macro on the falling edge, half a cycle
           queue macro inverted                         early, and the word read is replaced by the next read's
                                                        before the compare. The reads of a March element expect
                                                        one background, so a copy with all four queue macros so
                                                        changed passes the bist run and both fault runs
========== ============================================ ===========================================================


proof-2
-------

Survivor 98 of the seed-4 draw gives bank 1 the response slot ``slot_next ^ first_in[0]`` in place of
``slot_next ^ (bank_issue[0] & first_in[0])``. Bank 1 and the response slots take that slot only in a cycle in
which bank 1 issues. Then either both slots are free and bank 0, if it holds the vault's oldest candidate, issues
too, or one is free and only the bank of the oldest candidate issues. That rests on there being one oldest
candidate, so on the age matrix being a strict order. e748cdf adds ``tests/formal/issue_slot_equiv.sv`` to ``make
proofs``: SBY proves by k-induction (depth 6, smtbmc on z3) on ``vault_window`` at the chip's window depth of 8 that
the two slots agree whenever bank 1 issues, with the age matrix held transitive. The window's own assertions,
which constrain its requester, are removed, and its clock gates pulse freely so that the entry fields take any
value. The script stops if the window's slot line or the chip's window depth changes. On e748cdf (5 s)::

    [issue_slot_equiv] summary: engine_0 (smtbmc z3) returned pass for basecase
    [issue_slot_equiv] summary: engine_0 (smtbmc z3) returned pass for induction
    [issue_slot_equiv] summary: successful proof by k-induction.
    proofs passed

In a scratch copy, the same proof stating ``slot_next ^ bank_issue[0]``, which is not the design's slot, failed in
the base case at step 5 (``DONE (FAIL, rc=2)``), and a copy of the RTL with the mutant written into
``vault_window.sv`` stopped the script with ``proofs FAILED: vault_window.sv or the window depth no longer match
issue_slot_equiv``.


mutants-7 and mutants-8
-----------------------

On the bench of 47e6ccd, with the credit cases for survivors 101 and 91, the seed-3 draw caught 29 of 30 over all
modules and 20 of 20 in control logic, with survivor 13 of that draw left as reasoned, and the seed-2 draw 28 of 30
and 19 of 20 as before (mutants-7). On the bench of 0900095, with all the cases above, the seed-4 draw passes::

    PASS  mutants      2 of 2 items passed, 386 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 13 (all): rtl/link_rx.sv:114: u_core.u_ds_rx.u_link.active_q is never reset
            note: survivor 16 (all): rtl/lib/reset_sync.sv:18: u_core.u_rst_ds.stage1 is never reset
            note: survivor 21 (all): rtl/lib/sram_2p_256x32.sv:28: ... inverted at pin B_BIST_CLK of
                  u_core.u_vault0.u_wdq0.u_macro
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 95 (control): rtl/us_rx.sv:648: u_core.u_us_rx.drop_event_q is never reset
            note: survivor 98 (control): rtl/vault_window.sv:220: u_core.u_vault0.u_window.bank_issue[0] stuck at 1

seeds-5 is ``tests/run_seeds.sh`` on 0900095's bench: the twelve runs at seeds 2 to 17, 192 runs, all passed. The
twelve runs take about 20 s together at seed 1.

func-5 is the command's function checks on 0900095 with rel-14's netlists, as func-4, run in a clone of that
commit (949 s): design, bench (17 of 17 items), coverage (99.80% of lines and 99.39% of branches by the chip
testbench alone), gatesim (24 of 24 items, so every new case passes on the synthesized and final netlists too) and
mutants (90% and 95%, with the seed-1 survivors 9, 24, 25 and 91) pass. The workload and bist runs are unchanged,
and so are the figures: read interval 48 cycles, latencies 3.5 and 5.5 cycles, BIST from 19,495 to 120,595 ns.
