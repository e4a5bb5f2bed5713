Release 1.1 ECO: route rounds against corner spacing (eco_r11)
===============================================================

Runs eco_r09 and eco_r10 routed the 184 changed nets and the 249 start
nets whose M1 or M2 wires cross the new cells, with every other start net
held as fixed special wiring, and the routing check then found 85 to 89
corner spacing violations. These runs looked for the cause and for a way
to mend them. All ran on 8 threads from run eco_r10's placed database
(byte-identical to the one that ``make eco`` writes at commit a2ebfdf and
later).

The router's checker on the routed database
-------------------------------------------

eco/check_route.tcl reads a routed database, where every wire is regular
again, and runs the router's checker (``drt::check_drc``) over the area of
the rerouted nets' pins with a 10 um margin (61% of the die for round 1).
On run eco_r10's routed database it took 218 to 289 s and 39 GB, and found
88 markers that touch a rerouted net (signoff's routing check counted 85 on
the filled database): corner spacing only, M2 7, M3 77, M4 4. In 85 of them
one net is rerouted and the other held; in 3 both are rerouted. Each is a
pair of line ends on neighbouring tracks, 18 nm apart across the tracks
and staggered by 0 to 8 nm along them, closer than the 20 nm corner to
corner rule. 73 of the 88 touch a patch that the router added to a
rerouted net (most of them 2 to 5 nm extensions of a via's enclosure), but
a copy of the database without those 73 patches still had 77 markers at
the same pairs: the patches are not the cause.

The checker was seen to fail twice on its way in: with net names whose
brackets lost their escapes (``FLW-1143 a marker names the unknown net
u_filter/way_rdata[721]``), which was then mended.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - passes (markers)
     - result
   * - a. second round: both nets of each marker routed again within guides
       over their round-1 wires, everything else held
     - 154
     - 637, 184, 137, ... 18, 10, 4 ... 4 (64 passes, 1,688 s)
     - stopped with 4 markers between two new nets on the A2 and B pins of
       one new AO21x1, among held round-1 wires
   * - b. as a, guides widened by two global-route cells
     - 154
     - 1,064, 250, 176, 64, 8, 4, 4, 1 ... 4 (stopped by hand)
     - the same 4 markers
   * - c. as b, with every net routed in round 1 that shares a cell with
       those nets
     - 384
     - 1,410, 234, 183, 28, 9, 0 (692 s)
     - clean in the router, but its checker found 125 markers on those
       nets, more than round 1 left: no convergence
   * - d. round 1 with each held via's metal rectangles added as plain
       special wiring
     - 433
     - 944, 217, 180, 20, 5, 5, 1 ... (20 passes, 924 s, 1 marker left)
     - 162 markers on rerouted nets (M2 56, M3 101, M5 4, one short): the
       router checks no corner of held wiring, whether wire or via
   * - e. rounds that route again only the held net of each marker, among
       the wires of the round before (``make eco_views`` with the rounds
       stage, six rounds allowed)
     - 433, then 88
     - round 1: 944 ... 0 (684 s, byte-identical to run eco_r10's routed
       database); round 2: 569, 124, 79, 1 ... 1 (20 passes, 716 s)
     - the checker found 88 markers after round 1 and 52 after round 2,
       most at the same pairs with the sides swapped; stopped by hand in
       round 3

Attempts a to c route both nets of each marker again, and each round
then puts about as many new wire ends beside held wiring as it mends.
Attempt d shows that the missing check is the router's corner spacing
against any fixed special shape, not against vias alone. Attempt e routes,
in each round after the first, only the held net of each marker among the
wires of the round before; the net that is routed again finds much the
same track beside the now-held other side, and the marker comes back with
the roles swapped (88, then 52). None of the five converges, and the
whole-design route that the release allows as a fallback needs the timing
repair of release 1.0's ECO stage after it (release 1.0's routed database
read -52.9 ps before that repair), which changes start cells' sizes.

What the scripts keep
---------------------

(Run eco_r12, runs/eco_r12_line_end_patches.rst, then mended the 88
markers with line-end patches; this section gives the state at commit
42bd373.)

eco/route_rounds.sh runs the route as rounds: round 1 is eco_r10's route,
then eco/check_route.tcl runs the router's checker on the result and
writes the markers on rerouted wires to build/eco/route/markers.txt. With
``ECO_ROUTE_ROUNDS`` above 1 the later rounds of attempt e follow. The
default is one round: ``make eco_final`` at the commit of this record gave
a routed database byte-identical to run eco_r10's, and the checker's 88
markers. The route stage keeps the database when markers are left, so
that sign-off judges it: its routing and drc checks fail on them.

The rtl check
-------------

Run eco_r09's sign-off failed the rtl check (464 registers of u_issue and
u_filter unpaired). ``signoff run signoff/kilgore_rfo_eco.toml --only rtl``
on run eco_r10's final database alone passed, 7 of 7 items in 754 s: 8,382
of 8,421 registers' next states proved, 8,217 clocks and resets, 0
differences in 64 random runs of 20,000 cycles. The check's folder of run
eco_r09 holds a second, optimised reading of the RTL (one that merges
registers) beside the first, and its results are those of that second
reading; why the first attempt did not stand was not traced, and the
check has not yet run in a whole sign-off of the ECO since.

What is open
------------

* The 85 to 88 corner spacing violations between rerouted wires and held
  wiring: the detailed router does not check them, and no round scheme
  tried here mends them (run eco_r12 then mended them with line-end
  patches).
* The ECO's views, its row in runs/signoff.csv, a clean-checkout ``make
  signoff`` of both configurations and the release run of 1.1 wait for a
  routing that passes.
* A clean-checkout ``make signoff`` (fresh clone of a2ebfdf, 12 threads)
  was started and stopped by hand in release 1.0's detailed route after
  1 h 42 min (synthesis 412 s, placement 1,576 s, clock tree 1,622 s,
  global route 1,197 s), since its router and the ECO's checker, 35 and 39
  GB at their peaks, did not fit together in the machine's 47 GB: the
  kernel stopped the checker once for lack of memory.
