Density screen over the tracker's line array
=============================================

The detailed router of runs route_r07 and route_r08 left most of its
markers in the 10 um bin at x 100 to 110 um, y 90 to 105 um, and run
grt_r01's global route used 95.2% of M2, 92.0% of M4 and 90.4% of M6 there
with no overflow. This run found which nets fill that bin, screened the
middle of the tracker's line array during global placement, and judged the
screen by a quick global route against the unchanged placement.

Cause
-----

``scripts/bin_nets.py`` lists the nets whose guides in grt_r01's database
cross the bin, with their driver and sink units (from the instance names,
followed through added buffers), the register or gate that drives them,
fanout, box and the gcell edges that each uses in the bin. 1,488 nets cross
it and 1,171 of them have pins inside. The bin's cells take 43% of its
area, no more than elsewhere in the band.

The bin lies in the middle of the tracker's 864 line registers
(``u_tracker/g_entry[*].line_q[*]``), which global placement laid out as a
grid 80 um wide (x 61 to 140 um) and 37 um tall (y 79 to 116 um). The 24
copies of one line bit lie in one row (the standard deviation of their y is
1.1 um) and each entry's 36 bits in one column (6 um in x), with the columns in no
particular order. Every bit's row therefore carries from west to east the
lookup line from ``u_issue/rd_op`` to 24 comparators, the allocated and
victim lines from ``u_resolve``, and the three 24-to-1 selects of the
entries' lines: the tracker's own ``act_line``, the invalidation unit's
``chosen_line`` and the issue unit's ``ack_set``. Their gates pair entries
that lie far apart in x. The 24 ``act_select`` registers sit at the west end
of the array (x 60 to 66 um), so each buffered select crosses the array to
reach its column. The invalidation unit's pending registers lie just south
of the array (y 52 to 76 um), and its select of the entries' lines lies
inside it.

============================================  ====  ==========  =========  =========  =========
nets in the bin, by what drives them           nets  pins in it  M2         M4         M6
============================================  ====  ==========  =========  =========  =========
entries' lines to the three selects            421   384         1402 35%   1199 32%   489 23%
tracker select and match gates                 345   266         656 16%    401 11%    370 17%
invalidation gates and pending registers       295   276         891 22%    198 5%     34 2%
``act_select`` fan-out (fanout 10, 45 um)      114   111         379 9%     540 14%    191 9%
``rd_op`` lookup line to the comparators       66    5           335 8%     577 15%    126 6%
allocated and victim lines from resolve        55    0           170 4%     462 12%    278 13%
issue unit                                     86    62          148 4%     104 3%     174 8%
reset                                          20    0           15 0%      76 2%      230 11%
clock (gated and free)                         42    40          8 0%       107 3%     16 1%
============================================  ====  ==========  =========  =========  =========

The figures are gcell edges along each layer's direction, counted from the
guides. They sum to about two thirds of the router's M2 usage in the bin,
because that figure also counts the power rails. The tracker's 24 clock
gates also sit in the bin (14 of them), each driving 47 registers spread by
field over the band, but their nets carry only 3% of its M4. On a cut at
x = 105 um through rows 80 to 110 um, 71% of the horizontal wire belongs to
nets less than 40 um wide, so the load is the array's own wiring, crowded
into its middle, rather than traffic between distant units.

Fix
---

``scripts/place_screen.tcl``, sourced in a copy of ``flow/place_global.tcl``
after the second global placement, finds the line registers, puts a partial placement
blockage of 50% density over a strip 40 um wide around their mean x and
over their rows, runs global placement again from the placed locations
(``-skip_initial_place``) and then removes the blockage.

Three details came out of the first attempts. Centred on the first
placement, made before the pins were placed, the screen missed the array by
13 um, so it is placed after the second. ``global_placement
-incremental`` skips a placement whose cells are all placed (GPL-0156), so
the screen does nothing with it. A partial blockage left in the database
makes ``check_placement`` fail after legalisation::

   [WARNING DPL-0004] Placed in rows check failed (355).
   [ERROR DPL-0033] detailed placement checks failed.

so the script removes it once the cells have spread.

Quick global route
------------------

Each placement was routed by ``scripts/quick_grt.tcl``: legalisation,
``set_routing_layers -signal M2-M7 -clock M4-M7``, an adjustment of 0.25 on
M2 to M7 and ``global_route -allow_congestion``. The timing of that route is
not usable, because the nets that placement repair buffers are still
unbuffered (-46.0 ns at 13,543 endpoints). The script therefore also runs
``repair_design``, legalises and routes again, and the table shows that
second route. Setup is estimated from the global route with ideal clocks
and no setup repair, so its worst paths are macro addresses. The baseline
is the global placement that was the input of grt_r01. Each session ran on
three threads.

=====================================  ==============  ===================  ==================
figure                                 baseline        screen, whole band   screen, array rows
=====================================  ==============  ===================  ==================
hot bin M2 / M3                        95.3% / 79.8%   80.3% / 61.5%        82.3% / 49.2%
hot bin M4 / M5                        92.0% / 73.2%   74.6% / 33.6%        74.6% / 36.5%
hot bin M6 / M7                        88.1% / 45.4%   74.2% / 37.7%        66.0% / 37.7%
worst 10 um bin, fullest layer         96.2% (M2)      94.6% (M2)           94.9% (M2)
10 um bins at 90% or more, M2/M4/M6    17 / 4 / 8      11 / 0 / 1           8 / 0 / 1
overflow                               0               0                    0
wire length                            944,585 um      974,584 um           956,751 um
setup WNS                              -386.5 ps       -452.5 ps            -385.0 ps
setup TNS, endpoints                   -85.1 ns, 461   -88.4 ns, 414        -78.7 ns, 369
slew and capacitance violations        96              75                   60
=====================================  ==============  ===================  ==================

The worst ten bins outside the macros (x and y of the lower left corner,
usage of M2, M4 and M6):

=================  ======================  ======================
baseline           screen, whole band      screen, array rows
=================  ======================  ======================
100 100  96/93/88  60 100  95/86/90        40 70  95/87/74
100 90  95/92/89   60 80  93/82/87         50 70  94/80/80
100 80  95/91/92   60 90  93/85/85         40 80  93/85/87
90 60  94/87/88    50 90  92/81/77         50 80  92/83/90
90 90  94/90/91    50 80  92/83/83         90 60  91/83/84
100 60  94/84/89   40 60  92/80/63         50 90  91/87/88
90 100  93/90/92   210 120  88/86/91       110 60  91/84/82
100 110  93/88/91  60 70  91/80/84         160 110  91/80/77
80 60  93/82/80    120 90  91/77/63        100 50  86/79/90
110 40  82/87/93   60 50  90/85/84         100 60  90/81/81
=================  ======================  ======================

The first screen covered the whole band between the macro rows. It cleared
the bin but pushed the address logic of the south row's ways away, and
setup lost 66 ps on those paths, with 3.2% more wire. Stopping the screen at
the array's rows kept the bin's M4 and M6 as low, left setup where it was
(1.5 ps better) and cost 1.3% of wire. The hottest bins now lie in the
tracker's west part (x 40 to 60 um, y 70 to 90 um), at 91 to 95% on M2, and
the bins at 90% or more on M4 and M6 fell from 12 to 1.

Full stages
-----------

The screen on the array's rows was then taken through flow/place.tcl,
flow/cts.tcl and flow/grt.tcl in a separate checkout on three threads, for
comparison with grt_r01 (setup -19.1 ps at 24 endpoints, hold -1.0 ps, 25
slew and capacitance violations, no overflow).

The stages took 40 min, 20 min and 30 min, and the global-route stage
reported::

   [INFO FLW-0811] global route: setup WNS -42.7 ps, TNS -2940.1 ps, 256 endpoints; hold WNS -26.3 ps, 74 endpoints; 0 slew and capacitance violations
   [INFO FLW-0812] after the repair: setup WNS 25.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS -6.1 ps, 4 endpoints; 0 slew and capacitance violations
   [INFO FLW-0813] routed again: setup WNS -25.9 ps, TNS -374.1 ps, 40 endpoints; hold WNS -6.1 ps, 4 endpoints; 6 slew and capacitance violations

Hold repair stopped at its buffer cap in both stages (FLW-0706, FLW-0814).
The final route has no overflow. In the hot bin it uses 83.3% of M2, 74.1%
of M4 and 68.3% of M6 (95.2%, 92.0% and 90.4% in grt_r01), and its worst
bin is at x 40 um, y 70 um with 94.4% of M2. Its wire length is 979,828 um
against 962,498 um. Setup after the final route
is 6.8 ps worse than grt_r01's, with 40 failing endpoints against 24, which
is within the spread of one route to the next. Hold is 5.1 ps worse, and
slew and capacitance violations fell from 25 to 6.

The screen is not in the flow. Run signoff_r03, on the unscreened placement
with the same scripts otherwise, routed with no marker after eight passes
(its global route read -21.7 ps and hold +2.7 ps), so the screen would
trade a clean route for worse global-route timing and a detailed route not
yet run. It stays in scripts/ for a netlist that routes less readily.

What was not checked
--------------------

The quick routes compare one placement of each kind, and grt_r01's record
shows about 9 ps of spread between one global route and the next on the
tracker's long nets. No detailed route, extraction or sign-off was run on
the screened placement, so its markers in the bin are not known. The scan
chains were stitched again on the new placement and their lengths (1,025
and 1,026 flops) were read from the log only. The cut and the net lists
were read on grt_r01's database, not on the screened one.
