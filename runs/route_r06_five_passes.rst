Five routing passes
===================

This run took run route_r05's global route (the netlist that keeps
registers one to one, one site of padding beside every cell, a quarter of
each layer held back) through detailed routing, on 10 threads. The router
now stops after its fifth pass (``-droute_end_iter 4``) and writes its
markers after every pass. RTL c6bab37 is unchanged.

The stages before the global route were not run again. Their databases
are run route_r05's. Their recorded input hash of flow/load.tcl differs
from the committed file's, which took the padding line in the same commit
as run route_r05; what the difference was was not traced. The comment above the router's
call in flow/route.tcl, which said four passes, was corrected after this
run, and its database was kept.

Passes
------

=====  ==========  ===========  =======================
pass   route_r04   route_r06    route_r06 elapsed time
=====  ==========  ===========  =======================
1      41,369      33,528       31 min
2      10,344      6,742        46 min
3      8,756       5,369        33 min
4      1,326       208          21 min
5      575         26           9 min
=====  ==========  ===========  =======================

The whole stage took 8,452 s, against over four and a half hours for
route_r04's seven passes. Route_r04's long late passes came from a few
workers that ran for minutes each; in this run the fourth pass fell to 208
markers and the fifth ran in 9 minutes. Wire length is 818,116 um with
1,037,801 vias, and the antenna check found nothing (ASAP7 has no antenna
rules).

Where the markers lie
---------------------

``scripts/route_markers.py`` counts the markers of each pass by region,
from the die, macro and pin boxes that ``scripts/route_boxes.tcl`` writes.
After the second pass 6,708 of 6,742 lay in the logic band, and the
densest 10 um bins were at x 90 to 110 um, y 80 to 110 um::

   logic band     6708   M1 52, M2 3930, M3 1626, M4 844, M5 51, ...
   densest 10 um bins (x, y of the lower left corner):
        100     90  387
        100    100  253
        100     80  251

Most nets named in those bins belong to the tracker, the invalidation unit
and the entry lines between them (``u_tracker``, ``u_inval``,
``entry_line``), where every entry's line address meets the comparators.
The 26 markers left after the fifth pass are 12 on M2, 10 on M3, 3 on M4
and 1 on V2 (4 shorts on M2, 2 on M3, 2 on M4), and 18 of them lie in the
bin at x 100, y 80 um. The sign-off's DRC judges the GDS, which holds
them.

A lower placement density was tried on the same clock tree scripts
(``-density 0.52`` in place of 0.60, with 48.3% of the rows filled by the
padded cells). It spread the cells but left setup at -42.7 ps after the
clock tree and -94.9 ps after the global route (against +1.3 ps and
-75.6 ps), with 5% more wire. It was not routed in detail and is not kept.

Not done
--------

The hot spot is the cause that a next placement should act on, for example
by spreading only the tracker's comparators. The router was stopped on its
pass limit, not on convergence, so whether more passes would clear the 26
markers was not tried. The markers stand as they are, since the ECO stage
no longer routes (see run signoff_r01_first_whole_run).
