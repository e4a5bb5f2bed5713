Release 1.1: where the worst setup path lost 3.2 ps (trace_r01)
================================================================

The worst setup path of the functional mode at SS is the same in releases
1.0 and 1.1. It starts at ``u_issue/rd_op[17]``, runs through the filter's
buffer tree that fans that lookup bit out to the way compares
(``u_filter/_15679_`` to ``_15683_``), and ends at
``u_filter/dc_difference[4][6]``. Its slack fell from +3.5 ps to +0.3 ps
with the ECO. Two causes were possible: the 18 new flops load the clock
leaves that they were put on, or one of the start nets that the ECO routed
again took a longer way. The path was timed stage by stage on both
databases to tell them apart.

What was run
------------

Both final databases of the clean checkout of run signoff_r08 (commit
bc7b2a5) were timed in openroad 26Q2, each with the SS SPEF that the
sign-off extracted for it, the slow LVT and SLVT libraries, the macros'
Liberty and ``constraints/kilgore_rfo_func.sdc``, as
scripts/analysis/session.tcl reads them::

   BUILD=<checkout>/build ANALYSIS_THREADS=3 sh scripts/analysis/eco_path.sh

scripts/analysis/eco_path.sh runs scripts/analysis/path_delays.tcl on
release 1.0's ``build/flow/final/kilgore_rfo.odb`` and on release 1.1's
``build/eco/final/kilgore_rfo.odb``. Each session writes the path with every
input pin, slew and load (``path_full.txt``), each net of the path with its
load and the ECO cells on it (``path_nets.tsv``), and the ECO cells on each
clock leaf (``leaf_loads.tsv``). scripts/analysis/path_compare.py then sets
the stages side by side and marks each net as rerouted or held, from the
ECO route's list and the two final DEFs. A session takes about 1.5 minutes
and 1.8 GB. The sessions reproduce the sign-off's slacks::

   [INFO FLW-0972] worst setup path u_issue/rd_op[17]$_SDFF_PN0_/QN to u_filter/dc_difference[4][6]$_SDFF_PN0_/D, 3.5 ps
   [INFO FLW-0972] worst setup path u_issue/rd_op[17]$_SDFF_PN0_/QN to u_filter/dc_difference[4][6]$_SDFF_PN0_/D, 0.3 ps

Where the time went
-------------------

.. list-table:: The path's totals, ps
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - change
   * - launch clock arrival at ``rd_op[17]/CLK``
     - 312.375
     - 312.613
     - +0.238
   * - data path, CLK to D
     - 1171.028
     - 1174.384
     - +3.356
   * - data arrival at D
     - 1483.403
     - 1486.996
     - +3.594
   * - capture clock arrival at ``dc_difference[4][6]/CLK``
     - 1529.001
     - 1529.382
     - +0.381
   * - clock reconvergence pessimism
     - 12.243
     - 12.255
     - +0.012
   * - slack
     - 3.536
     - 0.336
     - -3.200

The clock lost nothing. Both ends moved later by a fraction of a
picosecond, the capture end more than the launch end, so the clock gave the
path 0.155 ps. Most of that comes from the root net ``clknet_0_clk_regs``,
whose wiring is unchanged but whose load rose by 0.18 fF beside rerouted
wires. The launch leaf ``clknet_leaf_259_clk_regs`` and the capture leaf
``clknet_leaf_653_clk_regs`` gained no ECO flop, and their loads changed by
0.002 and 0.0006 fF. The 18 new flops sit on nine other leaves (598, 756,
758, 759, 760, 761, 763, 764 and 787).

The data path lost 3.356 ps, all of it in the last three buffers of the
broadcast tree and the gate after them. The stages that changed by
0.05 ps or more::

   pin                      kind  before    after   change  net
   u_filter/_15680_/Y       cell  70.267   70.349   +0.083  load 39.748 -> 39.838 fF
   u_filter/_15681_/A       wire  48.826   48.877   +0.051  _10252_ held
   u_filter/_15681_/Y       cell  87.778   88.498   +0.720  load 33.557 -> 34.551 fF
   u_filter/_15682_/A       wire   3.254    3.709   +0.455  _10253_ rerouted, 150.64 -> 154.57 um
   u_filter/_15682_/Y       cell  70.446   71.210   +0.764  load 41.217 -> 41.701 fF
   u_filter/_15683_/Y       cell  72.509   72.237   -0.272  load 29.673 -> 29.361 fF
   u_filter/_19581_/A1      wire  37.644   39.222   +1.579  _10255_ rerouted, 126.17 -> 127.42 um
   u_filter/_19581_/Y       cell  98.818   98.963   +0.145  input slew 166.8 -> 168.5 ps

.. list-table:: The three nets behind the loss
   :header-rows: 1

   * - net (driver)
     - in release 1.1
     - change on the path, ps
   * - ``u_filter/_10253_`` (``_15681_``)
     - routed again, released because its M2 wire crossed ``u_regs/eco_expiries_073``; 3.9 um longer, more M6, 1.0 fF more
     - +1.18 (driver +0.72, wire +0.46)
   * - ``u_filter/_10254_`` (``_15682_``)
     - wiring unchanged, 0.48 fF more beside rerouted wires, slower input slew
     - +0.76
   * - ``u_filter/_10255_`` (``_15683_``)
     - routed again, released because its M2 wires crossed ``eco_expiries_158``, ``_090``, ``_123`` and ``_142``; 1.25 um longer, 15.5 um of M2 moved to M4 to M6
     - +1.45 (wire +1.58, sink +0.15, driver -0.27)

Cause
-----

The 3.2 ps were lost to the route, not to the clock. Two start nets of the
rd_op broadcast tree in ``u_filter`` ran their M2 wires through the sites
where the ECO placed its patch cells (x 144 to 162 um, y 52 to 54 um), so
the route stage released them and the router routed them again. Each came
back longer and higher in the stack, and together they cost 2.6 ps. A third
net of the tree kept its wires but gained coupling to the new wires beside
it, and the slower slew from the first one, for 0.8 ps more. The ECO flops'
leaf loading plays no part in this path, since neither of its clock leaves
gained a flop.

What it teaches for later ECOs
------------------------------

Release 1.1 leaves 0.3 ps on this path, so any change to the wires of the
filter's rd_op tree, or beside them, can break setup. Two points follow.

Release 1.2 places spare groups on a grid of about 20 um, and its route
again releases every start net whose M1 or M2 wires cross a new cell. A
group that lands on this tree's wires releases them. You should move any
grid site whose cells would overlap M1 or M2 wires of a net on a path with
less than about 10 ps of setup slack (the rd_op paths into
``dc_difference`` and ``dc_raw`` hold 0.3 to 10.8 ps), and time the worst
paths on the routed database with extracted parasitics before the
sign-off. Spares carry no flop, so the clock leaves are not at risk there,
and this run shows that the leaf loading was not the risk in release 1.1
either.

The metal-only fix of release 1.2.1 routes only its changed nets (about
40), but a new wire laid beside a held net adds coupling, as on
``_10254_`` here, where 0.48 fF cost 0.8 ps without a single wire of that
net moving. Choose spares for the fix away from the rd_op tree, and time
the release 1.1 worst paths on the fix's extracted database, not only the
AHB read path that the fix changes.

What was not checked
--------------------

Only this one path was compared stage by stage. The second and third
worst paths (``dc_raw[4][58]`` at +9.4 ps, +13.0 ps in release 1.0, and
``dc_difference[0][6]`` at +10.8 ps, +11.5 ps) share the same tree but were
read only from the sign-off's reports. The sessions read the LVT and SLVT
libraries, as the project's analysis session does, and not the RVT files
that the sign-off also loads. The path holds no RVT cell and the slacks
match the sign-off's to 0.1 ps. The FF corner and the other modes were not
looked at. Coupling is read as grounded capacitance, as a plain read_spef
in OpenSTA reads it, so the figures hold no crosstalk delay.
