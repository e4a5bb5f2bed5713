Release 1.1: 429 rerouted nets judged, 433 routed (trace_r02)
===============================================================

The ECO's route stage of release 1.1 gives the router 433 nets: the 184
nets that the place stage changed and the 249 start nets whose M1 or M2
wires cross the new cells. The sign-off of the same database reports
``nets_rerouted`` 429 (``429 (at most 500)`` under goals). This run finds
the four nets between the two figures.

What was compared
-----------------

The two final DEFs of the clean checkout of run signoff_r08 (commit
bc7b2a5) were compared net by net, release 1.0's
(``build/flow/final/kilgore_rfo.def``) against release 1.1's
(``build/eco/final/kilgore_rfo.def``), together with the route stage's two
lists::

   python3 scripts/analysis/rerouted_nets.py \
      build/flow/final/kilgore_rfo.def build/eco/final/kilgore_rfo.def \
      --routed build/eco/route/rerouted_nets.txt \
      --routed build/eco/route/all_rerouted.txt --out final_defs.txt

The script reads the NETS section of each DEF and sorts every net into one
of these kinds: added, removed, the same wiring text, the same shapes in
another order, or rewired. It also notes a net whose pins changed. It took
37 s. The lines that decide::

   nets in start 80589, in final 80715
   added                            126
   rewired                          246
   rewired, pins changed            57
   same text                        80286
   start nets whose wiring changed: 303

   # build/eco/route/rerouted_nets.txt: 433 nets
   added                            126
   rewired                          246
   rewired, pins changed            57
   same text                        4
   listed, wiring not changed: u_filter/_01485_ (same text)
   listed, wiring not changed: u_filter/_02937_ (same text)
   listed, wiring not changed: u_filter/_02978_ (same text)
   listed, wiring not changed: u_regs/_1187_ (same text)

No net outside the route list changed, no net was removed or renamed, and
no net has the same shapes in a new order. The SPECIALNETS sections (VDD
and VSS) of the two DEFs are identical.

Cause
-----

The four nets are released start nets whose wires the router put back
exactly as they were. The route stage releases a start net when any of its
M1 or M2 wire rectangles overlaps the outline of a new cell, with no halo.
Each of the four has one M2 segment over a new cell and nothing else near
the change. The router routes a released net again within guides drawn
over its old wires, and for these four it found the old wires legal and
rebuilt them point for point. The sign-off's figure counts the nets whose
wiring differs from the start, with the new nets, so it is four lower than
the count of nets routed.

.. list-table:: The four released nets that came back unchanged
   :header-rows: 1

   * - net
     - pins
     - M2 segment over a new cell
   * - ``u_filter/_01485_``
     - ``_17810_/Y`` to ``dc_syndrome[5][5]/D``
     - ``eco_expiries_124`` (AND2x2)
   * - ``u_filter/_02937_``
     - ``_17867_/Y`` to ``_17868_/B``
     - ``eco_expiries_089`` (OR4x1)
   * - ``u_filter/_02978_``
     - ``_17910_/Y`` to ``_17911_/B``
     - ``eco_expiries_109`` (OAI21x1)
   * - ``u_regs/_1187_``
     - ``_2581_/Y`` to ``_2583_/C``
     - ``eco_expiries_125`` (AO21x1)

.. list-table:: Where the two figures come from
   :header-rows: 1

   * - nets given to the router
     - count
     - wiring in release 1.1
     - in ``nets_rerouted``
   * - new nets of the patch
     - 126
     - new
     - 126
   * - start nets with changed pins
     - 57
     - rewired
     - 57
   * - start clock leaf listed as changed, pins as before
     - 1
     - rewired
     - 1
   * - released start nets
     - 245
     - rewired
     - 245
   * - released start nets
     - 4
     - identical
     - 0
   * - all
     - 433
     -
     - 429

The one changed net with unchanged pins is ``clknet_leaf_798_clk_regs``. The
place stage first clocked ``u_resolve/rs_expiry`` from that leaf, the
nearest free-running flop's, and then moved it to ``clknet_leaf_598_clk_regs``,
the leaf of its launching flop ``u_resolve/dc_op[66]``. The first leaf stayed
on the changed list, so it was routed again and its wiring differs, although
its pins are those of release 1.0.

What this means for later ECOs
------------------------------

The bound on rerouted nets in an ECO's configuration applies to the
sign-off's count, which can be lower than the route stage's list. A
stage's own count of nets routed overstates it when released nets come back
unchanged, and a net left on the changed list without a pin change is
routed for nothing. Both are small here (5 of 433), but a tighter bound
(release 1.2.1 plans about 40 routed nets) should be judged on the
sign-off's figure, and the place stage should drop a net from its changed
list when its final pins equal the start's.

What was not checked
--------------------

The comparison is of DEF text and of sorted wiring elements. The
sign-off's own way of counting was not read, so the match rests on the
figures agreeing (126 plus 303 is 429). The DEFs that the sign-off's
frozen check exports (``build/signoff/kilgore_rfo_eco/frozen/``) write the
120 gated clock nets of ``u_tracker`` with a plain ``/`` in release 1.1
(``clknet_0_u_tracker/g_entry\[0\].field_clk``) and with ``\/`` in release
1.0. With that one difference ignored, the exported pair gives the same 126
new and 303 rewired nets, and its wiring equals that of the ECO's own DEF.
Fill and the power grid were compared only as the identical SPECIALNETS
sections. Vias and patches count as wiring, so a net whose only change is a
via or a patch counts as rewired.
