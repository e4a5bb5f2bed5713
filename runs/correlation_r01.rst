Wire estimates against the extraction
=====================================

kilgore_rfo read +1.2 ps of setup slack after the clock tree, -79.9 ps at
global route and -141.3 ps (TNS -25.9 ns) on the extracted routed wires of
run signoff_r02 (route run route_r07). This run finds where that gap
comes from. ``scripts/correlate.tcl`` times the 100 worst routed setup
paths at the slow corner (one an endpoint, functional flow constraints,
propagated clocks) on the routed database with the ECO stage's
extraction, then times the same pins on the global route database with
the global route estimate and with the placement estimate of the clock
tree stage (clock wires on M5). It also measures every routed net by layer
from its wire. ``scripts/correlate.py`` compares the three and fits the
extraction's unit R and C per layer. The steps were run as follows, on 4
threads, with ``CORRELATE_BUILD`` set to the build folder of run
signoff_r02 and ``CORRELATE_OUT`` to a scratch folder::

   CORRELATE_STAGE=routed openroad -exit scripts/correlate.tcl      230 s
   CORRELATE_STAGE=estimates openroad -exit scripts/correlate.tcl   537 s
   scripts/correlate.py --out OUT --spef build/flow/eco/routed.spef  32 s

The estimates stage routes the global route database again with the
global route stage's settings, because guides read back from the file or
the database give no parasitics estimate (GRT-0008). It reproduced the
stage's figures exactly::

   extracted: setup WNS -141.3 ps, TNS -25890.4 ps at the slow corner
   global route estimate: setup WNS -79.9 ps, TNS -13932.7 ps at the slow corner
   placement estimate: setup WNS 1.2 ps, TNS 0.0 ps at the slow corner

The estimates time each path as the sum of its arcs from the timing graph,
with the constraints' late derates. A search through every pin took
about 12 s a path. On three paths the sum was within 1.2 ps of that
search's arrival.

Where the gap lies
------------------

97 of the 100 paths cross the hot spot at x 100 to 110 um, y 90 to 105
um. 74 of them start at one register, ``u_tracker/act_select[11]``, and
end in the tracker's entry counters, phases and ``hint_count``. Of the
others, 11 run from ``u_issue/rd_op[17]`` to the filter's ``dc_*``
registers, 7 from ``bist_mode`` to macro ``wd_in``, 5 from
``u_mesh_in/buffer[1].parked[5]`` to macro ``ce_in`` and 3 within
``u_inval``. No net
on these paths drives a macro address pin, and no path passes a filter
macro's ``rd_out``, so neither the address fan-out nor the read data that
converges on the ECC and compare is among them.

The added delay is mostly cell delay, from the load that weak drivers
see. The worst path went from +32.2 ps on the placement estimate to
-141.3 ps, and five nets carry most of that:

=====================  ========  ======  =====  =========  =========  =====
net                    driver    routed  HPWL   C placed   C routed   added
                                 um      um     fF         fF         ps
=====================  ========  ======  =====  =========  =========  =====
act_phase[1]           OR3x1     101     76     13.1       20.9       53.4
u_tracker/_07754_      INVx1     73      57     12.1       16.5       33.7
u_tracker/_08046_      BUFx2     128     85     20.3       27.8       23.5
u_tracker/_05846_      NAND2x1   84      75     14.4       18.0       16.7
u_tracker/_07731_      BUFx2     112     94     19.0       24.0       8.3
=====================  ========  ======  =====  =========  =========  =====

C placed is the placement estimate's and C routed the extraction's. The
added delay is the driver's and the wire's together. Every one of these
nets runs 70 to 130 um from an x1 or x2 cell, so a few fF move the stage
by tens of ps.

Averaged over the 100 paths, the slack fell by 136.1 ps from the
placement estimate and by 50.7 ps from the global route estimate. The
script splits each net's added delay by the log ratios of length, unit C
and unit R:

=========================================  ==============  ==============
cause (ps a path)                          from placement  from global
                                                           route
=========================================  ==============  ==============
unit C, nets that cross the hot spot       27.9            28.9
unit C, other nets                         38.4            31.2
detour (routed over estimated length)      45.4            -9.3
unit R, vias included                      7.6             1.9
clock skew (capture less launch)           5.1             -0.4
slew through nets under 0.5 um, setup      11.7            -1.5
total                                      136.1           50.7
=========================================  ==============  ==============

Against placement, about half of the gap is the extraction's higher C
per um, a third is routed length beyond the Steiner estimate, and the
clock adds 5 ps. Against global route, the whole gap is unit C, and half
of it lies on the seven nets of these paths that cross the hot spot. On
all 1,341 nets that cross it, the extraction reads 11% more C than the
fitted layer figures below give, and on the other nets the fit is within
0.5%. The global route is 9% longer than the detailed route overall
(866,492 um against 798,212 um), with M2 at 0.61 and M4 at 1.24 of its
global length, so its length error offsets part of the C error.

The clock's insertion delay on the extraction was 29 ps earlier at both
launch and capture than on the global route estimate, and 9 ps (launch)
and 14 ps (capture) earlier than on the placement estimate. The skew
changed by 5 ps at most. On the worst path the launch register's clock
arrives 42 ps after the capture register's on the extraction, and 37 ps
after on the placement estimate, so that skew costs the path about the
same at every stage.

Unit R and C of the extraction
------------------------------

A least-squares fit over the 84,268 routed signal nets of the extracted
net C against routed length by layer, and of the summed net R against
routed length by layer and via count by cut:

=====  ========  =========  =========  ============  ============
layer  length    C fF/um    platform   R ohm/um      platform
       um        fitted     C          fitted        R
=====  ========  =========  =========  ============  ============
M2     183,719   0.1921     0.1845     29.72         46.23
M3     239,062   0.1606     0.1540     31.29         36.33
M4     202,679   0.2156     0.1894     18.02         20.31
M5     61,475    0.1581     0.1716     18.99         19.30
M6     105,941   0.1866     0.1761     11.87         11.86
M7     5,336     0.1603     0.1470     12.51         12.53
=====  ========  =========  =========  ============  ============

The C fit has R2 0.983 (0.51 fF rms), and the R fit R2 1.000 (0.8 ohm
rms). The fitted R equals the resistance tables of the platform's
extraction rules, and the fitted via R (V1 17.5, V2 17.7, V3 17.7, V4
12.2, V5 12.2, V6 8.6 ohm) equals the platform's via figures. The
platform's M2 R is 56% above the extraction's and M3 R 16% above, and
the extraction's M4 C is 14% above the platform's. Vias are half of all extracted
signal R (36.6 Mohm in all, 45.8 ohm per routed um, against 23.9 ohm/um
for the metal alone). The routed clock nets (20,941 um, 61% of it on M2
and M3 at the leaves) read 54.7 ohm/um and 0.166 fF/um with their vias.

Estimates with the fitted figures
---------------------------------

The estimates stage was run twice more with the figures below in place of
the platform's, on the same databases. The first run took the fit above.
The second took C figures from an earlier fit over 63,528 nets, which
missed the nets whose names hold brackets, and these are within 0.006
fF/um of the final ones.

==============================================  ======  ======  ===========
estimate                                        WNS ps  TNS ns  mean change
                                                                on the 100
                                                                paths ps
==============================================  ======  ======  ===========
extraction                                      -141.3  -25.9
global route, platform figures                  -79.9   -13.9   -50.7
global route, fitted R and C                    -99.0   -32.4   -29.2
global route, fitted C, platform R              -109.5  -50.3   -15.2
placement, platform figures, clock on M5        +1.2    0.0     -136.1
placement, C 0.196, R 48.5, clock 54.7 ohm/um   -175.0  -80.7   -63.6
placement, C 0.196, R 32.3, clock on M5         -63.7   -15.5   -82.3
==============================================  ======  ======  ===========

The recommended settings are these:

- For the global route estimate, set the fitted figures for M2 to M7
  (``set_layer_rc -layer M2 -resistance 2.97e-02 -capacitance 1.92e-01``,
  M3 3.13e-02 and 1.61e-01, M4 1.80e-02 and 2.16e-01, M5 1.90e-02 and
  1.58e-01, M6 1.19e-02 and 1.87e-01, M7 1.25e-02 and 1.60e-01) and keep
  the platform's via figures. The platform's R with the fitted C comes
  closer on the worst paths, but its TNS is twice the extraction's, so
  it suits only a look at the worst slack.
- For the placement estimate, ``set_wire_rc -signal -resistance 3.23e-02
  -capacitance 1.96e-01`` (the extracted C per um of Steiner length,
  753,935 um in all). The R that includes vias (48.5 ohm/um) is too
  pessimistic on long nets, and TNS then read three times the
  extraction's.
- For the clock, keep ``set_wire_rc -clock -layer M5``. Its insertion
  delay came within 14 ps of the extraction's, and the clock's own
  average with vias (54.7 ohm/um) put it 55 ps late.

No set of uniform figures closes the gap at the hot spot, where the
coupling of the crossing wires adds the last 30 ps. The tracker's long
nets from x1 and x2 drivers need larger drivers or a placement that keeps
their wires out of that spot.

Not done
--------

The fitted figures were not put into flow/load.tcl, flow/cts.tcl or
flow/grt.tcl, and no stage was rebuilt with them. Only the slow corner
and setup were compared. Hold and the fast corner were not. The 100
paths have one path an endpoint, so paths that the extraction ranks
lower but the estimates rank worse are not in the comparison. The split
by cause is first order. It treats each net's added delay as following
the log ratios of its C and RC, and 11.7 ps a path (from placement) are
left to slew through very short nets and setup time. An R between 32.3
and 48.5 ohm/um for the placement estimate was not tried.
