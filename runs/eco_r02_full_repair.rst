ECO with sizing, buffers and hold buffers on the routed database
================================================================

This run tried a full ECO on run route_r07's routed database: slew, setup
and hold repair on the extracted wires, legalisation of the new and resized
cells with every other cell locked, and a detailed route of only the nets
whose pins changed and of the nets on the cells beside them, with a check
that every other wire stays as it was. It ran three times on 7 threads with
``scripts/eco_route.tcl`` (then flow/eco.tcl), each time failing at a later
step.

The repair itself worked. On the extracted wires, with the placement
estimate for the nets that it changed, it met every target::

   [INFO FLW-0901] routed: setup WNS -141.3 ps, TNS -25890.4 ps, 898 endpoints; hold WNS -11.8 ps, 4 endpoints; 284 slew and capacitance violations
   [INFO FLW-0902] after the repair: setup WNS 5.3 ps, TNS 0.0 ps, 0 endpoints; hold WNS 8.1 ps, 0 endpoints; 0 slew and capacitance violations
   [INFO FLW-0903] 381 new or resized cells; 835 nets changed, 1662 more beside them; 2259 wires taken off

It inserted 210 slew buffers, 9 setup buffers and 20 hold buffers, resized
148 cells (94 of them threshold-voltage swaps) and swapped pins on 10.

=====  =====================================  ======================================
try    what the stage did                     how it ended
=====  =====================================  ======================================
1      estimate from the global routes that   RSZ-0074 in slew repair: the routes
       the global router reads back from the  read back reach only some pins of a
       routed database                        net (16 of 19 on one)
2      placement estimate, repair inside the  GRT-0703 in setup repair: no segment
       global router's incremental mode       of the routes read back reaches a pin
3      guides taken off every net, repair,    3,750,896 markers after the first
       then a fresh global route of the       pass (53 min, 39 GB), then a crash
       whole design for the changed nets'     (signal 11) after 45 connectivity
       guides, guides taken off every net     breaks on nets such as ``ages[8]``
       that keeps its wire
=====  =====================================  ======================================

In try 3 track assignment kept to the 2,497 nets to be routed (62,612
guides), as in run eco_r01, yet the first pass reported 1.43 million
markers in one batch of workers and 3.75 million by its end, against 932
when only the 39 marker nets were routed again. The cause was not found.
Two suspects were looked at and ruled out: the fresh global route leaves
every net's wire in place (a probe that detached the wires, routed
globally and attached them again found no global router wire on any net),
and the wire check of the stage had compared a value that differs on
every read (``getLength`` returns a pointer in Tcl), which is corrected.
Whether the repair left a net with moved pins that the stage did not take
the wire off, which the connectivity breaks suggest, was not checked.

The ECO stage of the flow therefore stays the threshold-voltage swap of run
signoff_r01, which changes no wire, and the full ECO stays in
scripts/eco_route.tcl until it routes. Hold, slew and the last setup
endpoints are taken up before the detailed route instead, by the repair on
the global route's parasitics (run grt_r01).
