Release 1.0: the release bars on the clean-checkout build
=========================================================

This run is ``signoff run signoff/kilgore_rfo.toml --release -j 10 --out
build/signoff/kilgore_rfo_release`` in the clone of run signoff_r06, at
commit f221b9f, on that run's databases and views, started as soon as its
``make signoff`` ended and pinned to 12 cores. Before it, the clone's
runs/signoff.csv was checked out again; the record run had written the same
figures into it, so it did not differ. A reference copy of the locked
limits was placed beside the clone, outside the repository, so that the
lock check had something to compare.

Verdict: ``SIGNOFF PASS``, 30 checks passed, and not applicable: frozen,
antenna, levels and faults. It took 1,864 s::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  bench        15 of 15 items passed, 238 s
   PASS  coverage     6 of 6 items passed, 360 s
   PASS  crossings    4 of 4 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 919 s
   PASS  electrical   19 of 19 items passed, 940 s
   PASS  parasitics   3 of 3 items passed, 942 s
   PASS  slack        54 of 54 items passed, 946 s
   PASS  power        3 of 3 items passed, 948 s
   PASS  corners      14 of 14 items passed, 948 s
   PASS  macros       19 of 19 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1368 s
   PASS  mutants      2 of 2 items passed, 1428 s
   PASS  exceptions   3 of 3 items passed, 1535 s
   PASS  clocks       15 of 15 items passed, 1536 s
   PASS  constrained  26 of 26 items passed, 1536 s
   PASS  sdc          29 of 29 items passed, 1537 s
   PASS  rtl          7 of 7 items passed, 1682 s
   PASS  routing      6 of 6 items passed, 1844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilgore_rfo: 30 passed; not applicable: frozen, antenna, levels, faults

Against run signoff_r06 the release run adds two checks: ``lock`` (the
locked limits file unchanged and included) and ``record`` (each of the 16
figures of runs/signoff.csv measured again within its tolerance, and none
missing). Every figure of its report equals run signoff_r06's except the
RTL simulation's wall time.

The mutant check drew the same 30 mutants. This time the equivalence proof
of survivor 19 (the filter's read-stage words without their reset value)
ended within its limit and found it equivalent, and the mutant drawn in its
place, the reset write of the LLC result queue with an inverted address bit
(survivor 30), survived, so the score is again 26 of 30, with survivors 9,
15, 20 and 30, and 19 of 20 in control (survivor 90). Gate-level
simulation passed all twelve bench runs on the synthesised and the final
netlist from three random starts and from all ones.
