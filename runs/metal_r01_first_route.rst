Release 1.2.1: the spare-gate patch and its first route (metal_r01)
===================================================================

Release 1.2.1 builds ``STATUS[4] EXPIRIES_SAT`` and ``ID`` 0x52464F03 from
release 1.2's spare gates alone. This run took eco/metal/patch_metal.tcl
and eco/route_layers.sh, by hand with the commands of eco/metal/physical.mk
on 8 threads, onto the release 1.2 database of run spares_r02, which does
not pass its own sign-off (its route leaves markers and two shorts, run
spares_r02). The run tests the ECO's steps; its database is not a release.

The patch
---------

The script finds its nets by name in the start database: the 16 D inputs
of the ``EXPIRIES`` counter flops (the counter's next value), the D inputs
of the read-data flops of bits 4 and 0, the read-transfer decode
(``u_regs/eco_expiries_net_023_``), the ``STATUS`` offset decode (the
output of ``u_regs/_2681_``) and the active-low ID read decode
(``u_regs/eco_expiries_net_057_``). It then takes the free spare of each
kind nearest to the pins it joins:

.. list-table::
   :header-rows: 1

   * - function
     - spares
   * - AND of the counter's next value: four NAND4 over four bits each, a NOR4 over them
     - ``spare_8_2_nand4``, ``spare_8_3_nand4``, ``spare_7_2_nand4``, ``spare_7_3_nand4``, ``spare_8_3_nor4``
   * - bit 4: NAND3 of read transfer, STATUS decode and saturation; the old bit inverted; NAND2 of both
     - ``spare_8_3_nand3``, ``spare_8_3_inv2``, ``spare_8_3_nand2``
   * - bit 0: the old bit inverted; NAND2 with the active-low ID decode
     - ``spare_8_2_inv2``, ``spare_8_2_nand2``

Ten spare gates are used, 9.6 to 30.0 um from the centre of the pins that
they join, and 35 nets change: the 16 counter nets, the three decodes, the
two old read-data nets, four tie nets, and ten new nets. No cell is added,
removed, moved or resized. On placement estimates at the slow corner, the
setup slack at the read-data flop of bit 4 goes from 13.2 to -44.1 ps, and
that of bit 0 from 38.5 to -11.4 ps, both on paths from ``ahb_hsel``; hold
stays above 58 ps at the fast corner. The estimates read much worse than
the extracted wires (run margins_r02 gave release 1.1's AHB read path
172.9 ps of setup slack at SS), so only the change, 57 and 50 ps, is
meaningful here; the sign-off times the routed wires.

The route
---------

No start net's M1 or M2 wire crosses the ten spares, so round 1 routed the
35 changed nets alone, with 80,587 held::

   eco: 0 start nets cross the new cells and are routed again
   eco: detailed routing ended with 1 markers in 862 s
   eco check: checking 35 rerouted nets in the area 125324 18080 181558 81010 (database units)
   eco check: 121 markers in the area, 12 touch a rerouted net, 12 nets to route again, in 58 s

The checker's area is a third of the die, and it took 58 s. Round 2 then
routed again both nets of each of the 12 markers.

ROUND2_RESULT

What was not run
----------------

No final database, GDS or sign-off of release 1.2.1 was made in this run,
and its views were not written.
