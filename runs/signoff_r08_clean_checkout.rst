Sign-off of releases 1.0 and 1.1 from a clean checkout: SIGNOFF PASS for both
=============================================================================

This run is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12
SIGNOFF_JOBS=8`` in a fresh clone of commit 478789c with an empty build
folder, with a reference copy of the locked limits beside the clone,
outside the repository, so that the lock check had something to compare.
It built release 1.0 from synthesis to its views and signed it off with
signoff/kilgore_rfo.toml, ran the own checks on its final database, then
built the ECO of release 1.1 on that database with its views and signed it
off with signoff/kilgore_rfo_eco.toml, with the own checks on the ECO's
database. Verdicts: ``SIGNOFF PASS`` for release 1.0 (29 checks passed) and
``SIGNOFF PASS`` for release 1.1 (30 checks passed), and every own check
passed on both databases.

How it was run
--------------

* The clone was pulled twice while the flow ran, to 84e26f0 and bc7b2a5,
  before release 1.0's detailed route. Those commits change the ECO's
  configuration (two goals on the cells added and removed), add the
  ``eco_margins`` target, and add documents and run records; no flow or ECO
  stage reads any of them, and no stage's input hash changed.
* To fit the session, two ECO targets of the same Makefile were started by
  hand in the same clone beside ``make signoff``, once release 1.0's final
  database existed: ``make eco eco_synth`` (the ECO's place, route, fill,
  GDS and scan tables, and the patched RTL's synthesis) while release 1.0's
  views were written, and ``make eco_views`` while release 1.0's sign-off
  ran. ``make signoff`` then found both up to date when it reached the
  ECO, and ran the ECO's sign-off and own checks itself. The ECO stages ran
  on their pinned 8 threads; their databases are byte for byte those of
  run eco_r12 (below), so the overlap changed no result.
* Every stage ran in this folder from committed files; nothing was copied
  in from another build.

==========================  =========
stage                       seconds
==========================  =========
synth                       273
floorplan                   18
power                       21
scan                        14
place_global                110
place                       1,076
cts                         1,408
grt                         1,013
route                       3,878
eco                         5,301
eco_patch                   303
final                       45
views (release 1.0)         about 1,960
signoff run (release 1.0)   2,062 (to its last check)
own checks (release 1.0)    about 650
ECO patch logic             3
ECO place                   212
ECO route                   1,477
ECO final                   44
ECO GDS and scan tables     about 50
ECO synthesis               271 (``make eco eco_synth``: 2,058 s in all)
views (release 1.1)         2,029 (``make eco_views``)
signoff run (release 1.1)   2,585 (to its last check)
own checks (release 1.1)    about 660
==========================  =========

The flow's stages ran on 12 threads and the ECO's on 8. ``make signoff``
took 5 h 58 min (21,457 s) from the clone's first stage to the last own
check, and ended with exit status 0.

Repeatability
-------------

* Release 1.0's final database has the SHA-256
  ``4f29afd0096b016451cf87a83a64a2a9ddf12a19f9a566985f1d261ec1f4a74a``,
  byte for byte that of run signoff_r06, the release; every figure of its
  sign-off equals run signoff_r06's, so runs/signoff.csv kept its release
  1.0 rows.
* The ECO's final database has the SHA-256
  ``d9c6a18add8e32fc08c6739294abfccea7d2ba20739faa62d46fd41b1e7e6a92``,
  byte for byte that of run eco_r12. Its route stage took the same course:
  433 nets routed (184 changed, 249 released), 88 markers on rerouted wires
  after round 1, 1 after the first mend and none after the second. Its
  largest process, the router's checker, peaked at 39,405,436 kB resident.
* Every small view of both releases is byte for byte the committed one
  (views/ and eco/views), and the netlists and scan order of release 1.1
  have the checksums of run eco_r12; the GDS and SPEF differ only in the
  dates that they carry.

Release 1.0 sign-off
--------------------

The verdict's lines, in the order they ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  bench        15 of 15 items passed, 196 s
   PASS  coverage     6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  crossings    4 of 4 items passed, 679 s
   PASS  power        3 of 3 items passed, 1018 s
   PASS  parasitics   3 of 3 items passed, 1025 s
   PASS  electrical   19 of 19 items passed, 1026 s
   PASS  slack        54 of 54 items passed, 1031 s
   PASS  corners      14 of 14 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1078 s
   PASS  macros       19 of 19 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1380 s
   PASS  exceptions   3 of 3 items passed, 1592 s
   PASS  constrained  26 of 26 items passed, 1593 s
   PASS  clocks       15 of 15 items passed, 1593 s
   PASS  sdc          29 of 29 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1834 s
   PASS  routing      6 of 6 items passed, 2035 s
   PASS  rtl          7 of 7 items passed, 2062 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilgore_rfo: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks on release 1.0's database: scan shift (8 chains of 1,025 and
1,026 flops, 0 wrong bits), four-state (4 runs passed), and every target
(utilisation 53.10%, SLVT 18.20%, chains 0.10% apart, port registers 25.5
ps and macros 17.8 ps from the mean arrival at SS, 19.1 and 12.9 ps at FF).

Release 1.1 sign-off
--------------------

The verdict's lines, in the order they ended::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 94 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  design       14 of 14 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  bench        15 of 15 items passed, 339 s
   PASS  frozen       4 of 4 items passed, 430 s
   PASS  coverage     6 of 6 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 638 s
   PASS  parasitics   3 of 3 items passed, 732 s
   PASS  electrical   19 of 19 items passed, 732 s
   PASS  slack        54 of 54 items passed, 737 s
   PASS  corners      14 of 14 items passed, 738 s
   PASS  crossings    4 of 4 items passed, 862 s
   PASS  power        3 of 3 items passed, 1161 s
   PASS  exceptions   3 of 3 items passed, 1451 s
   PASS  clocks       15 of 15 items passed, 1452 s
   PASS  constrained  26 of 26 items passed, 1452 s
   PASS  sdc          29 of 29 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1571 s
   PASS  macros       19 of 19 items passed, 1686 s
   PASS  gatesim      24 of 24 items passed, 1903 s
   PASS  routing      6 of 6 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2177 s
   PASS  mutants      2 of 2 items passed, 2385 s
   PASS  rtl          7 of 7 items passed, 2585 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilgore_rfo_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures: setup +0.3 ps (SS, functional and BIST modes), hold +0.6 ps
(BIST mode, FF) and +3.1 ps in functional mode at FF; 80,023 placed cells,
73,435 after synthesis of the patched RTL (73,222 for release 1.0);
814,547 um of wire; 101.9 mW on the functional workload at TT; static IR
drop 2.28% (15.9 mV) on VSS and 1.86% (13 mV) on VDD, at the same macros
as release 1.0; no router marker, no DRC violation on the deck's 89 of 442
windows, no LVS short or open. The goals: cells moved 0, resized 0,
added 126 (at most 126), removed 0 (at most 0), and nets rerouted 429 (at
most 500), with the locked goals (lookups per cycle 1.0 and 0.85, request
to result 5 cycles, BIST 23,557 cycles, the frozen die area). The frozen
check found no change in the pins, their order, the outline or the start
cells' placement. Mutants of the patched RTL: 26 of 30 and 19 of 20 in
control, the four survivors and the control survivor of release 1.0. The
rtl check proved 8,382 of 8,421 registers' next states and left 64 of
26,557 compare points to 20,000 random cycles, with no difference in 64
runs.

Own checks on the ECO's database:

* scan shift: 8 chains, chain 5 of 1,043 flops and the others as in
  release 1.0, each shifting a random pattern and a 0011 flush with 0
  wrong bits;
* four-state: 4 runs passed (the patched RTL's synthesis and the ECO's
  final netlist, after 2 and 16 cycles of reset);
* targets: utilisation 53.14% (55% at most), SLVT 18.17% of 80,023 cells
  (25% at most), 8,219 of 8,219 scan flops on a chain, the longest chain
  1.76% over the shortest (5% at most), port registers within 25.6 ps and
  macro clock pins within 18.3 ps of the mean arrival at SS (19.2 ps and
  13.0 ps at FF; 30 ps at most).
