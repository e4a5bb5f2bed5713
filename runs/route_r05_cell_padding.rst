A free site beside every cell
=============================

Detailed routing of run route_r04 stalled on M2, where the router reaches
the pins of abutting cells. This run keeps one placement site free on each
side of every cell (``set_placement_padding`` in every stage, and the same
padding in global placement), on the netlist that keeps registers one to
one with the RTL (run synth_r01_registers_kept). RTL c6bab37 is unchanged.
The stages ran on 5 threads through the global route and on 10 in the
detailed route.

================  ========  =================================================
stage             time      result
================  ========  =================================================
placement         938 s     setup -3.3 ps, TNS -21.6 ps, SLVT 18.7%
clock tree        1,854 s   setup +1.3 ps, hold +6.1 ps, 438 hold buffers, 84,532 cells
global route      4 min     no overflow (M2 49.0%); setup -75.6 ps, TNS -9.2 ns, hold -2.6 ps
================  ========  =================================================

The padded placement spreads the cells, so the wires are 8% longer than
in run synth_r01 (971,520 um against 901,487 um) and M2 carries more of
them, yet the global route's setup is close to run synth_r01's and its TNS
is half. The scan shift script passed on the clock tree database (8 chains
of 1,025 and 1,026 flops), and the four-state script on the synthesised and
the clock tree netlists, after 2 and 16 cycles of reset.

Global route with half of M2
----------------------------

A run of the same clock tree database with half of M2's tracks held back
from the global router, in place of a quarter, took 14 minutes to remove
overflow and left longer wires (1,018,332 um) and a setup of -196.1 ps
(TNS -29.9 ns). Its first routing pass was stopped at 30% with 5,496
violations. That setting was not kept.

First routing pass
------------------

The counts of the first pass against run route_r04's at the same points:

=========  ===========  ===========
progress   route_r04    route_r05
=========  ===========  ===========
30%        9,258        7,144
60%        18,664       14,696
80%        26,714       20,875
100%       41,369       33,528
time       30 min       28 min
=========  ===========  ===========

The padding took a fifth off the first pass, but M2 still holds most of
what is left, so it is only part of the cure::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   EOL                  0   2778      0    352      0    203      0
   Short                0   3425    112    633     15    429     25
   eolKeepOut           0  12660      0   1169      0    933      0

Against route_r04's first pass, M2's end-of-line keep-out violations fell
from 14,337 to 12,660 and its shorts from 4,192 to 3,425. The run was
stopped early in its second pass, to leave the machine to the checks made
before landing, so it has no routed database. The next step is to find where the M2
violations lie (the router's DRC report, written at the end of a run, or a
capped run of a few passes), before choosing between a lower placement
density, wider padding and pin-access settings.
