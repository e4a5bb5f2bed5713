Release 1.1 ECO: line-end patches for the corner spacing (eco_r12)
===================================================================

Run eco_r11 (runs/eco_r11_route_rounds.rst) found that the detailed router
does not check corner spacing between the wires that it routes and the
held start wiring, and that each corner spacing marker left on the ECO's
route is a pair of line ends on neighbouring tracks, 18 nm apart across
them and 0 to 8 nm apart along them, against the 20 nm corner-to-corner
rule. Routing either net again put the ends back in the same place.

This run mends them in place instead. eco/mend_corners.py takes each
corner spacing marker that the router's checker (eco/check_route.tcl)
lists on a rerouted net, finds that net's wire end at the marker on the
marker's layer (its wires, patches and the standard vias' enclosures), and
extends it past the other end by 10 nm, as a patch rectangle of the
wire's own width on the wire's own track. The two wires then run side by
side at the tracks' 18 nm spacing, which the rules allow, instead of
meeting corner to corner. eco/mend_corners.tcl rebuilds the patched nets'
wires through the same wire encoder steps as the route's copy
(eco/wire_encoder.tcl), and the checker runs again, up to three times.
Held wires are never touched.

``make eco_gds FLOW_THREADS=12`` (ECO stages on 8 threads) at commit
aeb4116, in the build of run signoff_r06 (release 1.0's final database,
sha256 4f29afd0...):

* place: unchanged, byte-identical to runs eco_r10 and eco_r11.
* round 1: 433 nets routed (184 changed, 249 released), 788 s, the same
  route as run eco_r10. The router's checker: 88 markers on rerouted
  wires, 244 s.
* mend 1: 88 patches on 69 nets (mostly 18 x 11 to 18 x 14 nm). Checker:
  1 marker left, a patched end now corner to corner with another wire, 245 s.
* mend 2: 1 patch on one of those nets (u_filter/_02816_). Checker: no marker on a rerouted wire, 234 s.
* route stage 1,592 s, fill and the final database 46 s.

``signoff run signoff/kilgore_rfo_eco.toml -j 12 --only
routing,drc,frozen,goals,slack,equiv,lvs,electrical`` on that database
(1,032 s)::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=8.1455e+05 setup_slack_ns=0.000336 hold_slack_ns=0.000631
   SIGNOFF FAIL kilgore_rfo_eco (not signed off): 7 passed; failed: goals

The routing check finds no marker (router_violations 0) and DRC none
(drc_violations 0, beside the 52,754 stock markers that it does not
judge), where run eco_r10 had 85 and 22. Setup and hold are those of run
eco_r10 (+0.3 ps at SS, +0.6 ps at FF in BIST mode): the patches did not
move a slack figure. The goals check is not judged in this partial run: it
stopped on the locked goals' bench figures, which only the bench check
measures. The ECO's own goal figures are cells_moved 0, cells_resized 0
and nets_rerouted 429, against bounds of 0, 0 and 500; cells_added is 126
(122 patch cells and 4 hold buffers).

What this run did not do
------------------------

The whole ECO sign-off (``make eco_signoff``: bench, gatesim, mutants, rtl,
power, IR, crossings and the rest with the views) has not run on this
database, nor the release run, nor a clean-checkout ``make signoff`` of both
configurations. The setup margin stays thin (+0.3 ps, a start path in
u_filter).

Views
-----

``make eco_views`` then wrote the hand-off views of this database in 1,945
s; the views check passed at both corners. ``make views_commit`` with the
ECO's view settings copied the small ones to eco/views (a draft: release
1.1 is not signed off), and ``signoff run signoff/kilgore_rfo_eco.toml
--only rebuilt`` passed 5 of 5 against them.
