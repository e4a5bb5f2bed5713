Release 1.2: the first spare placements and routes (spares_r01)
================================================================

Release 1.2 places spare groups on release 1.1's final database (the
database of run signoff_r08, SHA-256 ``d9c6a18a...``, copied with its build
folder) and routes their tie nets with the start nets whose M1 or M2 wires
cross the spares, as release 1.1's route stage does. These runs, on 8
threads at commits 07af313 to 2ea6f0e, found four faults before a route
could be judged. Each is fixed in the scripts that later runs use.

Spares moved by the legaliser
-----------------------------

eco/spares/plan_spares.py picks each spare's site itself and writes it; the
detailed placer then runs with every start cell locked and must leave the
spares where they are. In the first run it moved 54 of them, all in grid
columns 0 and 1::

   spares: spare_1_8_nand4 moved from 25920 166050 to 25812 166050
   [ERROR FLW-1203] 54 spares left their planned places

The planner marked each start cell in one row segment for its height, but
the blockages between the macros cut a row into several segments at one
height, so cells in the other segments were not seen (a NAND4 abutted a tap
cell). Cells are now marked in every segment that they cover, and no spare
has moved since.

The tight nets read without wires
---------------------------------

The spares keep clear of the nets of paths with little slack, so that no
such net is routed again (run trace_r01 showed two rerouted nets costing
release 1.1's worst path 2.6 ps). The first list was timed after
``extract_parasitics`` alone, which does not give the timer the extracted
wires: the worst setup path read +236.7 ps, and the 3,000 worst endpoints
did not hold the filter's ``rd_op`` tree (``u_filter/_10253_`` to
``_10255_``), the nets of sign-off's worst path. The extraction is now
written as SPEF and read back. The worst setup path then reads -4.5 ps with
the flow's constraints (sign-off: +0.3 ps), 86 setup paths have less than
30 ps and 1,914 hold paths less than 15 ps, and their 2,878 nets include
the ``rd_op`` tree. No spare crosses any of them.

The first layer of a DEF path
-----------------------------

The route stopped before its first pass::

   [ERROR DRT-0218] Guide is not connected to design for net u_filter/_10333_
   Error: route_patch.tcl, 235 DRT-0218

on 12 of the 943 start nets that the planner and the route stage counted as
crossing the spares. Both read the wires from the DEF through
eco/hold_wires.py, which gives every segment of a path the path's first
layer, while a DEF path changes layer at each via. In
``M1 ( 144117 103455 ) VIA12 VIA23 ( * 103308 ) VIA34 ( 145692 * ) ...`` the
second point is on M3 and the third on M4, but the script put both on M1,
so M3 to M6 wires over a spare counted as crossing it, and the guides over
those nets' old wires came out on M2, disconnected from the vias. A
database reading of the same net (``odb.dbWireDecoder``) confirms the
layers. eco/def_routing.py now follows each via's layer change, from the
technology LEF's vias and the DEF's own; eco/hold_routed.py holds the start
wires through it for releases 1.2 and 1.2.1, and the planner reads its
wires through it.

.. list-table::
   :header-rows: 1

   * - reading
     - M1 and M2 shapes
     - start nets crossing the 1,264 spares
   * - eco/hold_wires.py (first layer of each path)
     - 837,432
     - 943
   * - eco/def_routing.py (each segment on its layer)
     - 617,281
     - 161

eco/hold_wires.py stays as it is, so that make rebuilds release 1.1's
database byte for byte. In release 1.1 the same reading gave the router
every held M3 to M7 segment of a multi-layer path on that path's first
layer. Both readings count the same 249 start nets crossing release 1.1's
new cells, and release 1.1's database passes the routing, DRC and LVS
checks, so the fault cost that release its route's checker rounds at most.

The route with the fixed reading
--------------------------------

The route stage then routed the 79 tie nets and the 161 crossing start
nets, with 80,372 nets held::

   eco: 161 start nets cross the new cells and are routed again
   [INFO DRT-0199]   Number of violations = 1112.
   ...  164, 77, 18, 18, ... 0
   eco: detailed routing ended with 0 markers in 1934 s
   eco check: 80008 markers in the area, 64 touch a rerouted net, 53 nets to route again, in 518 s
   mend_corners: 7 patches on 6 nets for 64 markers; 57 markers left as they are
   route_rounds: 1 rounds, 240 nets rerouted; 57 markers on rerouted wires are left

The route stage took 2,975 s, and its checker over the whole die peaked at
about 46 GB, with nothing else running. A sign-off probe (``signoff run
signoff/kilgore_rfo_spares.toml --only routing,frozen``) on the final
database then failed::

   FAIL  routing      5 of 21 items passed, 956 s
         fail rules/Min_Area/M2: 20200 ...
         fail rules/Corner_Spacing/M3: 9331 ...
   ERROR frozen       0 of 1 items passed, 213 s
         ERROR: Cannot add cell `\spare_0_0_tie' because a signal with the same name was already created

The 37,662 markers lie on start nets all over the die, not only on the
rerouted ones, and so do the checker's 80,008. The place stage had written
its database after ``extract_parasitics``, which drops the router's patches
from every wire (the sign-off command's help says so). The tight nets are
now timed in a session of their own (eco/spares/tight_nets.tcl) that
writes no database. The frozen check stopped because a tie net had the
name of its group's tie cell, ``spare_<column>_<row>_tie``; the nets are
now ``spare_<column>_<row>_low``.

What was not judged
-------------------

No check beyond the routing and frozen probe ran on these databases, and
no figure of them is used elsewhere. The tile-edge false markers that the
sign-off command leaves out of a bare ``drt::check_drc`` were not told
apart from real ones in the route stage's checker.
