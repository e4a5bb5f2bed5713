First clock tree, and the outline at RTL freeze
===============================================

This run built the first clock tree with ``flow/cts.tcl`` on the detailed
placement of place_r07 (RTL c6bab37, outline 246.294 x 164.160 um) and then
repaired setup and hold against the constraints read again after the tree.
It ran on 8 threads in about 20 minutes, most of it in hold repair.

The tree builder split ``clk`` into a register tree of 6,984 sinks (831
leaf buffers, depth 6 to 7) and a small tree for the 24 tracker clock gates.
The macros' clock pins were taken off the net beforehand. The first attempt
hung them on the nearest register leaf net, and a 256x64 macro then saw its
clock 170 ps after the registers, because each clock pin loads 25 fF::

   454.9 source latency u_filter/g_half[1].g_way[5].u_way/g_256x64.u_macro/clk ^
  -284.8 target latency u_filter/dc_raw_sharer[5]$_SDFF_PN0_/CLK ^

Each macro clock pin then got a BUFx8 of its own, driven from the net that
feeds the nearest leaf buffer. The macros still arrived about 45 ps after
the registers' mean at both corners, because the BUFx8 took 75 ps into the
pin's 25 fF against about 40 ps for a leaf buffer into its flops:

=========  =============  ============  ==============
corner     registers      macros        tracker fields
=========  =============  ============  ==============
slow       317 to 388 ps  367 to 406 ps 314 to 347 ps
fast       194 to 260 ps  237 to 270 ps 192 to 213 ps
=========  =============  ============  ==============

The next run drives each macro clock pin from a BUFx16f.

Timing after repair, with placement parasitics::

   setup WNS at slow 2.6 ps, TNS 0.0 ps
   hold WNS at fast 9.6 ps
   cells 86664, SLVT 17599 (20.3%)

Hold repair found 6,153 endpoints under the 20 ps margin, most of them scan
hops between neighbouring flops and the macros' inputs, which need 50 ps,
and inserted 810 buffers (RSZ-0064: a few endpoints stayed inside the
margin, none below zero).

RTL freeze
----------

The cells after scan, the tree and repair take 10,942 um2 (taps included)
and the macros 12,260 um2. At 54% utilisation the core must be 42,967 um2.
With a one-row margin between core and die and a width 1.5 times the height,
snapped to the row and site grid, the outline is 254.556 x 169.830 um
(43,231 um2 of die, 54.0% of the core used). This run's own outline held
the same cells at 57.7%.
