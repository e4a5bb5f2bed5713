Sign-off from a clean checkout: SIGNOFF PASS
=============================================

This run is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12
SIGNOFF_JOBS=10`` in a fresh clone with an empty build folder, pinned to 12
cores. Verdict: ``SIGNOFF PASS``, 28 checks passed, and not applicable:
lock, frozen, antenna, levels, faults and record. The project's own checks
(scan shift, four-state, target checks) passed. runs/signoff.csv is from
this run; its figures are the same as those of run signoff_r05, so the
file did not change.

How it was run
--------------

The clone began at commit 383dbe1 with an empty build folder and ran
synthesis through the detailed route there; the detailed route ran again
after a pull to commit ab356db. A session stop then ended the ECO stage.
The clone was pulled to commit f221b9f, and ``make signoff`` resumed from
the ECO stage: the input hashes of synthesis through the detailed route
had not changed, so those stages were kept, and the ECO, the patch, filler,
the GDS, the views, the sign-off and the own checks ran at f221b9f. Between
383dbe1 and f221b9f the flow's files differ only in a comment line of
flow/eco.tcl and in the eco_patch stage's rule and the database that
flow/final.tcl reads, all of them read only by stages that ran at f221b9f.
Every stage ran in this folder; nothing was copied in from another build.

==============  =========
stage           seconds
==============  =========
synth           360
floorplan       32
power           39
scan            25
place_global    214
place           2,220
cts             2,902
grt             1,784
route           5,842
eco             6,088
eco_patch       435
final           56
views           about 2,400
signoff run     2,160 (to its last check)
own checks      about 600
==============  =========

Times are on 12 threads pinned to cores 0 to 11. A CI dry run and a
gate-level probe shared cores 12 to 14 during the ECO.

Repeatability
-------------

The routed database is byte for byte that of run route_r09, and the ECO,
patch and final databases and the final netlist are byte for byte those of
run signoff_r05: the ECO's timing by stage, its worst paths and its
detailed route (32,013 / 5,888 / 4,731 / 139 / 2 / 1 / 1 / 0 markers after
eight passes, 74 minutes, 34.9 GB peak) are the same. The GDS differs from
signoff_r05's only in the dates of its library record and its 188
structure records (same 14,796,924 records), and the SPEF of each corner
only in its date line. Every small view is byte for byte the committed one,
and the netlists and the scan order have the checksums of signoff_r05.

Sign-off
--------

The verdict's lines, in the order they ended::

   N/A   lock         no reference copy of the locked limits beside this clone
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  bench        15 of 15 items passed, 284 s
   PASS  coverage     6 of 6 items passed, 340 s
   PASS  crossings    4 of 4 items passed, 696 s
   PASS  lvs          7 of 7 items passed, 859 s
   PASS  parasitics   3 of 3 items passed, 1084 s
   PASS  electrical   19 of 19 items passed, 1084 s
   PASS  slack        54 of 54 items passed, 1090 s
   PASS  corners      14 of 14 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1263 s
   PASS  macros       19 of 19 items passed, 1264 s
   PASS  power        3 of 3 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  exceptions   3 of 3 items passed, 1722 s
   PASS  clocks       15 of 15 items passed, 1722 s
   PASS  constrained  26 of 26 items passed, 1722 s
   PASS  sdc          29 of 29 items passed, 1723 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  mutants      2 of 2 items passed, 1849 s
   PASS  routing      6 of 6 items passed, 2102 s
   PASS  rtl          7 of 7 items passed, 2160 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilgore_rfo: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock line is reworded here; the tool printed that it found no locked
copy beside the clone to compare against, so nothing was compared. Run release_r01 compared the lock on
the same build and it passed (runs/release_r01.rst).

=========================  ======================================
figure                     signoff_r06
=========================  ======================================
setup slack                +3.5 ps at SS (func and bist)
hold slack                 +0.3 ps at FF (bist), +3.2 ps FF func
slew                       no pin over 320 ps in any mode or corner
router rule checks         0
DRC (89 of 442 windows)    0, and 52,681 markers of 17 rules that stock blocks also break, not judged
LVS shorts and opens       0
wire length                812,908 um, 1,007,576 vias
cells                      79,897 (73,222 after synthesis)
cell area                  10,371.2 um2
utilisation                53.10%
SLVT share                 18.20% of cells
power (TT, workload)       101.8 mW (macros 83.1, clock 7.9, registers 7.5, logic 3.4)
IR drop                    2.28% (15.95 mV) VSS
clock latency, skew        304.4 ps at SS, skew 50.9 ps
mutants                    26 of 30 (bar 26), 19 of 20 in control
gatesim                    24 of 24 on the synthesised and the final netlist
coverage                   99.86% of lines, 99.07% of branches
=========================  ======================================

This is the first run in which the bench's BIST fault run with the late
faults of group 1 went through gate-level simulation; it passed on both
netlists from every start. The mutant score is 26 of 30 with survivors 9,
15, 19 and 20, as in run mutants_r05, and 19 of 20 in control (survivor
90).

Own checks: the scan shift simulation passed on all eight chains (1,025
flops each and 1,026 in chain 7, a random pattern and the 0011 flush, 0
wrong bits); the four-state simulation passed on the synthesised and the
final netlist after 2 and 16 cycles of reset (0 unknown control bits); the
target checks passed: utilisation 53.10%, SLVT 18.20%, chains 0.10% apart,
port registers within 25.5 ps (SS) and 19.1 ps (FF) of the mean register
arrival, the 21 macro clock pins within 17.8 ps and 12.9 ps. Both timing
models passed their check (-0.1 ps at ``ahb_hrdata[9]`` slow and
``ahb_hrdata[10]`` fast).

The GDS of this run has the SHA-256 checksum
``07a207e7169544dad32271a382ae2398bfc65a275aa5be27b209d3371a729f4c``.
