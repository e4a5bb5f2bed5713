Routing the marker nets again among fixed wires
===============================================

This run tried, on run route_r07's routed database, how the detailed
router treats a database in which only some nets are to be routed. The
wires of the 39 signal nets that the 60 remaining markers name were taken
off, and the guides of every other net (85,392 nets, all routed) were
removed, so that only the 39 nets carried guides. ``detailed_route`` then
ran on 8 threads with the stage's other settings.

The router kept to the nets with guides. Track assignment took only theirs::

   [INFO DRT-0184] Done with 592 vertical wires in 9 frboxes and 445 horizontal wires in 6 frboxes.

In run signoff_r01, with the guides of the whole design left in place, it
had assigned all 872,714 of them and routed every net again over the old
wires. Each pass still swept the whole die, in about the time that a pass
of the full route takes:

=====  =======  ========  ===========
pass   markers  elapsed   peak memory
=====  =======  ========  ===========
1      932      31.3 min  32.0 GB
2      282      30.9 min  32.7 GB
3      stopped  --        --
=====  =======  ========  ===========

The third pass stopped at 20% with ``DRT-1231`` on a pin of a net whose
wire had not been touched (``u_llc_if/queue[3][55]$_SDFFE_PN0P_/SE``, on
the scan enable tree). The 39 nets, routed again among wires that could no
longer move, left far more markers than the 60 they had started from, so
the hot spot is not cleared this way. The ECO stage takes from this run
that an ECO routes only the nets with guides, that every other net must
lose its guides, that a pass costs about 30 minutes whatever the size of
the change, and that a pin without access has to be handled by taking the
wires off its cell's nets and routing again. No database was written, and
whether the other nets' wires stayed exactly as they were was not checked
here, since the check ran after the router.
