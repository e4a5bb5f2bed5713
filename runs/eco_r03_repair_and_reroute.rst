ECO by repair on the extracted wires and a second route
=======================================================

This run took run signoff_r03's routed database (its route stage, run
route_r09) through a trial ECO, ``scripts/eco_reroute.tcl`` in place of the
flow's ECO stage, on 12 threads pinned to 12 cores, in a separate build
folder: repair of slew, setup and hold on
the extracted wires, legalisation of the new and resized cells with every
other cell locked, a fresh global route and a whole detailed route of the
changed placement, extraction, and threshold-voltage swaps for what the new
wires lost. It took 6,393 s, 77 minutes of it in the detailed router. A
second script, ``scripts/eco_patch.tcl``, then took the last slew and hold
misses by swaps alone (391 s). The timing closed at sign-off, but the
database had lost the router's patches, and routing, DRC and LVS failed
(see the last section). The flow keeps run signoff_r03's ECO.

Why the design is routed again
------------------------------

Routing only the changed nets among the kept wires was tried three ways in
run eco_r02, and once more in this run: the hold and slew patch below first
inserted 4 buffers, took the wires off 15 nets (8 changed, 7 beside them)
and gave guides only to those. The router's first pass reached 3,433,555
markers at 80% of the die after 20 minutes, as in eco_r02's third try with
2,497 nets, so the run was stopped. Whatever the router does with a
database whose other nets keep their wires but lose their guides, it does
not route a small change cleanly here, and the cause is still not found.
The trial therefore routes the whole design again from the repaired
placement, which is the path that the routing stages take and that
converged in run route_r09. The other nets' wires are not kept, so a later
metal-only ECO could not be built on it.

Results
-------

=================================  ===========  ===========  =========  ===========  ==============
step                               setup WNS    setup TNS    failing    hold WNS     slew and cap.
=================================  ===========  ===========  =========  ===========  ==============
routed (route_r09), extracted      -52.9 ps     -502.7 ps    40         +0.1 ps      62
after the repair (estimate)        +4.8 ps      0            0          +8.0 ps      0
routed again, extracted            -26.3 ps     -47.7 ps     4          -3.2 ps      6
after 3 threshold-voltage swaps    -3.9 ps      -7.2 ps      2          -3.2 ps      6
after the patch's 2 swaps          -3.9 ps      -7.2 ps      2          +0.3 ps      0
=================================  ===========  ===========  =========  ===========  ==============

All figures are the flow's own timing with the flow's constraints, at the
slow corner for setup and slew and the fast corner for hold. The repair
inserted 145 buffers in 91 nets and resized 17 cells for slew (97 pins over
the limit less a 15% margin), resized 134 cells for setup (45 up, 89
threshold-voltage swaps) with 28 buffers and 23 pin swaps (76 endpoints
under a 10 ps margin), and inserted 2 hold buffers (68 endpoints under an
8 ps margin). 379 new or resized cells were legalised.

The second global route had no overflow (M2 at 48.6%, 959,792 um). The
detailed router ended with no marker after eight passes:

=====  ========  =========
pass   markers   minutes
=====  ========  =========
1      32,013    22.2
2      5,888     24.5
3      4,731     16.8
4      139       9.8
5      2         1.6
6      1         0.2
7      1         0.2
8      0         1.8
=====  ========  =========

Peak memory was 35.2 GB. The repair's estimate missed the routed wires by
up to 31 ps of setup and 11 ps of hold on a few paths, and raised 6 pins
of one tracker net to 327 ps. The trial's own swaps took setup back
to the two paths below. The patch script sped up the driver of that net
(``u_tracker/_15272_``, NAND2x1 from L to SL) and the clock buffer of
set half 1's replacement macro (``clkbuf_macro_17``, BUFx10 from L to SL),
whose write enable missed hold by 3.2 ps.

The two setup misses left are paths from the ``bist_mode`` input, which
the flow's constraints leave free with a 500 ps input delay, to the write
data of two filter macros. Every sign-off mode holds ``bist_mode``
constant (0 in func and shift, 1 in bist), so no sign-off check times
them; every cell on the worse path is already SL. The next worst endpoints
in the flow's timing were +1.9 ps (also from ``bist_mode``) and +3.5 ps
(``u_filter/dc_difference[4][6]``).

=======================================================================  ===========  =======
worst setup endpoints after the patch (slow)                             from         slack
=======================================================================  ===========  =======
``u_filter/g_half[1].g_way[2]`` macro ``wd_in[52]``                      bist_mode    -3.9 ps
``u_filter/g_half[0].g_way[0]`` macro ``wd_in[58]``                      bist_mode    -3.3 ps
``u_filter/g_half[0].g_way[0]`` macro ``wd_in[29]``                      bist_mode    +1.9 ps
``u_filter/g_half[1].g_way[0]`` macro ``wd_in[46]``                      bist_mode    +3.0 ps
``u_filter/dc_difference[4][6]``                                         filter read  +3.5 ps
=======================================================================  ===========  =======

=======================================================================  =======
worst hold endpoints after the patch (fast)                              slack
=======================================================================  =======
``u_filter/g_half[1].u_replacement`` macro ``we_in``                     +0.3 ps
``u_filter/g_half[1].g_way[6]`` macro ``addr_in[3]``                     +3.1 ps
``u_tracker/g_entry[22].line_q[17]`` scan input                          +3.2 ps
``u_tracker/g_entry[23].kind_q[1]`` scan input                           +4.9 ps
=======================================================================  =======

The setup endpoints are read from the trial's database with the
route's extraction and the hold endpoints after the patch; both come from
sessions run beside the stages and not kept. One run of the patch script
ended with exit status 1 after writing its database and reports, with no
error in its log; run again with a closing progress line added, it ended
with status 0 and the same swaps and figures. The cause was not found.

Sign-off of the result (run signoff_r04)
----------------------------------------

The two databases were copied into the build folder of run signoff_r03,
in place of its ECO stage, and ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=12 SIGNOFF_JOBS=10`` was run there at commit a7a65da, with
the stages through the detailed route kept from run signoff_r03 (their
input hashes were unchanged). Filler, GDS and views took 41 minutes and
``signoff run`` 36 minutes. The verdict was ``SIGNOFF FAIL``, 25 checks
passed, routing, DRC and LVS failed and mutants open::

   PASS  electrical   19 of 19 items passed, 1030 s
   PASS  slack        54 of 54 items passed, 1039 s
   FAIL  lvs          6 of 7 items passed, 639 s
   FAIL  drc          2 of 8 items passed, 1962 s
   FAIL  routing      5 of 21 items passed, 2603 s
   SIGNOFF FAIL kilgore_rfo (not signed off): 25 passed; failed: routing, drc, lvs; open: mutants

=====================  ================  ================
figure                 signoff_r03       signoff_r04
=====================  ================  ================
setup slack (SS)       -23.3 ps          +3.5 ps
hold slack             +0.1 ps           +0.3 ps
slew pins over limit   62                0
router rule checks     0                 37,786
wire length            814,084 um        812,908 um
cell area              10,337.3 um2      10,371.2 um2
power                  101.8 mW          101.8 mW
=====================  ================  ================

The rule violations were 20,314 M2 minimum area, 9,388 M3 and 2,029 M4
corner spacing, 1,917 to 15 minimum area on M3 to M6, and a few end-of-line
and spacing items; the DRC deck found the same kinds (21,457 V1 enclosures
by M2, 3,117 M3 and 481 M2 corner spacings, 9 V1 spacings, 2 M4 spacings),
and the GDS lacked 5 M2 shapes of the database. The router had reported no
marker. The final DEF held no patch rectangle in its routing, where that of
run signoff_r02 held 145,545.

The cause was found afterwards on run route_r09's database: read, written
as DEF, extracted, and written again, its routing went from 142,864 patch
rectangles to none, and from 2,004,641 path segments to 225,060.
``extract_parasitics`` rewrites every wire of the database that it
extracts. The flow's own ECO writes a copy read afresh from disk, so it
never met this, but the trial wrote its routes after the extraction.
``scripts/eco_reroute.tcl`` now writes them before it, and
``scripts/eco_patch.tcl`` applies its swaps to a copy read afresh; neither
fix has been through a route and sign-off yet. runs/signoff.csv stays that
of run signoff_r03, whose flow is the committed one.

The fixed patch script was run once on run signoff_r03's own ECO database
(12 threads, 6 minutes). It made 6 swaps, took the slew misses from 62 to
36 pins at the slow corner and could not mend the setup miss of 23.3 ps,
whose path is SL throughout. Its database, written from the copy read
afresh, is the size of its input (142.6 MB, against 199.9 MB for one
written after the extraction). It was not signed off.
