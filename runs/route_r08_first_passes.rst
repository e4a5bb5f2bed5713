Detailed route of run grt_r01, first three passes
=================================================

This run routed run grt_r01's database in detail on 10 threads with
flow/route.tcl at commit 504eae9: no pass cap, and the watcher that stops
the router when its markers have not fallen over two passes. It was stopped
by hand during its fourth pass, at the end of the working session, so no
routed database, extraction or sign-off exists for it.

=====  ==============  ==============  ==============  ================
pass   markers r08     markers r07     hot bin r08     hot bin r07
=====  ==============  ==============  ==============  ================
1      32,526 (23 min) 34,017 (31 min) not written     not written
2      5,757 (23 min)  6,696 (35 min)  343             524
3      4,801 (16 min)  5,276 (26 min)  340             578
=====  ==============  ==============  ==============  ================

The hot bin is x 100 to 110 um, y 90 to 105 um, counted from the marker
reports that the router writes after its second pass onwards. The bin holds
about a third fewer markers than in route_r07 after the same passes, with
the same placement and nearly the same global-route usage there (run
grt_r01), and each pass took about a third less time. Whether the router
clears the bin, and the routed setup slack before the ECO, were not
reached.
