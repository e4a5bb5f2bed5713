First whole sign-off run
========================

This run took run route_r06's routed database through the ECO stage,
filler and the GDS, then ran ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=10 SIGNOFF_JOBS=10``: every check of ``signoff run`` in the
three modes at both corners, then the scan shift simulation, the
four-state reset simulation and the target checks on the final database.
RTL c6bab37 is unchanged.

ECO stage
---------

The routed database missed setup by 117.7 ps (TNS -15.9 ns) and hold by
5.0 ps, with its own extraction read at both corners::

   [INFO FLW-0901] routed: setup WNS -117.7 ps, TNS -15881.1 ps, hold WNS -5.0 ps, 8203 slew and capacitance violations

The first ECO sized cells, added buffers and hold buffers (717 new or
resized cells), took the wires off the 1,199 nets that changed and the
2,958 beside them, and called the detailed router again. The router did
not keep the other wires as they were. It assigned tracks to all 872,714
guides, reported 1,375,476 markers at 30% of its first pass and used 38 GB
of memory, and the run was stopped after 16 minutes.

The ECO stage now swaps cells only between their LVT and SLVT twins, which
share one layout, so no wire moves:

* ``repair_timing -setup -sequence vt_swap -skip_last_gasp`` finds the
  swaps. A swap stops in the global router's callback unless its
  incremental mode is open, and in that mode the repair takes the wires
  off every net of a swapped cell (578 nets lost their wires in one try).
* The stage therefore reads the routed database again as a second
  database, applies the same swaps there, checks that every signal net
  with two or more pins still has its wire, and writes that copy.

::

   [INFO FLW-0903] after the repair: setup WNS -12.5 ps, TNS -58.6 ps, hold WNS -5.0 ps, 8111 slew and capacitance violations
   [INFO FLW-0902] 197 cells swapped to their twin of the other threshold voltage; no wire changed

========================  ===============  ===============
figure                    routed           after the ECO
========================  ===============  ===============
setup WNS, slow           -117.7 ps        -12.5 ps
setup TNS, slow           -15,881.1 ps     -58.6 ps
hold WNS, fast            -5.0 ps          -5.0 ps
slew and capacitance      8,203            8,111
SLVT share                16.8%            17.0%
========================  ===============  ===============

These are the stage's own figures. Hold, slew and capacitance are not
repaired, since each needs new or larger cells and so new routes.

The stage's own guards were seen to fail: the check that every signal net
with two or more pins keeps a wire reported 83,838 unrouted nets when run
on the global route database, and none on the ECO database; an earlier
form of the swap check stopped the stage when the repair sized a cell up
(``AO21x1`` to ``AO21x2``), which led to ``-skip_last_gasp``.

Filler and GDS
--------------

The final stage placed 165,126 filler and decap cells and wrote the
database, DEF and netlist in 42 s. The GDS streamed with the platform's
layer map; the fake macros have no layout and stand as their LEF pins.

Sign-off
--------

``signoff run`` took 1,802 s on 10 jobs. Its verdict was ``SIGNOFF FAIL``:
22 checks passed, mutants were open (as listed before), and five failed::

   FAIL  electrical   10 of 19 items passed, 454 s
   FAIL  slack        50 of 54 items passed, 458 s
   FAIL  lvs          6 of 7 items passed, 480 s
   FAIL  drc          3 of 4 items passed, 1361 s
   FAIL  routing      4 of 15 items passed, 1556 s
   PASS  rtl          7 of 7 items passed, 1802 s
   SIGNOFF FAIL kilgore_rfo (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical; open: mutants; ...

==========  ==========================================================
check       what failed
==========  ==========================================================
slack       setup -9.4 ps at the slow corner in func mode, at 1 of
            17,764 endpoints (``u_llc_if/valid[4]`` to way 2's
            ``addr_in[6]``); hold -5.0 ps at the fast corner in every
            mode, at 1 endpoint (``u_issue/staged_set[0]`` to the scan
            input of ``staged_set[5]``)
electrical  8,111 pins over 320 ps of slew at the slow corner, 218 at
            typical, 35 at fast; 7,321 are scan enable pins, worst
            472.6 ps
routing     the router's 26 markers: 7 shorts, end-of-line keep-out and
            spacing on M2 to M4, nearly all at x 103 to 109 um, y 85 to
            100 um
drc         2 M4 spacing errors (M4.S.1) at (103.36, 85.33) um, on 89 of
            the die's 442 windows
lvs         4 shorts from the same markers
==========  ==========================================================

The rtl check passed on the final database, so its pending row was
removed before the run. Equivalence, the bench on the synthesised and
layout netlists (gatesim, 24 of 24), clock-domain crossings, IR drop,
the power grid, the clock checks at the port registers, the macros'
models and the die area goal also passed. The recorded figures include
818,120 um of wire, 101.98 mW and 53,827 timed endpoints.

The rows for the five failed checks were added to signoff/pending after
the command had read the list, which is why the verdict is FAIL and not
OPEN. ``signoff run signoff/kilgore_rfo.toml -j 10 --record`` was then
run again on the same databases with the rows in place, and its verdict
is the one recorded in runs/signoff.csv (the same 16 figures)::

   SIGNOFF OPEN kilgore_rfo (not signed off): 22 passed; open: mutants, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

=================  =========================================================
script             result on the final database
=================  =========================================================
scan_shift         PASS: all 8 chains shifted the pattern and the 0011 flush
four_state         PASS: every control output known in all 578 cycles after
                   2 and 16 cycles of reset, on the synthesised and final
                   netlists
check_targets      PASS utilisation 53.52% of the core, SLVT 17.04% of
                   cells, 8 chains of 1,025 and 1,026 flops, port registers
                   within 16.2 ps (slow) and 13.0 ps (fast) of the mean
                   register arrival; FAIL macros at the slow corner, 17 of
                   21 clock pins within 30 ps, the worst 38.3 ps off (way 5
                   of set half 1, 340.7 ps against 302.3 ps); the fast
                   corner passes at 29.5 ps
=================  =========================================================

Hand-off views
--------------

``make views`` ran on a copy of the final database and GDS (so as not to
touch the flow while the sign-off ran). Every view was written: GDS, LEF,
the logical and power netlists, SPEF and Liberty at each corner, each
mode's SDC, the pin, macro and scan chain lists and the collar timing. The
views' own check passed at the slow corner and failed at the fast corner,
where 6 of 172 outputs have a clock-to-output in the Liberty view that
differs from the database's by over 2%::

   FAIL ahb_hrdata[19]: the model's clock-to-output 249.5 ps differs from the database's 255.9 ps by more than 2%
   clock to output, latest: largest difference -6.4 ps at ahb_hrdata[19] (model 249.5, database 255.9)

Not done
--------

Hold, slew and the last setup endpoint need new or larger cells, which
need an ECO route that keeps every other wire. The scan enable tree needs
buffering after stitching. The macro clock window at the slow corner and
the fast Liberty view's clock-to-output were not looked into further.
