Global routing with repair, stopped by local overflow
=====================================================

This run took RTL c6bab37 through the whole flow at the frozen outline
(254.556 x 169.830 um), with scan_en timed at the shift rate in the flow
SDC and the macro pins stepped onto the M4 tracks. It stopped in global
routing.

Detailed placement left setup at -3.4 ps (one macro address path) and the
clock tree stage met setup with placement parasitics::

   setup WNS at slow 0.6 ps, TNS 0.0 ps
   hold WNS at fast -2.9 ps
   cells 86747, SLVT 17498 (20.2%)

The first global route had no overflow, and the demand was well inside the
resources:

======  ========  ==========
layer   usage     overflow
======  ========  ==========
M2      42.6%     0
M3      35.6%     0
M4      34.3%     0
M5      15.7%     0
M6      24.7%     0
M7       1.8%     0
======  ========  ==========

With the routed estimate, setup was -76 ps on 77 endpoints (tracker match
into ``hint_count`` and the farthest macro addresses). Repair in the
stock pattern (incremental routes around ``repair_design`` and
``repair_timing``) met setup (+0.3 ps) and hold, with 96 slew buffers,
5 setup buffers and 57 resized cells, but the incremental route after it
ended in local overflow::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

No database was written, so the 40 minutes of the stage were lost. The
global routing stage now only routes, fails on overflow, and reports the
routed estimate. Repair waits for the extracted wires after detailed
routing, in the ECO stage, whose incremental route lets the detailed router
deal with any small local overflow.
