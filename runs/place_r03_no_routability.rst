Global placement without the routability rounds
===============================================

Routability-driven placement had spent four rounds that it then discarded
(place_r02), with the weighted congestion near 1.03 throughout. This run
dropped ``-routability_driven`` and kept timing-driven placement. It also
picked up the RTL change that shortens the decode stage, with the same
build copy of the clock gate wrapper as place_r02.

Synthesis gave 87,798 cells, 79,514 without buffers and ties, 20.9% SLVT,
and an outline of 254.934 x 169.830 um.

Global placement still took 1,368 s. Most of it went into the two repairs
that timing-driven placement makes on the whole netlist, each removing and
inserting thousands of buffers::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0106] Timing-driven: worst slack -8.1e-10

==================  ============  ============
item                place_r02     place_r03
==================  ============  ============
global placement    1,500 s       1,368 s
detailed placement  315 s         152 s
and repair
failing endpoints   2,056         7
before repair
setup WNS, slow     -6.8 ps       0.5 ps
setup TNS, slow     -387.5 ps     0.0 ps
hold WNS, fast      -3.4 ps       -2.2 ps
cells after repair  87,421        84,813
SLVT                14.7%         14.7%
==================  ============  ============

The worst paths by stage after repair:

================  ==========  =====================================================
stage             slack (ps)  worst path
================  ==========  =====================================================
west input        310.0       ``mesh_in_flit[2]`` to ``u_mesh_in/flit_opcode[0]``
issue to macro    0.5         ``u_llc_if/valid[5]`` to way 6 ``addr_in[4]``
macro to RD       489.8       way 4 ``rd_out[52]`` to ``u_filter/dc_syndrome``
tracker match     23.3        ``u_filter/dc_syndrome`` through ``u_resolve`` to an entry's line
DC                159.8       ``u_filter/port_forward`` to ``u_resolve/ahead_victim_line``
outputs           242.5       ``u_mesh_out/flit_out[62]`` to ``mesh_out_flit[62]``
================  ==========  =====================================================

The slack moved with the RTL change as much as with the placer setting, so
the two are not separated here. The tracker-match path runs from the
syndrome registers through the resolve logic and a fanout of 31 into the
tracker entries, so it is the RTL's longest. The run is still too slow for
CI.
