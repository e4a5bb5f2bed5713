Whole sign-off from a clean checkout
====================================

This run is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=10
SIGNOFF_JOBS=10`` in a fresh clone of commit 4255bb2 with an empty build
folder: synthesis, every flow stage, the GDS, every check of ``signoff run``
in the three modes at both corners, then the scan shift simulation, the
four-state reset simulation and the target checks. It took 3 h 59 min.
RTL c6bab37 is unchanged. The detailed route of this run is called run
route_r07 in runs.csv.

Slew repair after power recovery
--------------------------------

A first clean run at commit 0d914ab was stopped in its clock tree stage,
because its placed database showed the cause of run signoff_r01's 7,321
scan enable slew misses. The scan enable net was a chain of BUFx2 cells,
each driving about fifty SE pins::

   u_filter/.../u_collar/macro_addr[5]$_SDFF_PN0_/SE   320.00  394.52   (VIOLATED)
   slow violators on the placed database: 7,350 pins, about 430 ps

The placement stage repairs slew first and then runs ``repair_timing
-recover_power``, which downsizes buffers on paths with slack to spare and
does not hold their slew. The scan enable paths have microseconds of
slack. A second ``repair_design`` on that placed database found 165 nets
and left no slew miss, for 0.4% more area and no change in setup (-3.3 ps)
or hold (-8.7 ps). Commit 4255bb2 repairs slew again after power recovery
in flow/place.tcl, and before the setup repair in flow/cts.tcl, both with a
10% margin. In this run that repair found 232 nets and added 430 buffers.

Stages
------

=============  ========  ===========  ===========  =========  ========  ======
stage          time      setup WNS    setup TNS    hold WNS   cells     SLVT
=============  ========  ===========  ===========  =========  ========  ======
synthesis      337 s                                          73,222
placement      1,264 s   -3.3 ps      -22.6 ps     -8.7 ps    75,542    18.6%
clock tree     1,205 s   +1.2 ps      0.0 ps       +6.1 ps    84,962    16.7%
global route   360 s     -79.9 ps     -13.9 ns     -9.3 ps    84,962    16.7%
routed         7,388 s   -141.3 ps    -25.9 ns     -11.8 ps   84,962
ECO            393 s     -14.9 ps     -46.1 ps     -11.8 ps   84,962    17.0%
=============  ========  ===========  ===========  =========  ========  ======

Times are on 10 threads. Slack up to the global route is the flow's own
estimate at the stage's end. The routed and ECO rows are the ECO stage's
figures on its own extraction. The global route had no overflow on any
layer (M2 at 48.9%).

The detailed router's five passes left 34,017, 6,696, 5,276, 258 and 60
markers, in 31.5, 35.4, 25.8, 17.7 and 10.1 minutes, with a peak of 35.2 GB.
Run route_r06 had reached 26 on a global route that was not rebuilt in
the same way, so the last two passes vary from run to run. Of the 60
markers, 50 lie in the 10 um bin at x 100, y 90 um::

   route_markers: 60 markers in build/flow/route/route_drc.rpt
   logic band                          59   M2 36, M3 16, M4 7
        100     90  50

The nets named there are the tracker's, the invalidation unit's and the
entry lines between them, and also the gated clock nets of several tracker
entries (``u_tracker/g_entry[6].field_clk`` appears in 11 markers). In the
layout picture (runs/signoff_r02_routed.png) the spot shows as a bundle of
vertical wires. Cells there are not denser than elsewhere: a count of
placed pins in 10 um bins on the clock tree database gave 2,200 to 2,415
pins a bin across the busiest bins, with that spot at 2,249 to 2,320. The
congestion comes from the wires that cross it.

The ECO stage swapped 181 cells between LVT and SLVT twins and moved no
wire. The final stage placed filler, and the GDS was streamed.

Sign-off
--------

``signoff run`` took 2,364 s on 10 jobs. Its verdict was ``SIGNOFF FAIL``,
with 21 checks passed, because the DRC deck found a rule that the pending
list did not yet name::

   FAIL  drc          3 of 5 items passed, 1854 s
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (103.67, 95.39) ...
   SIGNOFF FAIL kilgore_rfo (not signed off): 21 passed; failed: drc; open: mutants, routing, lvs, slack, electrical

The lock check was not applicable in the clone's folder, which has no
locked copy beside it. It passes in the working checkout.

==========  =================================  =================================
check       run signoff_r01                    this run
==========  =================================  =================================
setup, SS   -9.4 ps at 1 endpoint              -6.5 ps at 1 endpoint
hold        -5.0 ps at 1 endpoint (FF)         -2.9 ps at 1 endpoint (TT),
                                               -11.8 ps at 4 endpoints (FF)
slew, SS    8,111 pins, worst 472.6 ps         251 pins, worst 445.7 ps
slew, FF    35 pins                            28 pins
routing     26 markers, 7 shorts               44 markers, 10 shorts
DRC         2 M4.S.1                           2 M4.S.1, 2 M4.S.2
LVS         4 shorts                           8 shorts
wire        818,120 um                         819,153 um
power       101.98 mW                          102.02 mW
IR drop     passes                             2.28% (15.95 mV)
==========  =================================  =================================

The slack, routing and electrical figures are the command's. The 251
slew pins are spread over the logic, about 100 of them in u_filter and
50 in u_issue, and come from the routed wires, which the ECO does not
repair. The scan enable pins no longer appear.

The pending rows were rewritten from these figures, with a new row for
M4.S.2, and ``signoff run signoff/kilgore_rfo.toml -j 10 --record`` was run
again on the same databases, in the same clone at the commit that holds
the rows, with the locked limits beside it. That verdict is the one in
runs/signoff.csv::

   SIGNOFF OPEN kilgore_rfo (not signed off): 22 passed; open: mutants, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

=================  =========================================================
script             result on the final database
=================  =========================================================
scan_shift         PASS: all 8 chains shifted the pattern and the 0011 flush
four_state         PASS: every control output known in all 578 cycles after
                   2 and 16 cycles of reset, on the synthesised and final
                   netlists
check_targets      PASS utilisation 53.80%, SLVT 16.96% of cells, 8 chains
                   of 1,025 and 1,026 flops, port registers within 15.8 ps
                   (slow) and 12.5 ps (fast) of the mean register arrival;
                   FAIL macros at the slow corner (17 of 21 within 30 ps,
                   worst 38.5 ps) and now at the fast corner too (19 of 21,
                   worst 32.3 ps)
=================  =========================================================

Hand-off views
--------------

``make views`` ran in the same clone on the final database after the
sign-off. Every view was written. The views' own check passed at the slow
corner (largest clock-to-output difference 4.8 ps) and failed at the fast
corner at 1 of 172 outputs, against 6 in run signoff_r01::

   FAIL ahb_hrdata[17]: the model's clock-to-output 239.7 ps differs from the database's 245.4 ps by more than 2%

Not done
--------

Hold, the last setup endpoint and the routed slew misses need new or
larger cells, and so an ECO route that keeps the other wires. The hot spot
needs a change to the placement or the tracker's clock gates, so that the
gated clock nets and the entry lines do not cross in one place. The macro
clock window needs the macro clock buffers to be driven from a point of the
tree chosen by arrival rather than by distance. None of these was tried in
this run.
