Release 1.2.1: the spare-gate patch and its first route (metal_r01)
===================================================================

Release 1.2.1 builds ``STATUS[4] EXPIRIES_SAT`` and ``ID`` 0x52464F03 from
release 1.2's spare gates alone. This run took the first version of eco/metal/patch_metal.tcl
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

::

   eco: 12 nets of the checker's markers are routed again
   eco: detailed routing ended with 0 markers in 302 s
   eco check: 169 markers in the area, 13 touch a rerouted net, 12 nets to route again, in 93 s
   mend_corners: 13 patches on 8 nets for 13 markers; 0 markers left as they are
   eco check: 158 markers in the area, 0 touch a rerouted net, 0 nets to route again, in 95 s
   route_layers: 2 rounds, 47 nets rerouted, no marker on a rerouted wire

The route stage took 1,574 s in all, with the router at 862 s and 302 s.
The 13 markers after round 2 were all corner spacing, which the line-end
mend covers. 47 nets were routed: the 35 changed nets and 12 start nets
that round 2 released, within the goal of 60. No marker of the route
stage's checker lies on a rerouted wire of release 1.2.1; the markers
left on release 1.2's own rerouted wires are release 1.2's.

Sign-off probe
--------------

The final stage, eco/spares/keep_spares.tcl, the GDS and the scan tables
then ran by hand with the commands of eco/metal/physical.mk, and
``signoff run signoff/kilgore_rfo_metal.toml -j 4 --only
lock,frozen,equiv,rtl,slack,routing,lvs,electrical --out
build/signoff/metal_r01`` judged the database::

   PASS  frozen       4 of 4 items passed, 467 s
   FAIL  equiv        5 of 6 items passed, 558 s
         fail registers: 1 of 8219 registers' next states differ from the synthesised netlist: u_regs.ahb_hrdata[0]

   FAIL  lvs          6 of 7 items passed, 707 s
         fail shorts: 2 shorts: VSS to entry_line[292], u_filter/_02516_ to u_filter/_04503_
   PASS  electrical   19 of 19 items passed, 967 s
   FAIL  slack        52 of 54 items passed, 970 s
         fail setup/func/SS: -0.002114 ns (at least 0), u_issue/rd_op[17]$_SDFF_PN0_/QN to u_filter/dc_difference[4][6]$_SDFF_PN0_/D

The LVS shorts and the setup miss are release 1.2's (run spares_r02:
-1.6 ps on the same path; run trace_r04). The read path that the fix
lengthens meets setup at SS by 20.1 ps at ``u_regs/ahb_hrdata[4]`` and
60.7 ps at ``ahb_hrdata[0]``, both from ``ahb_htrans[1]`` (316.8 and
341.1 ps at FF), from the sign-off's slack rows. The rtl and routing
checks had not finished when the session's work was committed.

The frozen check holds ``base_layers`` (every cell, spare and fill cell in
its place), pins, pin order and outline to release 1.2's database. The
equivalence check found the fault of the ID bit: the script took the ID
read decode, which is not gated by the synchronous reset, while the
read-data flop's own input logic applies it, so in a reset cycle with an
ID read the bit would load 1. eco/metal/patch_metal.tcl now builds bit 0
as an AOI21 of the ID read decode, the registered reset and the old bit,
with an inverter after it (``spare_8_3_aoi21`` and ``spare_8_2_inv2``):
10 spares and 36 changed nets, and -52.2 ps on the same placement
estimates. That version has only been placed, not routed or judged.

What was not run
----------------

No views, margins or full sign-off of release 1.2.1 were made, and the
fixed patch was not routed.
