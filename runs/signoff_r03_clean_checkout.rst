Whole sign-off from a clean checkout, second
============================================

This run is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12
SIGNOFF_JOBS=10`` in a fresh clone of commit ab5ac9f with an empty build
folder, pinned to 12 cores: synthesis, every flow stage, the GDS, the
hand-off views and their checks, every check of ``signoff run`` in the
three modes at both corners, then the scan shift simulation, the
four-state reset simulation and the target checks. It took 4 h 18 min. RTL
c6bab37 is unchanged since run signoff_r02. The detailed route of this run
is called run route_r09 in runs.csv.

It is the first whole run with the flow changed since run signoff_r02: wire
estimates fitted to route_r07's extraction, repair on the global route's
parasitics and a fresh global route, macro clock buffers fed by arrival, no
non-default rule on the tracker's gated clock nets, no pass cap on the
detailed router (a watcher stops it when markers stop falling), and output
arcs of the timing models timed again on the database.

Stages
------

=============  ========  ===========  ===========  =========  ========  ======
stage          time      setup WNS    setup TNS    hold WNS   cells     SLVT
=============  ========  ===========  ===========  =========  ========  ======
synthesis      332 s                                          73,222
placement      1,779 s   -3.6 ps      -32.4 ps     -8.3 ps    75,883    18.7%
clock tree     1,871 s   -8.1 ps      -9.0 ps      -14.6 ps   78,668    18.3%
global route   1,618 s   -21.7 ps     -127.1 ps    +2.7 ps    79,656    18.1%
routed         4,711 s   -52.9 ps     -502.7 ps    +0.1 ps    79,656
ECO            466 s     -23.3 ps     -58.4 ps     +0.1 ps    79,656    18.2%
=============  ========  ===========  ===========  =========  ========  ======

Times are on 12 threads (placement includes global placement, 172 s).
Slack up to the global route is the flow's own estimate at the stage's end,
with both corners loaded. The routed and ECO rows are the ECO stage's
figures on its own extraction. The tree's hold repair reached its 1% buffer
cap (848 buffers, FLW-0706), and so did the global route's (FLW-0814)::

   [INFO FLW-0811] global route: setup WNS -25.6 ps, TNS -337.5 ps, 42 endpoints; hold WNS -15.8 ps, 63 endpoints; 45 slew and capacitance violations
   [INFO FLW-0812] after the repair: setup WNS 23.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 4.9 ps, 0 endpoints; 0 slew and capacitance violations
   [INFO FLW-0813] routed again: setup WNS -21.7 ps, TNS -127.1 ps, 10 endpoints; hold WNS 2.7 ps, 0 endpoints; 36 slew and capacitance violations

The final global route had no overflow on any layer (M2 at 48.6%). The
macro clock buffers, fed by arrival, put every macro clock pin within 16.6
ps of the mean register arrival at SS and 13.0 ps at FF on the tree's
estimate.

Detailed route
--------------

The router ended by itself with no marker after eight passes, in 76 minutes
with a peak of 33.5 GB. The watcher did not stop it.

=====  ========  ========  ============
pass   markers   minutes   in hot bin
=====  ========  ========  ============
1      31,945    23.3      not written
2      6,027     24.3      366
3      4,713     17.0      416
4      124       7.6       3
5      9         1.1       0
6      5         0.8       0
7      5         0.2       0
8      0         1.7       0
=====  ========  ========  ============

The hot bin is x 100 to 110 um, y 90 to 105 um, where run route_r07 left 50
of its 60 markers after five passes. Its global-route usage is the same as
before (``scripts/bin_usage.py`` on this run's global route)::

   layer     used  tracks   usage  full
   M2        6377    6698   95.2%   256
   M4        5058    5457   92.7%   204
   M6        3667    4097   89.5%   151

So the spot was not relieved by a change of structure. Against route_r07
the router met it with a global route made after repair, without the
gated trees' non-default rule, and with more passes, and passes 4 and 5
cleared it. Whether a later netlist routes clean in the same way is not
known; the watcher fails the stage if it does not.

The ECO stage swapped 67 cells between LVT and SLVT twins and moved no
wire, which took setup from -52.9 ps to -23.3 ps. C1's aim for the routed
database before the ECO, -30 ps, was missed by 22.9 ps, against -141.3 ps
in run signoff_r02.

Sign-off
--------

``signoff run`` took about 34 minutes on 10 jobs. Its first verdict was
``SIGNOFF FAIL``, 22 passed, because rows were now stale and the committed
views were run signoff_r02's::

   FAIL  rebuilt      0 of 3 items passed, 1 s
   FAIL  lvs          7 of 8 items passed, 508 s
           fail pending/shorts: nothing fails under the pending row kilgore_rfo:lvs:shorts: remove the row
   FAIL  slack        53 of 55 items passed, 603 s
           fail pending/hold/*: nothing fails under the pending row kilgore_rfo:slack:hold/*: remove the row
           fail setup/func/SS: -0.023335 ns (at least 0), u_llc_if/valid[7]$_SDFFE_PN0P_/QN to u_filter/g_half[0].g_way[0].u_way/g_256x64.u_macro/addr_in[0]; 3 of 17764 endpoints miss, by 0.05837 ns in all
   FAIL  routing      6 of 8 items passed, 1357 s
   FAIL  drc          3 of 5 items passed, 1612 s
   OPEN  electrical   16 of 19 items passed, 594 s
           fail slew/func/SS: 62 pins over; worst u_resolve/_4560_/B 0.4169 ns (at most 0.32), u_filter/_15819_/A 0.4168 ns (at most 0.32)
   OPEN  mutants      1 of 2 items passed, 1756 s
   SIGNOFF FAIL kilgore_rfo (not signed off): 22 passed; failed: routing, drc, lvs, slack, rebuilt; open: mutants, electrical

Routing, DRC (on the deck's 89 of 442 windows), LVS and hold had nothing
left to fail. ``make views_commit`` then copied this run's views into
views/, and commit 560c68f removed the routing, DRC, LVS and hold rows and
both macro clock window rows, and gave the setup, slew and mutant rows this
run's figures. ``signoff run --record`` was run again in the same clone at
that commit, on the same databases; the result is below.

::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 492 s
   OPEN  electrical   16 of 19 items passed, 637 s
   OPEN  slack        53 of 54 items passed, 641 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  rtl          7 of 7 items passed, 2178 s
   SIGNOFF OPEN kilgore_rfo (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: frozen, antenna, levels, faults, record

It took about 36 minutes. runs/signoff.csv is from it: 101.8 mW at TT on
the functional workload, 814,080 um of wire, IR drop 2.28% on VSS (at the
tracker payload macro) and 1.86% on VDD (at the hint queue macro), hold
+0.13 ps at worst. The lock check passed in this clone, which had the
locked limits beside it.

The three setup misses are all from ``u_llc_if/valid[7]`` to the address
pins of ways 0 and 5 of set half 0 (-23.3, -19.1 and -15.9 ps), the LLC
interface's valid bits reaching the north-west macros across the die. The
62 slew pins lie at the slow corner only.

Mutants stay at 25 of 30 in both sign-off runs. In the recorded run the
five survivors are those of run signoff_r02. In the first run the filter's
read-stage words were proved equivalent and the LLC result queue's write
address with bit 2 inverted survived, which runs signoff_r02 and the
recorded run caught, with the same RTL and bench. Why those outcomes vary
was not traced. The pending row for mutants was reworded after the
recorded run to say so; its key is unchanged.

Own checks
----------

* scan shift: PASS, 8 chains of 1,025 and 1,026 flops, pattern and flush.
* four-state: PASS after 2 and 16 cycles of reset, synthesised and final
  netlists.
* targets: PASS every target. Utilisation 53.02%, SLVT 18.23% of cells,
  port registers within 20.0 ps (SS) and 15.1 ps (FF) of the mean register
  arrival, macro clock pins within 19.2 ps (SS) and 12.1 ps (FF), against
  38.5 ps and 32.3 ps in run signoff_r02.
* views: both models pass their check (0.2 ps at SS and 0.1 ps at FF at
  worst); GDS SHA-256 ``27b453a1...b67b84d``.
