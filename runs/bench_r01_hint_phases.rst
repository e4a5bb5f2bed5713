Hint phases in the sustained workload
=====================================

The workload run (``+test=workload``) had a phase of clean lookups and a
phase of writing lookups, and held no hint, claim or expiry. So the hint half
of the throughput requirement had no figure, while the locked limits now hold
a goal of at least 0.5 on ``bench_hint_phase_ops_per_cycle``. Both sign-off
configurations include the limits, so both benches must print it.

Two phases now follow the writing phase in tb/, which both configurations run.
The first sends hints from the 24 cores to fresh lines that no other core
holds (a third of them held by the hinting core, the rest misses that take an
invalid way). Each grant is acked by its core and claimed by its store miss,
and at most 14 hints wait for their claim, so that none is dropped for want
of an entry. ``hint_phase_ops_per_cycle`` counts grants at the west pins and
claiming results at the east pins over cycles 100 to 700 of the phase. The
second phase hints 12 lines that other cores hold, so each hint runs an
invalidation round and is granted at its last ack. Under ``TIMEOUT`` 64, two
grants in three are claimed and the third expires, and a read to one of the
workload's 48 lines is offered every third cycle and an LLC drop every sixth. ``hints_per_cycle``
counts grants over the same window and has no bound. The reference model
checks every grant, claim, release and expiry in both phases, as in the other
runs. The release 1.1 patch adds a check of ``EXPIRIES`` against the releases
of the second phase, which are all sent by timers. The specification's
verification section defines the phases and figures.

A first version of the second phase kept 16 lines busy with two writing
lookups queued at all times and ``TIMEOUT`` 40. Egress then ran one flit per
cycle, mostly invalidations and grants, rule 6 held lookups back for room in
the grant and release queue, and reads and store misses took 35 to 56 cycles
on average. So most claims came after their timers, and the phase measured
expiries rather than claims. With 12 lines, a writing lookup every third cycle
and ``TIMEOUT`` 64, every claim in the run came before its timer.

Both configurations, each with its own output folder::

   signoff run signoff/kilgore_rfo.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/function
   make eco_sources
   signoff run signoff/kilgore_rfo_eco.toml -j 4 --only lock,design,bench,coverage --out build/signoff/eco_function

Report lines
------------

Release 1.0's configuration (RTL unchanged)::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 524 s
   PASS  coverage     6 of 6 items passed, 535 s
   PASS  mutants      2 of 2 items passed, 914 s
   figures: bench_request_to_result_cycles=5 bench_clean_lookups_per_cycle=1 bench_writing_lookups_per_cycle=0.85 bench_hint_phase_ops_per_cycle=0.643 bench_hints_per_cycle=0.148 bench_bist_cycles=23557

The workload run's own lines::

   cycle 2902: hints that write the filter
   cycle 3787: 264 hints granted and claimed
   FIGURE hint_phase_ops_per_cycle 0.643
   cycle 3875: hints with rounds and expiries
   cycle 4806: 119 hints granted after their rounds, 78 claimed, 41 expired (0 of them before their store miss)
   FIGURE hints_per_cycle 0.148

Release 1.1's configuration (patched RTL and bench)::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 366 s
   PASS  coverage     6 of 6 items passed, 388 s
   figures: bench_request_to_result_cycles=5 bench_clean_lookups_per_cycle=1 bench_writing_lookups_per_cycle=0.85 bench_hint_phase_ops_per_cycle=0.643 bench_hints_per_cycle=0.148 bench_bist_cycles=23557

   cycle 3876: hints with rounds and expiries
   cycle 4814: 122 hints granted after their rounds, 78 claimed, 44 expired (0 of them before their store miss)
   FIGURE hints_per_cycle 0.148
   cycle 4816: EXPIRIES reads 44, 44 grants expired in the round phase, model 44 to 44

The patched bench's AHB reads of ``EXPIRIES`` before the second phase shift
its traffic by a few cycles, so that phase gives 44 expiries there and 41 on
release 1.0's configuration.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``hint_phase_ops_per_cycle``
     - not measured
     - 0.643 on both configurations (bound 0.5, ceiling about 0.67)
   * - ``hints_per_cycle``
     - not measured
     - 0.148 on both configurations
   * - ``clean_lookups_per_cycle``, ``writing_lookups_per_cycle``
     - 1.000, 0.850
     - 1.000, 0.850
   * - expiries in the second phase, and ``EXPIRIES`` (release 1.1)
     - none
     - 41 (release 1.0), 44 with ``EXPIRIES`` reading 44 (release 1.1)
   * - workload run, cycles and Verilator run time
     - 2,733 cycles, 0.56 s
     - 4,812 cycles, 2.06 s (1.08 s in a hand-built run)
   * - all twelve bench runs, Verilator run time (release 1.0)
     - 14.0 s
     - 16.8 s (limit 40 s)
   * - workload run and all twelve runs (release 1.1)
     - 0.68 s, 35.3 s
     - 1.37 s, 32.4 s (limit 40 s)
   * - coverage of lines and branches (release 1.0)
     - 99.861%, 99.074%
     - 99.861%, 99.074%
   * - coverage of lines and branches (release 1.1)
     - 99.86%, 99.08% (release 1.1's record)
     - 99.862%, 99.076%
   * - mutants caught, all and control (release 1.0)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The figures before come from a run of the same command on the parent commit
(``--only lock,design,bench,coverage``, output build/signoff/function_before),
from a bench run of release 1.1's configuration on an export of the parent
commit, and, for mutants, from release 1.0's last sign-off report. The run times
were taken while other jobs used the machine, so they vary by about a factor
of two between runs. The same mutants survive as in release 1.0's record,
with mutant 19 (the filter's read-stage words without reset) a survivor here
and set aside there, the variation that release 1.0's record describes; no
mutant that was caught before survives.

The check seen to fail
----------------------

A scratch copy of the RTL outside the repository held each hint for a second
cycle in IS: a flop set by ``hint_take`` blocked every issue in the next
cycle. The committed bench, built by hand with Verilator on that copy, gave::

   cycle 2902: hints that write the filter
   cycle 3786: 207 hints granted and claimed
   FIGURE hint_phase_ops_per_cycle 0.497
   cycle 3874: hints with rounds and expiries
   cycle 4813: 109 hints granted after their rounds, 70 claimed, 39 expired (0 of them before their store miss)
   FIGURE hints_per_cycle 0.130
   ERROR at cycle 4814: hints and claims ran at 0.497 per cycle, the specification gives one per two cycles
   test workload finished at cycle 4819 with 1 errors
   BENCH FAIL

A hint, its grant ack and its claim then take four issue cycles, so the
phase's ceiling falls to 0.5. The unchanged RTL gives 0.643 with the same
bench.

Not checked
-----------

* The lock check had nothing to compare in this worktree (no locked limits
  beside it), and the goal itself was not judged, because the goals check
  needs the layout's figures. The figure was read from the bench's report.
* The first phase claims every line it hints and never reads one again, so a
  claim that failed to clear the pregrant bit would not show there. The
  ``hints`` run reads the filter words back after claims.
* A claim that loses to its timer is allowed and counted, but none did in
  this run, so the second phase did not exercise that order.
* The bench did not run on the synthesised or layout netlists, and power
  was not analysed again with the new workload.
* Release 1.1's twelve runs take 32 to 35 s, most of it in the
  ``basic,expiries`` run (12 to 15 s), so that configuration's bench is
  within 8 s of the 40 s limit.
* The release 1.0 run used 3 threads, one fewer than the 4 allowed, so that
  a hand-built bench could run beside it.
