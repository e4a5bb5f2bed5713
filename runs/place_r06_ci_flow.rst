The CI part of the flow, and repair buffers without supplies
============================================================

This run took the committed RTL and ``design.json`` (the clock gate wrapper
now names the LVT cell, so no build copy was needed) through the CI part of
the flow and then through detailed placement. Global placement was for wire
length only (place_r05), keeping the synthesis buffers.

Synthesis gave 75,589 cells, 68,463 without buffers and ties, 22.9% SLVT,
8,989 um2 (9,580 um2 with scan flops), and an outline of 246.294 x 164.160
um. Its 8,112 flops went into eight chains of 1,014 each, every one with
1,014 inversions, so each scan_out gives its scan_in's bits back true.

=========================================  ===========  ===============================
step (4 threads unless noted)              time         result
=========================================  ===========  ===============================
synthesis                                  402 s
floorplan                                  27 s
power grid and taps                        33 s         every supply connected
scan flop swap                             20 s         8,112 flops
global placement and scan stitching        168 s
floorplan check                            17 s         all checks passed
mode constraints (four sessions)           116 s        check_setup clean in every mode
mode check against broken constraints      67 s         2 of 2 fail as they should
floorplan check against broken databases   117 s        7 of 7 fail as they should
``signoff run --early`` (``-j 2``)         485 s        SIGNOFF PARTIAL, 5 checks passed
detailed placement and repair              646 s        setup WNS -3.6 ps
=========================================  ===========  ===============================

The CI part adds up to about 25 minutes on 4 threads, synthesis and the
early sign-off run taking half of it. In shift mode OpenSTA leaves 1,128
endpoints behind the clock gates unclocked, since their enables are held
at 1. They were counted apart and are not judged by the mode check, and the
sign-off's own run found every endpoint constrained::

   PASS  constrained  26 of 26 items passed, 482 s
   PASS  sdc          29 of 29 items passed, 483 s

After detailed placement every register-to-register stage met timing at the
slow corner, and the worst path was ``scan_en`` into a scan enable, timed at
the functional period because the flow leaves ``scan_en`` free:

================  ==========  =====================================================
stage             slack (ps)  worst path
================  ==========  =====================================================
west input        298.9       ``mesh_out_credit[2]`` to ``u_mesh_out/credit_return[2]``
issue to macro    0.9         ``u_llc_if`` request slot to way 5 ``addr_in[7]``
macro to RD       470.0       way 4 ``rd_out[43]`` to ``u_filter/dc_others``
tracker match     10.3        ``u_filter/dc_requester_position`` to an entry's valid flag
DC                44.7        ``u_filter/dc_requester_position`` to ``u_resolve/payload_ce``
outputs           235.0       ``u_mesh_in`` credit pulse to ``mesh_in_credit[1]``
any               -3.6        ``scan_en`` to an SE pin in ``u_mesh_out``
================  ==========  =====================================================

TNS was -158.0 ps, hold at the fast corner -1.1 ps before the clock tree,
and SLVT 22.6% of 77,396 cells, close to the 25% cap.

The floorplan check, run on this detailed placement, failed::

   check_floorplan: u_llc_if/rebuffer1830/VDD is on no supply net of its kind
   check_floorplan: FAIL supply_connections: 2572 supply pins off their nets

The cells that repair had added were never joined to ``VDD`` and ``VSS``.
``check_power_grid`` had passed all the same, since it judges only cells on
the supply nets. The placement stage now runs ``global_connect`` before it
writes the database, and holds the SLVT share to 25%.

The run that followed (place_r07) repeated this one with the supplies
joined. Its slack, cell count and Vt mix were the same to the last figure,
and the floorplan check then passed on the detailed placement, the full
power grid check included (141 s).
