Detailed routing that converges too slowly
===========================================

This run restarted run route_r03's detailed route from the same global
route (RTL c6bab37, the netlist before registers were kept one to one), on
10 threads, to take the design through the ECO stage, the GDS and a whole
``make signoff``. The router repeated route_r03's counts exactly for the
first two passes, as it should at the same thread count, and then slowed
down:

=========  ==========  ===========  ========================================
pass       violations  elapsed      note
=========  ==========  ===========  ========================================
1          41,369      30 min       every net routed
2          10,344      40 min
3          8,756       34 min
4          1,326       53 min       about four threads busy on average
5          575         32 min       about three threads busy
6          382         30 min       about two threads busy
7          238         34 min
8          232 (70%)   -            stopped
=========  ==========  ===========  ========================================

The later passes work only around the remaining violations, and the
threads' CPU time against the elapsed time (1:31 h against 32 min in pass
5) shows that few regions are left but that each takes long. Pass 2's
breakdown shows where the router struggles: M2, where the pins of abutting
cells are reached, holds most of the end-of-line, keep-out and short
violations::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   EOL                  0    852      0    178      0    205      0
   Metal Spacing       59    256      0   1145      0    222      0
   Short                0    669     30    403      5    295      4
   eolKeepOut           0   3456      0    576      0    970      0

At this rate the route would not finish in time to leave room for the ECO
stage and a whole sign-off run in the same working session. It was stopped
in its eighth pass, after 4 h 40 min, to free the memory for run
route_r05, so no routed database, GDS or whole sign-off came from it.

The next run (route_r05) keeps one placement site free beside every cell
and gives the global router only half of M2's tracks, so that M2 is left
mostly to pin access. It starts from the netlist that keeps registers one
to one with the RTL (run synth_r01_registers_kept).
