Sign-off with the ECO's repair and second route in the flow
===========================================================

This run is the flow's new ECO stage (run eco_r04) and its swap patch on
run signoff_r03's routed database, then filler, the GDS, the hand-off
views and ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12
SIGNOFF_JOBS=10`` at commit ab356db, in signoff_r03's build folder. The
stages through the detailed route (run route_r09) were kept: their input
hashes did not change. The RTL is c6bab37, as since run signoff_r02.
Verdict: ``SIGNOFF OPEN``, 28 checks passed, mutants open. runs/signoff.csv
is from this run.

How it was run
--------------

The ECO stage is flow/eco.tcl: extraction of the routed wires; repair of
slew (15% margin), setup (10 ps margin) and hold (8 ps margin, 1% buffer
cap) on that extraction; legalisation of the new and resized cells with
every other cell locked; all signal and clock wires taken off; a fresh
global route and a whole detailed route, stopped by flow/route_watch.py if
markers stop falling; the routes written before the next extraction
(which rewrites the wires and drops the router's patch rectangles, the
cause of run signoff_r04's failure); extraction; and threshold-voltage
swaps applied to a copy of the rerouted database read afresh. The new
eco_patch stage (flow/eco_patch.tcl) extracts that database, speeds up the
drivers of pins over the slew limit and mends hold by swaps alone, keeps a
swap only if it makes setup and hold no worse, and applies the kept swaps
to a copy read afresh.

The ECO ran at commit 383dbe1, whose flow/eco.tcl differs from the
committed one only in its first comment line; the stage was not run again
for that line, and its database's date was set after its input hash was
brought up to the later commit. That commit also left the eco_patch rule
out of flow/flow.mk, so the first ``make views`` built filler and views
from the ECO database without the patch; it was stopped, and the patch,
filler, GDS and views were run again at commit aa0f0df. The whole chain
from a clean checkout is to be run as its own run.

Stages
------

==========================  ========  ===========  ===========  =========  ===========  =====
stage                       time      setup WNS    setup TNS    failing    hold WNS     slew
==========================  ========  ===========  ===========  =========  ===========  =====
routed (route_r09)                    -52.9 ps     -502.7 ps    40         +0.1 ps      62
ECO: after the repair                 +4.8 ps      0            0          +8.0 ps      0
ECO: routed again                     -26.3 ps     -47.7 ps     4          -3.2 ps      6
ECO: after 3 swaps          6,560 s   -3.9 ps      -7.2 ps      2          -3.2 ps      6
eco_patch: after 2 swaps    445 s     -3.9 ps      -7.2 ps      2          +0.3 ps      0
==========================  ========  ===========  ===========  =========  ===========  =====

Times are on 12 threads pinned to 12 cores. The figures are the flow's own
timing with the flow's constraints (slow corner for setup and slew, fast
for hold). The repair inserted 145 buffers in 91 nets and resized 17
cells for slew, resized 134 cells (45 up, 89 threshold-voltage swaps) and
inserted 28 buffers for setup, and inserted 2 hold buffers; 379 new or
resized cells were legalised. The second global route had no overflow
(959,792 um). The detailed router ended with no marker after eight passes
in 80.7 minutes, at 35.5 GB peak:

=====  ========  =========
pass   markers   minutes
=====  ========  =========
1      32,013    26.4
2      5,888     26.6
3      4,731     18.1
4      139       6.9
5      2         1.0
6      1         0.1
7      1         0.1
8      0         1.3
=====  ========  =========

Every timing figure and marker count matches the trial run eco_r03 on the
same database and thread count; the pass times differ, since another run
shared the machine. The patch swapped ``u_tracker/_15272_``
(NAND2x1, L to SL), the driver of the six slow pins, and
``clkbuf_macro_17`` (BUFx10, L to SL), the clock buffer of set half 1's
replacement macro, whose write enable missed hold by 3.2 ps. The two setup
misses left in the flow's timing run from the ``bist_mode`` input, which
the flow's constraints leave free; every sign-off mode holds it constant
(0 in func and shift, 1 in bist), so no sign-off check times them.

Filler took 60 s and the views about 40 minutes; both models passed their check
(0.1 ps at ``ahb_hrdata[9]`` slow, ``ahb_hrdata[10]`` fast).

Sign-off
--------

``signoff run`` took 42 minutes (2,547 s to its last check) and the own
checks about 13 minutes::

   PASS  lvs          7 of 7 items passed, 1041 s
   PASS  electrical   19 of 19 items passed, 1444 s
   PASS  slack        54 of 54 items passed, 1451 s
   PASS  ir           2 of 2 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 1813 s
   OPEN  mutants      1 of 2 items passed, 1968 s
   PASS  routing      6 of 6 items passed, 2547 s
   SIGNOFF OPEN kilgore_rfo (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

=========================  ================  ================
figure                     signoff_r03       signoff_r05
=========================  ================  ================
setup slack (SS)           -23.3 ps          +3.5 ps
hold slack                 +0.1 ps           +0.3 ps
slew pins over limit (SS)  62                0 (worst 300 ps)
router rule checks         0                 0
DRC (89 of 442 windows)    0                 0
LVS shorts and opens       0                 0
wire length                814,084 um        812,908 um
cells                      79,656            79,897
cell area                  10,337.3 um2      10,371.2 um2
utilisation                53.02%            53.10%
SLVT share                 18.23%            18.20%
power (TT, workload)       101.8 mW          101.8 mW
IR drop VSS / VDD          2.28% / 1.86%     2.28% / 1.86%
macro clock window SS/FF   19.2 / 12.1 ps    17.8 / 12.9 ps
port registers SS/FF       20.0 / 15.1 ps    25.5 / 19.1 ps
=========================  ================  ================

The worst setup path at SS runs from ``u_issue/rd_op[17]`` to
``u_filter/dc_difference[4][6]`` (+3.5 ps); the worst hold, 0.3 ps, is
the one the patch mended. The scan shift simulation passed on all eight
chains, the four-state reset simulation passed, and every target check
passed, the clock windows at both corners among them. The GDS has the
SHA-256 checksum ``e3586000a94d402898a5fa62542a15f290b52eb950c72d420f53e5fd59db9006``.

The only open check is the mutant score, 25 of 30 against a bar of 26,
with the same five survivors as in run signoff_r03 (see signoff/pending).

After the run: the mutant check alone (run mutants_r05)
-------------------------------------------------------

The bench's BIST fault run then gained two faults that act only from part
way through group 1 (the models' ``@<edges>`` suffix) and a check that the
fail bits of group 0's macros stay clear and those of group 1's are set. A
scratch copy of the RTL with survivor 7 failed the run, and the real RTL
passed. ``signoff run signoff/kilgore_rfo.toml -j 3 --only mutants`` at
commit d1e5d34 took 723 s on 3 cores and caught 26 of 30 (19 of 20 in
control); survivors 9, 15, 19 and 20 remain. It failed only because the
mutants row of signoff/pending then had nothing left to fail, and the row
was removed. The new bench run has not been through gate-level simulation
yet.

Repeatability of the stages before the ECO
------------------------------------------

A fresh clone of commit 383dbe1 with an empty build folder ran synthesis
through the detailed route on 12 threads beside this run (route 5,842 s,
no marker left). Its routed database is byte for byte the one of run
route_r09 that this run's ECO started from.
