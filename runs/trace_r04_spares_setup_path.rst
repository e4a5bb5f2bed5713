Release 1.2: where the worst setup path lost 1.9 ps (trace_r04)
================================================================

The worst setup path of the functional mode at SS is the same in releases
1.1 and 1.2. It starts at ``u_issue/rd_op[17]``, runs through the filter's
rd_op buffer tree (``u_filter/_15679_`` to ``_15683_``) and ends at
``u_filter/dc_difference[4][6]``. The spare gates of release 1.2 took its
slack from +0.336 ps to -1.602 ps. The spare placement had kept every spare
clear of the M1 and M2 wires of the nets on paths with less than 30 ps of
slack, so the tree's nets ``u_filter/_10253_`` to ``_10255_`` were held this
time. The path was timed stage by stage on both databases to find where the
1.9 ps went.

What was run
------------

Release 1.1's ``build/eco/final/kilgore_rfo.odb`` from the clean checkout of
run signoff_r08 and release 1.2's ``build/spares/final/kilgore_rfo.odb`` were
timed in openroad 26Q2 with scripts/analysis/path_delays.tcl, each with the
SS SPEF that its sign-off extracted (``kilgore_rfo_eco`` and
``kilgore_rfo_spares``). scripts/analysis/eco_path.sh names release 1.0 and
1.1, so the two sessions and scripts/analysis/path_compare.py were called
directly, with the same settings (func mode, 3 threads, the spares'
``new_cells.txt`` as the list of new cells, and release 1.2's
``route_r2/rerouted_nets.txt`` as the list of rerouted nets)::

   ANALYSIS_MODE=func CONSTRAINTS_DIR=constraints ANALYSIS_ODB=<odb> ANALYSIS_SPEF=<SS.spef> \
     openroad -no_init -no_splash -threads 3 -exit scripts/analysis/path_delays.tcl
   python3 scripts/analysis/path_compare.py --start <1.1 out> --final <1.2 out> \
     --start-def <1.1 DEF> --final-def <1.2 DEF> --rerouted build/spares/route_r2/rerouted_nets.txt ...

Two short readers were added for this run. scripts/analysis/spef_nets.py reads the
two SPEFs and lists each path net's ground and coupling capacitance with
the change per neighbouring net. scripts/analysis/parallel_runs.py reads the two final DEFs
and lists the same-layer wires that run beside a chosen net, with their
length and spacing. Each session took about 1.5 minutes. They reproduce the
sign-off's slacks::

   [INFO FLW-0972] worst setup path u_issue/rd_op[17]$_SDFF_PN0_/QN to u_filter/dc_difference[4][6]$_SDFF_PN0_/D, 0.3 ps
   [INFO FLW-0972] worst setup path u_issue/rd_op[17]$_SDFF_PN0_/QN to u_filter/dc_difference[4][6]$_SDFF_PN0_/D, -1.6 ps

Where the time went
-------------------

.. list-table:: The path's totals, ps
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - change
   * - launch clock arrival at ``rd_op[17]/CLK``
     - 312.613
     - 316.278
     - +3.665
   * - data path, CLK to D
     - 1174.384
     - 1174.501
     - +0.118
   * - data arrival at D
     - 1486.996
     - 1490.779
     - +3.783
   * - capture clock arrival at ``dc_difference[4][6]/CLK``
     - 1529.382
     - 1531.171
     - +1.789
   * - clock reconvergence pessimism
     - 12.255
     - 12.300
     - +0.045
   * - library setup time
     - -24.305
     - -24.295
     - +0.011
   * - slack
     - 0.336
     - -1.602
     - -1.938

This time the data path is not the cause. It gained 0.12 ps in all, and no
net of the rd_op tree changed by more than 0.15 fF. The loss is clock skew.
The launch clock arrives 3.67 ps later and the capture clock only 1.79 ps
later, which costs the path 1.88 ps. The stages that changed by 0.05 ps or
more, from path_compare.py::

   part     pin                       kind  before   after  change  net
   launch   clkbuf_0_clk_regs/Y       cell  30.444  30.934  +0.490  load 12.744 -> 14.132 fF
   launch   clkbuf_1_0_0_clk_regs/A   wire   4.222   5.250  +1.028  clknet_0_clk_regs held, 12.138 -> 13.526 fF
   launch   clkbuf_1_0_0_clk_regs/Y   cell  30.957  32.064  +1.106  load 7.907 -> 8.582 fF, input slew 25.8 -> 28.7 ps
   launch   clkbuf_2_1_0_clk_regs/A   wire   5.048   5.494  +0.446  clknet_1_0_0_clk_regs held, 7.301 -> 7.976 fF
   launch   clkbuf_2_1_0_clk_regs/Y   cell  30.516  31.030  +0.514  load unchanged, input slew 23.3 -> 25.0 ps
   capture  clkbuf_0_clk_regs/Y       cell  27.192  27.643  +0.451  load 12.159 -> 13.547 fF
   capture  clkbuf_1_1_0_clk_regs/A   wire   2.846   2.941  +0.094  clknet_0_clk_regs held
   capture  clkbuf_1_1_0_clk_regs/Y   cell  27.450  28.048  +0.598  load 7.431 -> 7.722 fF
   capture  clkbuf_2_2_0_clk_regs/Y   cell  25.571  25.802  +0.231  load 5.174 -> 5.357 fF

The root buffer ``clkbuf_0_clk_regs`` is common to both ends, so its
0.49 ps mostly cancels. Below it, the launch side (the west arm of
``clknet_0_clk_regs`` and ``clknet_1_0_0_clk_regs``) gained 3.18 ps and the
capture side (the east arm and ``clknet_1_1_0``, ``clknet_2_2_0``) gained
1.34 ps. None of these clock nets was routed again, and their DEF wiring is
the same text in both releases. Each gained coupling to new wires laid
beside it.

.. list-table:: New coupling on the clock trunk, fF (SS SPEFs)
   :header-rows: 1

   * - clock net (side)
     - total change
     - largest new neighbours
   * - ``clknet_0_clk_regs`` (root, M4 at y 85.5 um)
     - +1.388
     - start nets routed again on the west arm, x 92.8 to 120.4 um: ``entry_line[400]`` +0.609, ``u_tracker/_07751_`` +0.574, ``u_tracker/_07713_`` +0.567, ``u_inval/_03955_`` +0.270, ``entry_line[252]`` +0.181, ``u_issue/_0457_`` +0.161, ``u_issue/_0466_`` +0.100; tie net ``spare_8_4_low`` +0.110 on the east arm
   * - ``clknet_1_0_0_clk_regs`` (launch)
     - +0.675
     - tie net ``spare_3_4_low`` +0.611 (6.2 um of M4 at x 64.5 to 72.4 um), ``entry_line[400]`` +0.459, ``spare_4_4_low`` +0.103
   * - ``clknet_1_1_0_clk_regs`` (capture)
     - +0.291
     - ``u_filter/_00204_`` +0.164, ``u_filter/_07468_`` +0.106, ``u_filter/_07417_`` +0.099, ``spare_9_4_low`` +0.079
   * - ``clknet_2_2_0_clk_regs`` (capture)
     - +0.183
     - ``u_filter/_07468_`` +0.193, ``u_filter/_10443_`` +0.078

The DEFs show how. The clock trunk carries the rule ``CTS_NDR_1``, which
asks for 48 nm of spacing on M4, twice the layer's 24 nm. In release 1.1
the nearest wire beside the trunk lies two tracks away (96 nm centre to
centre). In release 1.2 the rerouted wires run on the very next M4 track,
48 nm from the trunk's centre, which leaves the default 24 nm of spacing::

   clknet_0_clk_regs beside entry_line\[400\]: 5.96 um (release 1.1: none)
       M4   3.35 um at 0.048 um, x 93.36-96.70 y 85.548
   clknet_0_clk_regs beside u_tracker/_07751_: 5.59 um (release 1.1: 5.26 um at 0.144 um)
       M4   3.02 um at 0.048 um, x 109.38-112.40 y 85.452
   clknet_0_clk_regs beside u_tracker/_07713_: 6.80 um (release 1.1: none)
   clknet_1_0_0_clk_regs beside spare_3_4_low: 6.16 um (release 1.1: none)
       M4   4.21 um at 0.048 um, x 68.19-72.41 y 85.452

Cause
-----

The 1.9 ps were lost to coupling on the clock's root trunk, not to the
rd_op tree. The clock trunk runs along the die's middle on M4 (y 82.0 to
85.8 um, x 54.7 to 200.1 um). The spares' row 4 sits on that line (tie cells
at y 78.6 to 87.5 um), so many of the start nets that crossed a spare and
several tie nets were routed again right beside it. The route stage holds
every other net as fixed special wiring with the rule's width
(eco/hold_routed.py), but fixed wiring carries only the layer's default
spacing. The router therefore did not see the clock rule's double spacing
and filled the tracks next to the trunk. The launch side of the trunk
gained 2.46 fF from seven rerouted start nets and 0.71 fF from two tie
nets, while the capture side gained less. The skew between
``rd_op[17]`` and ``dc_difference[4][6]`` moved by 1.88 ps against the
path, and the data path added 0.12 ps. The tight-net list held only data
nets, so no clock net was protected. The route's checker reported no
marker on the trunk (release 1.2's 35 markers are elsewhere).

The other near-critical endpoints show the same pattern. Of the 37
endpoints below 30 ps in release 1.1, 30 lost more than 0.5 ps (mean
-1.5 ps), and the whole design lost 0.38 ps on average. This run did not
check whether every one of these losses comes from the trunk.

.. list-table:: The ten worst setup endpoints of release 1.2, func mode, SS, ps (sign-off's slack rows)
   :header-rows: 1

   * - endpoint
     - release 1.1
     - release 1.2
     - change
   * - ``u_filter/dc_difference[4][6]``
     - 0.336
     - -1.602
     - -1.938
   * - ``u_filter/dc_raw[4][58]``
     - 9.370
     - 6.841
     - -2.529
   * - ``u_filter/dc_difference[0][6]``
     - 10.828
     - 9.220
     - -1.608
   * - ``u_inval/inv_message[54]``
     - 12.195
     - 11.307
     - -0.888
   * - ``u_tracker/hint_count[2]``
     - 14.655
     - 13.681
     - -0.974
   * - ``u_filter/dc_difference[5][3]``
     - 17.962
     - 15.571
     - -2.391
   * - way 5, half 0 macro ``addr_in[7]``
     - 14.671
     - 15.637
     - +0.966
   * - way 4, half 0 macro ``addr_in[7]``
     - 15.153
     - 16.083
     - +0.930
   * - ``u_filter/dc_difference[4][0]``
     - 18.609
     - 16.637
     - -1.972
   * - ``u_filter/dc_raw[0][30]``
     - 20.787
     - 18.613
     - -2.174

The same ten endpoints are the ten worst of release 1.1, in a slightly
different order. Six of them start at ``rd_op[17]`` and lost 1.6 to 2.5 ps.

Fix within release 1.2's rules
------------------------------

The clock nets stay as they are, and no start cell moves. Only the
rerouted wires and the tie nets change.

1. Hold every net that carries a non-default rule with its rule's spacing.
   eco/hold_routed.py can widen each held shape of such a net by the rule's
   extra spacing on each side (24 nm on M4 and M5, 18 nm on M1 to M3,
   32 nm on M6 and M7 for ``CTS_NDR_1``), or lay an obstruction of that
   size beside it, so that the router leaves the next track free.
2. Route again the nets that now run on the next track of the trunk. On
   ``clknet_0_clk_regs`` these are ``entry_line[400]``, ``entry_line[252]``,
   ``u_tracker/_07751_``, ``u_tracker/_07713_``, ``u_inval/_03955_``,
   ``u_issue/_0457_``, ``u_issue/_0466_`` and ``spare_8_4_low``. On
   ``clknet_1_0_0_clk_regs`` they are ``spare_3_4_low``, ``spare_4_4_low``
   and ``entry_line[400]``. On the capture side they are
   ``u_filter/_00204_``, ``_07468_``, ``_07417_``, ``_10443_`` and
   ``spare_9_4_low``.
3. Keep tie nets on M1 to M3. A tie net joins cells of one group a few
   micrometres apart and has no reason to reach the M4 trunk layer, as
   ``spare_3_4_low`` now does for 6.2 um.
4. Add the clock nets above the leaves (``clknet_0`` to ``clknet_6``) to the
   tight-net list, so that the spare placement also keeps its cells clear
   of their M1 and M2 wires.

With the new coupling removed, the clock would return to release 1.1's
arrivals and the path to about +0.2 ps (release 1.1's +0.34 ps less the
0.12 ps that the data path gained). This figure is an estimate. No fixed
database was built or timed.

What was not checked
--------------------

Only this one path was compared stage by stage. The other endpoints in the
table were read from the sign-off's ``sta.tsv`` slack rows. The text
report ``setup.rpt`` lists only the five worst paths. The sessions read the
LVT and SLVT libraries and not the RVT files that the sign-off also loads,
but they match the sign-off's slacks to 0.1 ps. Coupling is read as grounded
capacitance, as a plain read_spef in OpenSTA reads it, so the figures hold no
crosstalk delay, and a crosstalk analysis would charge the trunk more. It was
not checked whether the route's checker reports a spacing breach of a
non-default rule at all. The FF corner, hold and the other modes were not
looked at. The fixes above were not tried.
