First placement of the full design
==================================

This run took the RTL with the lookup pipeline and the top through every
stage up to detailed placement and timing repair. The RTL's clock gate
wrapper names ``ICGx1_ASAP7_75t_R``, which is not among the LVT and SLVT
libraries that the flow maps to, so the run read a build copy of that one
file with ``ICGx1_ASAP7_75t_L`` in its place. Everything else is as
committed.

Synthesis gave 89,012 cells, of which 80,800 are logic cells once the 8,199
buffers and 13 ties are left out, with 9,722 flops and 21.0% SLVT. That is
62% over the planned 50,000 cells at 40 tracker entries, and the outline
came out at 256.122 x 170.640 um. Every flop was swapped for its scan twin,
and the eight chains came out at 1,215 or 1,216 flops.

Global placement, timing-driven and routability-driven, took 1,500 s. Its
four routability rounds never reached their target and were thrown away::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0344
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Timing repair after detailed placement started from 2,056 failing endpoints
and left the worst at -6.8 ps. Slack is at the slow corner with wires
estimated from placement, ideal clocks, 30 ps of uncertainty and the 5% and
10% derates.

================  ==========  =====================================================
stage             slack (ps)  worst path
================  ==========  =====================================================
west input        308.8       ``mesh_in_flit[3]`` to ``u_mesh_in/flit_opcode[1]``
issue to macro    -0.2        ``u_mesh_in`` parked flag to way 1 ``addr_in[0]``
macro to RD       504.9       way 4 ``rd_out[45]`` to ``u_filter/dc_syndrome``
tracker match     -6.8        ``u_filter/dc_syndrome`` to an entry's timer
DC                124.6       ``u_filter/dc_syndrome`` to ``u_resolve/inval_targets``
outputs           228.7       ``u_mesh_out/flit_out[6]`` to ``mesh_out_flit[6]``
================  ==========  =====================================================

The target of -62 ps was met. TNS was -387.5 ps, hold at the fast corner
-3.4 ps before the clock tree, and SLVT 14.7% of 87,421 cells. Global
placement at 25 minutes alone is over the time that CI allows, which the
next runs address. The early sign-off run and the floorplan check were not
run on this database.
