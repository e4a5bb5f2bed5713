Detailed routing stopped at a macro pin off its track's centre
==============================================================

This run took the global route of the frozen outline (no overflow, setup
-73.8 ps and hold -14.8 ps on the routed estimate, before any repair) into
detailed routing on 10 threads. The router stopped 23 minutes into its
first pass::

   Completing 70% with 17954 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net u_filter/way_rdata\[97\] in worker of routeBox ( 171570 31920 ) ( 175560 35910 ).

The net is read data bit 33 of way 6, set half 1, whose pin lies on the
west edge of a south-row macro placed MX at (173.178, 0.270). The pin's
shape spans y 32.694 to 32.718 um and the nearest M4 track runs at
32.700 um, inside the shape but 6 nm below its centre. A wire on that
track reaches to 0.018 um of the next pin, under the 0.024 um spacing, so
the pin had no legal access. The router had warned of it for every pin of
the south row (DRT-0419, no routing tracks pass through the centre of a
term), and the floorplan check accepted it, since it asked only for a
track somewhere inside each pin.

The floorplan now asks for a track through the centre of every macro pin
and steps a macro by whole rows until it gets one, and the floorplan check
holds the placed design to the same rule. The south row moved up three rows
to y = 1.080 um and the hint queue down three rows to y = 140.400 um. The
next run starts again from the floorplan.

Nothing after the first routing pass was reached, so no routed timing,
DRC or sign-off figure came from this run.
