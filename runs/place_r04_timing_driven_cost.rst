Timing-driven placement after removing the synthesis buffers
============================================================

Timing-driven global placement spends most of its time in the two repairs
that it makes on the whole netlist, which removed and inserted thousands of
buffers (place_r03). This run removed the 7,052 synthesis buffers before
placement, so that the repairs would start from a clean netlist. The RTL
now had ``TRACKER_ENTRIES`` at 24, and synthesis gave 75,325 cells, 68,259
without buffers and ties, 22.1% SLVT, and an outline of 246.078 x 164.160 um.

Global placement took 1,141 s, against 1,368 s in place_r03, so the repairs
themselves and not the buffers cost the time::

   [INFO RSZ-0026] Removed 7052 buffers.
   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   worst slack max -94.6

Timing-driven placement is therefore too slow for CI at this size, however
the netlist starts. The detailed placement stage was not run on this
database.
