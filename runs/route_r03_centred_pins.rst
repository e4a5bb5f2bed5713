Pins on track centres, port registers near the mean, and the route
===================================================================

This run took RTL c6bab37 through the flow at the frozen outline with the
macro pins on M4 track centres (the south row three rows up, the hint queue
three rows lower), the port registers' clock adjustment after the tree, and
hold repair against a minimum input delay of 0, the shift mode's. It ran on
10 threads from the clock tree on, beside other jobs.

==========================  ========  =======================================
stage                       time      result
==========================  ========  =======================================
global placement            191 s     8 chains of 1,014, each inverting 1,014 times
detailed placement          497 s     setup -3.3 ps, TNS -13.0 ps, hold -1.4 ps
clock tree and repair       1,128 s   setup +1.5 ps, hold +18.9 ps, 7,472 hold buffers
global route                324 s     no overflow; setup -136.3 ps, TNS -8.5 ns, hold -3.9 ps
==========================  ========  =======================================

After the tree, three port registers (collar flops at the ends of chains
that drive scan_out) arrived 20 to 28 ps after the registers' mean of
321 ps at the slow corner and were moved to a leaf near the mean::

   [INFO FLW-0713] 736 port registers, 3 moved; mean arrival 321.2 ps at the slow corner, 435 leaves near it

The own target check on the clock tree database, with placement
parasitics (``CHECK_PARASITICS=estimate``), then found every port register
within 30 ps of the mean at both corners (worst 23.9 ps at slow, 16.8 ps at
fast), against four misses of up to 64 ps before. Two macro clock pins were
31.1 ps off at the slow corner, just outside the 30 ps target::

   check_targets: FAIL macros_slow: 19 of 21 within 30 ps of the mean register arrival 311.1 ps, worst 31.1 ps off
   check_targets: PASS utilisation: 54.02% of the 43002 um2 core

The global route is as clean as run route_r02's (M2 at 42.8%, no layer
over 43%). Its worst path runs from ``u_tracker/act_select[23]`` into
``hint_count[5]`` through an INVx1 that drives 32.5 fF with a 403 ps slew,
which repair_design will take in the ECO stage on the extracted wires.

Detailed routing on 10 threads passed the pin that stopped run route_r02.
Its first pass took about 25 minutes and left violations for the later
passes to clear::

   [INFO DRT-0199]   Number of violations = 41369.

The second pass took about 50 minutes and brought the count down by three
quarters, so the router was converging::

   [INFO DRT-0199]   Number of violations = 10344.

The third pass had reached 30% (9,642 violations) when the work was landed,
and the run stopped with the session, so it has no routed database, no ECO,
no GDS and no routed timing. The next run starts from this global route.
