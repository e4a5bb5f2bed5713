Fitted wire estimates, macro clocks by arrival and repair at global route
=========================================================================

This run took run route_r07's detailed placement (commit fbae4a3's
scripts up to placement) through the new clock tree and global route
stages on 8 threads, to judge the closure changes before a detailed route.
The stages ran from the scripts of commit 9a11851, called directly
rather than through make, so that the placement was not built again.

What changed
------------

* Wire estimates: per-layer R and C and the placement figure fitted to
  route_r07's extraction (run correlation_r01), in flow/load.tcl.
* Macro clocks: each macro's clock buffer is fed from the branch of the
  register tree, and given the size, that land its clock pin nearest a
  point 12 ps after the mean register arrival at both corners
  (flow/macro_clocks.tcl).
* The tracker's 24 gated trees have no non-default rule.
* Hold repair is capped at 1% of the cells in the tree and global-route
  stages.
* The global-route stage repairs slew, setup (25 ps margin) and hold (15 ps
  margin) on the global route's parasitics inside the incremental mode, and
  then routes the whole design again, which must end without overflow.

Clock tree stage (cts_r02)
--------------------------

The first try aimed the macro clocks at the mean itself. The paths into
the macros then lost what the late macro clocks had given them, and setup
repair started from 1,073 failing endpoints against 708, most on macro
addresses, so the aim moved 12 ps late. The second try, with the fitted
estimates, started setup repair at -117.5 ps on 1,794 endpoints (against
-59.4 ps on 708 with the platform's figures), which the repair met to
-18 ps. Its hold repair met all but a few scan hops into the tracker
entries with its first 713 buffers, then added 4,000 more without moving
their slack (-14.4 ps), and was stopped. The cap on hold buffers stops such
a repair with RSZ-0060, which the stage now takes as a warning.

The macro clocks, as the tree builder and the nearest-leaf feed left them
and after feeding by arrival, on the stage's placement estimate::

   macro clocks from the nearest leaf's net, slow: mean register arrival 313.1 ps, macro clock pins up to +39.2 ps from it, 6 beyond 30 ps
   macro clocks from the nearest leaf's net, fast: mean register arrival 186.0 ps, macro clock pins up to +32.1 ps from it, 2 beyond 30 ps
   macro clocks fed by arrival, slow: mean register arrival 314.9 ps, macro clock pins up to +22.1 ps from it, 0 beyond 30 ps
   macro clocks fed by arrival, fast: mean register arrival 186.9 ps, macro clock pins up to +13.6 ps from it, 0 beyond 30 ps

The stage took 41 min (2.0 GB) and ended at setup -9.9 ps (TNS -28.6 ps, a
macro address path) and hold -13.8 ps at FF after 847 hold buffers, with
SLVT at 18.2%.

Global route stage (grt_r01)
----------------------------

======================  ==========  ==========  =========  ==========
point                   setup WNS   setup TNS   endpoints  hold WNS
======================  ==========  ==========  =========  ==========
first global route      -58.0 ps    -3.09 ns    222        -17.4 ps
after the repair        +25.1 ps    0           0          +2.2 ps
routed again            -19.1 ps    -0.22 ns    24         -1.0 ps
route_r07, same point   -79.9 ps    -13.9 ns    --         -9.3 ps
======================  ==========  ==========  =========  ==========

route_r07's figures were estimated with the platform's wire figures, which
read about 20 ps better than the fitted ones on the worst paths (run
correlation_r01), so the gain is larger than the table shows. The repair
added 187 slew buffers, 21 setup buffers and 858 hold buffers (at the cap),
resized 175 cells and swapped pins on 27. The second full route moved the
worst path by 44 ps, from the repair's incremental estimate to the fresh
route, which shows how much a single route can differ on the tracker's
long nets. There is no overflow on any layer (M2 at 48.6%), 25 slew and
capacitance violations are left, and the stage took 31 min (3.0 GB).

The worst paths by stage, on the stage's own estimate:

================  ==========  ==========================================================
stage             slack (ps)  worst path
================  ==========  ==========================================================
tracker match     -19.1       ``u_tracker/act_select[22]`` to ``g_entry[21].count_q[4]``
issue to macro    -11.0       ``u_llc_if/request[7][23]`` to way 2 of set half 1's address
DC                +82.7       ``u_filter/dc_requester_position[1]`` to ``u_resolve/payload_ce``
west input        +172.9      ``mesh_out_credit[0]`` to ``u_mesh_out/credit_return[0]``
outputs           +211.0      ``u_mesh_out/flit_out[51]`` to ``mesh_out_flit[51]``
macro to RD       +409.5      way 5 of set half 1's read data to ``u_filter/dc_others[5][6]``
================  ==========  ==========================================================

Hot spot
--------

The global route's usage in the 10 um bin at x 100 to 110 um, y 90 to 105
um (``scripts/bin_usage.py``), where route_r07 left 50 of its 60 markers:

=====  =========  =========
layer  route_r07  grt_r01
=====  =========  =========
M2     95.0%      95.2%
M3     80.2%      79.4%
M4     92.3%      92.0%
M5     81.5%      79.1%
M6     89.9%      90.4%
M7     57.5%      50.8%
=====  =========  =========

Taking the rule off the gated trees changed the bin's usage by little, so
the horizontal layers there stay above 90%. The placement is route_r07's,
so the cells that cross there are the same. What the detailed router makes
of the bin is the next run's question.

Five worst paths
----------------

A session of its own (``scripts/stage_paths.tcl`` with ``DB`` naming the database and ``EST=grt``, one thread) routed the stage's
database globally again and timed it. Its global route differs from the
stage's 8-thread route, and so do its figures (setup -28.4 ps against
-19.1 ps), which is the spread that one route to the next gives on these
nets. All five setup paths run from the tracker's activation select to its
hint count or an entry's count, inside the tracker. The hold misses come
from input ports under the shift mode's minimum delay of 0, into a collar's
scan input and into one macro's address through the BIST multiplexer.

=====  ==========  ===============================================  =====================================================
check  slack (ps)  start                                            end
=====  ==========  ===============================================  =====================================================
setup  -28.4       ``u_tracker/act_select[12]``                     ``u_tracker/hint_count[1]``
setup  -23.1       ``u_tracker/act_select[22]``                     ``u_tracker/hint_count[2]``
setup  -17.2       ``u_tracker/act_select[22]``                     ``u_tracker/hint_count[6]``
setup  -16.2       ``u_tracker/act_select[22]``                     ``u_tracker/hint_count[3]``
setup  -14.5       ``u_tracker/act_select[22]``                     ``u_tracker/g_entry[21].count_q[4]``
hold   -5.3        ``scan_in[4]``                                   way 5 of set half 1's collar, ``macro_addr[6]`` (SI)
hold   -1.5        ``bist_mode``                                    way 5 of set half 1's macro, ``addr_in[2]``
hold   -1.2        ``bist_mode``                                    the same macro, ``addr_in[4]``
hold   -0.9        ``bist_mode``                                    the same macro, ``addr_in[5]``
hold   -0.6        ``bist_mode``                                    the same macro, ``addr_in[3]``
=====  ==========  ===============================================  =====================================================
