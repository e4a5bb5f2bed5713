Release 1.1: the release bars on the clean-checkout build
=========================================================

This run is ``signoff run signoff/kilgore_rfo_eco.toml --release -j 8 --out
build/signoff/kilgore_rfo_eco_release`` in the clone of run signoff_r08, at
commit bc7b2a5, on that run's ECO database and views. It started as soon as
the ECO's sign-off in ``make signoff`` had ended, while that make ran the
own checks on the ECO's database. The clone's runs/signoff.csv held the
ECO's figures that the record run had just written, and a reference copy
of the locked limits lay beside the clone, outside the repository.

Verdict: ``SIGNOFF PASS``, 31 checks passed, and not applicable: antenna,
levels and faults. It took 2,719 s::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 96 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  design       14 of 14 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  bench        15 of 15 items passed, 414 s
   PASS  frozen       4 of 4 items passed, 454 s
   PASS  coverage     6 of 6 items passed, 464 s
   PASS  crossings    4 of 4 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 689 s
   PASS  parasitics   3 of 3 items passed, 797 s
   PASS  electrical   19 of 19 items passed, 797 s
   PASS  slack        54 of 54 items passed, 802 s
   PASS  corners      14 of 14 items passed, 804 s
   PASS  power        3 of 3 items passed, 1491 s
   PASS  macros       19 of 19 items passed, 1530 s
   PASS  exceptions   3 of 3 items passed, 1802 s
   PASS  constrained  26 of 26 items passed, 1803 s
   PASS  clocks       15 of 15 items passed, 1803 s
   PASS  sdc          29 of 29 items passed, 1804 s
   PASS  ir           2 of 2 items passed, 1813 s
   PASS  gatesim      24 of 24 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 2167 s
   PASS  routing      6 of 6 items passed, 2287 s
   PASS  mutants      2 of 2 items passed, 2394 s
   PASS  rtl          7 of 7 items passed, 2696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilgore_rfo_eco: 31 passed; not applicable: antenna, levels, faults

Against the ECO's sign-off in run signoff_r08, the release run adds the
``record`` check: each of the 16 figures of the ECO's rows in
runs/signoff.csv measured again within its tolerance, and none missing (18
items). Setup (+0.3 ps), hold (+0.6 ps), power (101.9 mW) and wire length
(814,547 um) equal run signoff_r08's, and the goals (cells moved 0,
resized 0, added 126, removed 0, nets rerouted 429) and the frozen check
(4 of 4) passed again.

The mutant check drew the same 30 and 20 mutants and caught 26 and 19
again, with one difference. In run signoff_r08 the command set mutant 19
(the filter's read-stage words without their reset value) aside by its
rule for mutants that change only a RAM's idle pins, unused reads, word
order or scan mode, and drew mutant 30 (an inverted address bit of the LLC
result queue's write) in its place, which survived. In this run mutant 19
was not set aside, and survived, and no replacement was drawn. Release
1.0's runs showed the same variation for mutant 19; the score is the
same.
