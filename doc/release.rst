==========================
kilgore_rfo release notes
==========================

Release 1.1.2
=============

Release 1.1.2 mends two faults of releases 1.0 and 1.1, as a functional ECO on release 1.1's final database. Its design is commit c2b8bf6: its database was built from the RTL and scripts of commit 42fc058, which c2b8bf6 keeps (run acks_r01), and c2b8bf6 adds the bench fix under which it was signed off (run signoff_r09). The commit that adds these notes changes only documents, run records and runs/signoff.csv. No tag exists in the repository, so each release is named by its commit.

The change
----------

* An ack whose transaction ID is 64 or more acted on the tracker entry that its six low bits name, because the ingress unit keeps six bits of the ID in the ack at the head and in the ack buffer. A stray ack could so complete a live round, and a store miss's response could leave while the invalidated core still held the line. Such an ack is now queued as opcode 3, which the issue stage consumes with no effect, so every ID from ``TRACKER_ENTRIES`` to 255 names no entry, as "kilgore_rfo interface" says. No other ID or index taken from a port is narrowed before a compare: the core fields are five bits wide throughout, and the AHB slave's ignored address bits are part of its definition.
* The shift mode held ``scan_en`` at 1 by case analysis, so no sign-off mode timed its paths to the scan multiplexers and the clock gates' test enables, and the hand-off SDC gave you nothing to time it with. The shift mode now leaves it free and times it as an input with the mode's 40% budget, so the shift mode also covers scan capture at 100 MHz, and its hand-off SDC carries the same constraint. The flow already timed ``scan_en`` so, and repaired hold with every input at a minimum delay of 0.
* ``ID`` still reads 0x52464F02, so software cannot tell release 1.1.2 from release 1.1 by it.
* The RTL and bench changes are patches in eco/acks, applied after release 1.1's to copies in build/acks. The bench adds ``stray_acks``, run with ``basic`` and ``expiries``: an entry waits for an ack in each of seven states while acks of all four opcodes arrive with IDs that name no entry, and nothing may leave before the real ack. It fails on release 1.1's RTL and passes on release 1.1.2's, at 24 and at 48 entries (run bench_r02).

The ECO
-------

Every stage is a script in eco/acks on release 1.1's final database, which make rebuilds from the frozen RTL and scripts of releases 1.0 and 1.1 (run acks_r01):

* Patch: eco/acks/patch_acks.tcl follows the outputs of the ingress register's two opcode flops through their buffers and inverters, sorts each load by what its cone reaches inside the ingress unit (the ack buffer and the ack kind to the issue stage, or the request and snoop buffers and the lookup), and moves the ack path's seven pins to two AND3 and a NAND3 of the opcode and the ID's two top bits. The request path keeps the opcode as it was. On placement estimates the ack path's worst setup goes from 784.2 to 769.8 ps at SS and its worst hold from 47.1 to 61.9 ps at FF.
* Placement: the three cells placed among the locked start cells, 0.9 um of legalising in all; no start cell moved or changed size.
* Route: the 9 nets that the patch changed and the 9 start nets whose M1 or M2 wires crossed the new cells are routed among the held wiring, then the 6 held nets of the checker's markers in a second round, and 2 line-end patches mend the last 2 markers: 24 nets in 512 s on 8 threads, and no marker left on a rerouted wire.
* Fill, the final database, the GDS, the scan chain tables and the views, as release 1.1's. The chains and the scan order are release 1.1's.

What stayed frozen
------------------

signoff/kilgore_rfo_acks.toml holds release 1.1.2's database to release 1.1's: the pins, their order, the outline and the placement of every start cell (check ``frozen``), with goals of no cell moved, resized or removed, 3 cells added and at most 60 nets rerouted. The RTL and scripts of releases 1.0 and 1.1 are untouched.

Verdicts
--------

* Run signoff_r09, ``signoff run signoff/kilgore_rfo_acks.toml -j 8 --record`` on the database of run acks_r01 and its views: ``SIGNOFF PASS``, 30 checks passed; not applicable: antenna, levels and faults. It wrote release 1.1.2's rows of runs/signoff.csv. The own checks passed on the same database: scan shift (8 chains), four-state (4 runs) and every target, the clock windows at both corners among them.
* The first full run on that database (``signoff run`` without ``--record``) failed its RTL bench and, with it, the goals that read the bench's figures: 11 of 12 runs stopped at cycle 519 on a null handle in the bench's reference model, which Verilator's generated code read at index -1 (fixed in tb/, see the commit history). It also failed ``record``, which needs a run with ``--record``. Every other check of that run passed.
* ``make signoff`` was not run from a clean checkout for this release. The machine was new, so releases 1.0 and 1.1 were rebuilt from the committed files at 12 and 8 threads before the ECO; their final databases reproduce every stage figure of runs signoff_r05 and signoff_r08 but not their bytes (run acks_r01). The slack checks of releases 1.0 and 1.1 with the new shift mode passed (54 of 54 each; shift hold +1.1 and +0.8 ps at FF, on the same capture path from ``llc_req_data[12]``); releases 1.0 and 1.1 were not signed off again in full.
* Nothing of release 1.1.2 is on the pending list, and no check is waived.

Figures
-------

Every figure is from run signoff_r09 beside release 1.1's from run signoff_r08.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.2
   * - setup slack at SS
     - +0.3 ps
     - +0.3 ps (the same start path in the filter)
   * - hold slack
     - +0.6 ps (BIST, FF)
     - +0.6 ps (BIST, FF); shift mode +0.9 ps (``llc_req_data[12]``, FF), which now times capture and ``scan_en``
   * - ``scan_en`` in the shift mode
     - held at 1, not timed
     - setup +3,951 ps at SS, hold +15.3 ps at FF, 8,243 endpoints (run margins_r03)
   * - cells after synthesis
     - 73,435
     - 73,428 (the patched RTL, for the equivalence check)
   * - placed cells
     - 80,023
     - 80,026
   * - nets rerouted
     - 429
     - 24
   * - power on the functional workload at TT
     - 101.9 mW
     - 102.9 mW (the workload with the hint phases; 102.9 mW on release 1.1 too, run power_r01)
   * - static IR drop
     - 2.28% on VSS, 1.86% on VDD
     - 2.28% on VSS, 1.86% on VDD
   * - utilisation, SLVT share
     - 53.14%, 18.17%
     - 53.14%, 18.17%
   * - bench on the RTL, coverage
     - 12 of 12; 99.86% of lines, 99.08% of branches
     - 12 of 12 with ``stray_acks``; 99.86% of lines, 99.08% of branches
   * - gate-level bench
     - 24 of 24
     - 24 of 24
   * - mutants
     - 26 of 30, 19 of 20 in control
     - 26 of 30, 19 of 20 in control (two survivors proved unobservable, run bench_r02)

Open and listed items
---------------------

* The fix and its bench apply to release 1.1.2 alone: releases 1.0 and 1.1 keep the fault, and their configurations do not run ``stray_acks``, which fails on them (run bench_r02).
* ``ID`` reads 0x52464F02 as in release 1.1, so software cannot tell the two apart by it.
* Timing margins stay thin: +0.3 ps of setup at SS and +0.6 ps of hold at FF, as in release 1.1, and +0.9 ps of hold in the shift mode on a capture path from ``llc_req_data[12]``, timed with the mode's minimum input delay of 0.
* The bench's ``capacity`` run fails at 48 tracker entries because of the bench, which sends hints from cores up to 43 through a five-bit source field (run bench_r02); the bench runs at 24 entries.
* The final databases of releases 1.0 and 1.1 rebuilt for this release are not byte for byte those of their release runs, though every stage figure, the netlists, the scan orders, the abstracts and the timing models are the same; where the bytes differ was not found (run acks_r01).
* The committed constraints of releases 1.0 and 1.1 (views/, eco/views) were written again for the new shift mode; see their README files.
* The limits of releases 1.0 and 1.1 hold for release 1.1.2 as well.


Release 1.1.1
=============

Release 1.1.1 measures the hint half of the throughput target. It changes the testbench and the documents only; the RTL, the scripts and the layout are release 1.1's, and release 1.1's final database is its database. Its design is commit d0e8eca, where the hint phases join the bench; later commits add its power run and these notes.

* The workload run (``+test=workload``) gains two phases after the writing lookups, in tb/, which every configuration runs (release 1.1's bench is tb/ with eco/tb.patch, refreshed for it). The first sends hints from all 24 cores to lines that no other core holds, each acked and claimed by its core's store miss, and prints ``FIGURE hint_phase_ops_per_cycle``: the grants and claiming results per cycle over cycles 100 to 700 of the phase. The second sends hints to lines that other cores hold, so that each runs an invalidation round, leaves a third of its grants to expire under ``TIMEOUT`` 64 and mixes in writing lookups, and prints ``FIGURE hints_per_cycle``, which has no bar. The reference model checks every grant, claim, release and expiry, and release 1.1's bench holds ``EXPIRIES`` to the phase's expiries. "kilgore_rfo specification" defines the phases and figures in its verification section.
* The locked limits hold a goal of at least 0.5 on ``bench_hint_phase_ops_per_cycle``, and the project's copy follows them.
* Figures (run bench_r01, and CI): ``hint_phase_ops_per_cycle`` 0.643 on both configurations (ceiling about 0.67), ``hints_per_cycle`` 0.148, and the clean and writing lookups unchanged at 1.000 and 0.850. The second phase's 44 expiries on release 1.1's configuration are what ``EXPIRIES`` reads. A scratch copy of the RTL that holds each hint two cycles in issue gave 0.497 and failed the run. Coverage and the mutant scores are unchanged.
* Power and IR drop with the new workload on release 1.1's database (run power_r01): 102.9 mW at TT (101.9 mW on the old workload), the hint queue enabled 4.8% and the tracker payload 10.5% of the time, and 2.28% of drop on ``VSS`` and 1.86% on ``VDD``, as before. "kilgore_rfo analysis" gives the split.

Release 1.1
===========

Release 1.1 adds one register, ``EXPIRIES``, as a functional ECO on release 1.0's final database. Its design, scripts and views are those of commit bc7b2a5: a fresh clone of 478789c, pulled to bc7b2a5 before any stage that the pull could touch, built and signed off both releases (run signoff_r08). The commit that adds these notes changes only documents, run records, runs/signoff.csv and the views' README. No tag exists in the repository, so each release is named by its commit.

The change
----------

* ``EXPIRIES`` at offset 0x3C, RW, cleared by any write: ``[15:0]`` counts the grants released by their timer, that is each expiry that finds its entry still granted and sends the release. An expiry that finds the entry claimed, releasing or closing does nothing and is not counted. The counter saturates at 0xFFFF, and a write that clears it wins over an expiry in the same cycle, as for the other counters. ``RELEASES`` still counts every release sent, whatever its cause.
* ``ID`` reads 0x52464F02 (0x52464F01 in release 1.0).
* "kilgore_rfo interface" (its register table) and "kilgore_rfo specification" mark both as from release 1.1, and the bench's reference model counts the releases that its own timer expiries send.
* The RTL and bench changes are patches, eco/rtl.patch and eco/tb.patch, that make applies to copies of rtl/ and tb/ in build/eco; rtl/ and tb/ stay release 1.0's. The patched bench adds the expiry cases (an unclaimed grant that expires, a grant released by a competing read, the claim against expiry race in both orders, a clear in the cycle of an expiry, saturation at 0xFFFF, reset, and the new ID), which fail on release 1.0's RTL. Its twelve runs pass on the patched RTL, in CI too.

The ECO
-------

Every stage is a script in eco/ on release 1.0's final database, which make rebuilds byte for byte from the frozen RTL and scripts (SHA-256 ``4f29afd0...`` in runs signoff_r06 and signoff_r08):

* Patch logic: eco/patch_logic.v, the counter, its clear and read selection and the new ID written as gates over nets of release 1.0's netlist, mapped by yosys on the slow LVT libraries: 122 cells, 18 of them scan flops (SDFH).
* Placement: the 122 cells placed among the locked start cells; no start cell moved or changed size. The 18 flops are stitched into chain 5, whose flops are nearest, which then holds 1,043 flops against 1,025 and 1,026 in the others (1.8% apart).
* Timing: hold repaired at the new flops' inputs on the placement estimate at the fast corner, with the flow's 20 ps margin, by 4 buffers on the new cells' own input pins, so that no start path is slowed. The ECO has no setup or slew repair step; sign-off's slack and electrical checks pass without one.
* Route: the 184 nets whose pins the patch changed, and the 249 start nets whose M1 or M2 wires crossed the new cells, lose their wires and are routed again; every other wire is held as it was. The detailed router does not check corner spacing against the held wiring, so the route stage then runs the router's own checker over the rerouted nets and extends each rerouted line end that it finds corner to corner with a held one, by a patch of the wire's own width (eco/mend_corners.py): 88 markers on rerouted wires after the route, 1 after the first mend, none after the second, with 89 patches on 69 nets. Route stage 1,477 s on 8 threads in run signoff_r08, where the whole design's detailed route took 3,878 s on 12 threads in the same run.
* Fill, the final database, the GDS, the scan chain tables and the views, as release 1.0's.

What stayed frozen
------------------

The ECO's sign-off configuration (signoff/kilgore_rfo_eco.toml) holds the ECO's database to release 1.0's: the pins, their order, the outline and the placement of every start cell (check ``frozen``, 4 of 4), with goals on the ECO's own figures. In run signoff_r08: cells moved 0 and resized 0 (bounds 0), cells added 126 (bound 126: the 122 patch cells and the hold buffers), cells removed 0 (bound 0), nets rerouted 429 (bound 500; a route of the whole design reroutes some 84,000). The sign-off command counts 429 rerouted nets where the route stage lists 433 routed: the other four are released start nets that the router put back exactly as they were (run trace_r02). Release 1.0's RTL and scripts are untouched, so ``make`` still rebuilds release 1.0's final database byte for byte at 12 threads, as run signoff_r08 did.

Verdicts
--------

* Run signoff_r08, ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 SIGNOFF_JOBS=8`` in a fresh clone with an empty build folder and a reference copy of the locked limits beside it: ``SIGNOFF PASS`` for release 1.0 (29 checks passed; not applicable: frozen, antenna, levels, faults and record) on a final database byte for byte release 1.0's, and ``SIGNOFF PASS`` for release 1.1 (30 checks passed; not applicable: antenna, levels, faults and record). The own checks (scan shift, four-state, every target) passed on both databases. The ECO's place-and-route and its views were started by hand in the same clone beside ``make signoff``, which then found them up to date; the run record says how, and gives the stage times (about 6 hours in all).
* Run release_r02, ``signoff run signoff/kilgore_rfo_eco.toml --release`` on the same build: ``SIGNOFF PASS``, 31 checks passed (the lock, the goals, the frozen check and the 16 recorded figures among them); not applicable: antenna, levels and faults. Its record in runs/ gives its lines, and the mutant that it counted as a survivor in place of run signoff_r08's.
* Nothing is on the pending list, no check is waived, and no own check was skipped.

Figures
-------

Every figure is from run signoff_r08's sign-off of the ECO's database, beside release 1.0's from the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS
     - +3.5 ps
     - +0.3 ps (functional and BIST modes; a start path in the filter)
   * - hold slack
     - +0.3 ps (BIST, FF)
     - +0.6 ps (BIST, FF), +3.1 ps in functional mode at FF
   * - cells after synthesis
     - 73,222
     - 73,435 (the patched RTL, for the equivalence check; the ECO itself keeps release 1.0's netlist)
   * - placed cells
     - 79,897
     - 80,023
   * - registers
     - 8,201
     - 8,219
   * - wire
     - 812,908 um
     - 814,547 um
   * - power on the functional workload at TT
     - 101.8 mW
     - 101.9 mW
   * - static IR drop
     - 2.28% on VSS, 1.86% on VDD
     - 2.28% on VSS, 1.86% on VDD
   * - utilisation, SLVT share
     - 53.10%, 18.20%
     - 53.14%, 18.17%
   * - scan chains
     - 1,025 to 1,026 flops, 0.10% apart
     - 1,025 to 1,043 flops, 1.76% apart
   * - clock at port registers and macros, from the mean
     - 25.5 and 17.8 ps at SS, 19.1 and 12.9 ps at FF
     - 25.6 and 18.3 ps at SS, 19.2 and 13.0 ps at FF
   * - bench on the RTL, coverage
     - 12 of 12; 99.86% of lines, 99.07% of branches
     - 12 of 12 on the patched RTL; 99.86% of lines, 99.08% of branches
   * - gate-level bench
     - 24 of 24
     - 24 of 24
   * - mutants
     - 26 of 30, 19 of 20 in control
     - 26 of 30, 19 of 20 in control (the same survivors as release 1.0's in this run)
   * - routing, DRC, LVS
     - clean
     - clean: no router marker, no DRC violation on the deck's 89 of 442 windows, no LVS short or open
   * - AHB inputs, setup at the pins
     - 160.6 ps at SS, 71.1 ps at FF
     - 243.7 ps at SS, 111.9 ps at FF (run margins_r02)

The large views' checksums are in eco/views/README.rst. The netlists and the scan order were the same in runs eco_r12 and signoff_r08.

Open and listed items
---------------------

* Timing margins are thinner than release 1.0's: +0.3 ps of setup at SS (+3.5 ps in release 1.0), on a start path in the filter, and +0.6 ps of hold at FF in BIST mode. Both are met. The setup path lost 3.2 ps because two start nets of the filter's ``rd_op`` tree, released because their M2 wires crossed new cells, were routed again on longer ways, and a held neighbour gained coupling from the new wires (run trace_r01); the new flops' clock leaves are not on the path.
* The route of the changed nets relies on a mend of the project's own (eco/mend_corners.py) for the corner spacing that the detailed router does not check against held wiring. The router's own checker and the sign-off command's routing and DRC checks find the mended database clean. The mend extends only rerouted nets' wires, by its construction, and never a held one.
* The route stage's checker needs about 39 GB, so it does not fit beside release 1.0's detailed route (35 GB) on a 47 GB machine; run signoff_r07 stopped for that reason.
* The rtl check failed once in run eco_r09 (464 registers differing, in units that the patch does not touch), on an earlier ECO database; it passed on the databases of runs eco_r10, eco_r12 and signoff_r08. That run's check folder no longer exists. The check alone on a routed database that matches run eco_r09's record passes, so the failure belonged to that run's reading of the RTL (8,244 registers against 8,421), not to the design; why that reading differed is not known (run trace_r03).
* The route stage's reading of DEF wiring (eco/hold_wires.py) puts every segment of a path on the path's first layer, so the router saw the held M3 to M7 segments of multi-layer paths on the wrong layer. The release's database passes the routing, DRC and LVS checks, and both readings count the same 249 start nets crossing the new cells, so it costs the release nothing that sign-off sees; the script is kept so that make rebuilds the database byte for byte, and later releases read the wiring through eco/def_routing.py (run spares_r01).
* The sign-off command's 30 and 20 mutants of the patched RTL are drawn over all modules, and in run signoff_r08 none fell in the new counter or its read selection (one control mutant changed the resolve stage's expiry signal, and was caught). The new logic is tested by the bench's expiry cases, which fail on release 1.0's RTL, and by the equivalence and rtl checks, not by a mutant.
* The new flops are all on chain 5, which is 18 flops longer than the others (1.76%, within 5%).
* The AHB inputs need 83 ps more setup at the pins at SS than in release 1.0, through the ECO's read selection; the constraints' budget holds.
* The limits of release 1.0 (below) hold for release 1.1 as well: the macros' abstract timing and power, DRC on a sample of windows, no LVS deck, no antenna rules, the equivalence resting on random cycles at a few compare points, and the four surviving mutants.

Release 1.0.1
=============

Release 1.0.1 is release 1.0's layout with two corrections to the hand-off that a reading of release 1.0 found. The RTL, the bench, the flow, the constraints and the database are those of release 1.0; only the view writers, their checks, the committed timing models and the documents change. Its scripts, views and documents are those of commit 109f953, and the commit that adds these notes changes only documents and run records. No tag exists in the repository, so each release is named by its commit.

What changed
------------

* Early timing models. Release 1.0 gave each corner one model, with every output arc from the latest path, so a top that timed hold through it saw the block's outputs up to 17.4 ps late at SS and 9.2 ps at FF. Each corner now has a late model (``kilgore_rfo_slow.lib``, ``kilgore_rfo_fast.lib``, for ``read_liberty -max``) and an early model (``kilgore_rfo_slow_min.lib``, ``kilgore_rfo_fast_min.lib``, for ``read_liberty -min``), both retimed on the database at seven loads. The views check compares the late and the early clock-to-output of every output, and the setup and hold requirement of every input, with the database's own timing at both corners, within 2% (1 ps for the inputs' near-zero figures). It failed as it should on the late table written as the early one and on moved input arcs (run views_r01). The late models differ from release 1.0's only in their comment line.
* Hand-off figures from the final database. The integration notes' clock table, port timing table and BIST timing margins table came from the clock tree stage of run cts_r01 with parasitics estimated from placement. ``make margins`` now measures every one of them on the final database with extracted parasitics at both corners, the BIST paths in BIST mode and the rest in functional mode (run margins_r01), and the notes give those figures.

The build
---------

The views of release 1.0.1 were built in the clean checkout of run signoff_r06, whose final database is the file that run signoff_r06 wrote (SHA-256 ``4f29afd0096b016451cf87a83a64a2a9ddf12a19f9a566985f1d261ec1f4a74a``). That checkout was moved to commit 109f953 and ran ``make views margins VIEWS_THREADS=2`` (run views_r02). No flow stage ran again, since no stage's inputs had changed, and of the views only the models, the port timing, the checks and the margins were rebuilt. The large views keep release 1.0's checksums, the netlist's among them, and every small view that make built is byte for byte the committed one. Both views checks passed, with the late and early clock-to-output within 0.1 ps and every input arc within 0.05 ps, and ``signoff run signoff/kilgore_rfo.toml --only rebuilt`` passed its 5 items. A whole ``make signoff`` was not run for release 1.0.1, because its database is release 1.0's own.

Release 1.0
===========

Release 1.0 of kilgore_rfo is the design at commit f221b9f, built from a clean checkout with an empty build folder by ``make signoff`` (run signoff_r06), and judged again with the release bars by ``signoff run signoff/kilgore_rfo.toml --release`` on the same databases (run release_r01). Its notes are commit a391a6e, which adds to f221b9f only these notes, the run records in runs/, the README, the views' README and the documents in doc/; the flow, the constraints, the RTL, the bench, the sign-off configuration and the committed views are those of f221b9f.

Verdicts
--------

* Run signoff_r06, ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 SIGNOFF_JOBS=10`` in a fresh clone with an empty build folder: ``SIGNOFF PASS``, 28 checks passed; not applicable: lock (no locked copy beside that clone), frozen, antenna, levels, faults and record. The project's own checks passed: the scan shift simulation, the four-state simulation and every target check, the clock windows at both corners among them. The clone began at commit 383dbe1 and ran synthesis through the detailed route there and after a pull to ab356db; a session stop ended its ECO stage, and ``make signoff`` resumed at f221b9f from the ECO, since the earlier stages' inputs had not changed. Every stage ran in that folder. Its run record in runs/ gives the stage times and the verdict's lines.
* Run release_r01, ``signoff run signoff/kilgore_rfo.toml --release`` on the same databases and views at f221b9f: ``SIGNOFF PASS``, 30 checks passed (the lock and the 16 recorded figures among them); not applicable: frozen, antenna, levels and faults. Its run record in runs/ gives its lines.
* Nothing is on the pending list, no check is waived, and no own check was skipped.

The routed, ECO and final databases of run signoff_r06 are byte for byte those of runs route_r09 and signoff_r05, so every figure that the documents give from run signoff_r05 holds for this release.

What the release holds
======================

* The RTL (rtl/, frozen at commit c6bab37), its testbench (tb/, models/), the Murphi models (model/), the constraints of the functional, BIST and shift modes (constraints/), the flow from synthesis to the GDS with its ECO stages (flow/), the sign-off configuration with the locked limits (signoff/), and the project's own checks (scripts/, tests/).
* The small hand-off views in views/, which sign-off holds to the ones that ``make views`` builds: the abstract LEF, the timing model of each corner, the resolved constraints of each mode, and the pin, macro and scan chain tables.
* The large views, which are build products: ``make views`` writes them to build/views with their SHA-256 checksums. On run signoff_r06 they were:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256 on run signoff_r06
   * - ``kilgore_rfo.gds``
     - ``07a207e7169544dad32271a382ae2398bfc65a275aa5be27b209d3371a729f4c``
   * - ``kilgore_rfo_slow.spef``
     - ``4580595d4995f72d897fd410cc0a8bac9c8099a50bbbca328efc8c7c24fc2acd``
   * - ``kilgore_rfo_fast.spef``
     - ``c6607a7fe3834922f4fae063b49418351627102f483de4d4d5601326f75d344c``
   * - ``kilgore_rfo.v``
     - ``23dcbd168af2e3f127837dc3fd259bc769b5fbed051c7d0081c3aabdcbdc7b75``
   * - ``kilgore_rfo_pg.v``
     - ``51c54386d0d70e89ab5b78078eeaea0b61abd0f408288fc30c3c50094fec8cb7``
   * - ``kilgore_rfo_scan_order.txt``
     - ``f48c3e770df6378e0994c992c89a548f500a0a0fdd2e435d4975c3f03876b48c``

The GDS and the SPEF carry the date on which they were written, so a rebuild gives other checksums for them: the GDS of run signoff_r05, built from the same database, differs only in the dates of its library and structure records, and each SPEF only in its date line. The netlists and the scan order have the same checksums in both runs.

* The documents: "kilgore_rfo specification", "kilgore_rfo interface", "kilgore_rfo integration" (the hand-off note), "kilgore_rfo analyses" (the known risks, power, IR drop, BIST and scan), "Design review" and these notes, with the run records in runs/.

Rebuilding
==========

Everything is rebuilt from committed files. With the tools that the README names on the PATH, ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 SIGNOFF_JOBS=10`` in a clean checkout runs the flow, the views, the sign-off and the own checks; then ``signoff run signoff/kilgore_rfo.toml --release --out build/signoff/kilgore_rfo_release`` applies the release bars. The router's result depends on the thread count, so keep 12 threads to reproduce the databases of this release: at 12 threads two clean checkouts gave byte-identical routed databases (runs route_r09 and signoff_r06).

Measured targets
================

Every figure below is from run signoff_r06 unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - clean lookups per cycle
     - at least 1.0
     - 1.000 (bench run ``+test=workload``)
   * - writing lookups per cycle
     - at least 0.5
     - 0.850 (bench run ``+test=workload``)
   * - request to result, uncontended
     - at most 6 cycles
     - 5 cycles (bench run ``+test=workload``)
   * - BIST cycles, all 20 macros
     - under 30,000
     - 23,557 (bench run ``+test=bist``)
   * - bench runs
     - all pass
     - 12 of 12 on the RTL; 24 of 24 on the synthesised and the final netlist, from three random starts and from all ones
   * - coverage
     - 90% of lines and branches
     - 99.86% of lines, 99.07% of branches
   * - mutants caught
     - 26 of 30, and 14 of 20 in control
     - 26 of 30, and 19 of 20 in control
   * - outline
     - 1.5:1 at 54% utilisation at RTL freeze
     - 254.556 x 169.830 um, 43,231 um2 (run cts_r01)
   * - setup slack at SS, 1.25 ns
     - not negative
     - +3.5 ps at worst, functional and BIST modes
   * - hold slack
     - not negative
     - +0.3 ps at worst (BIST mode, FF), +3.2 ps in functional mode at FF
   * - slew
     - at most 320 ps
     - no pin over in any mode or corner
   * - DRC, LVS, routing rules
     - clean
     - no router marker; DRC clean on the deck's 89 of 442 windows; no LVS short or open
   * - static IR drop
     - at most 2.5% per rail
     - 2.28% (15.95 mV) on VSS, 1.86% (13 mV) on VDD
   * - power, functional workload at TT
     - reported
     - 101.8 mW (macros 83.1, clock tree 7.9, registers 7.5, logic 3.4), about 2.44 W for 24 slices
   * - core utilisation
     - 55% at most
     - 53.10%
   * - SLVT share of cells
     - at most 25%
     - 18.20%
   * - clock arrival at port registers
     - within 30 ps of the mean register arrival
     - 25.5 ps at SS, 19.1 ps at FF at worst
   * - clock arrival at macros
     - within 30 ps of the mean register arrival
     - 17.8 ps at SS, 12.9 ps at FF at worst, all 21 clock pins
   * - scan chains
     - 8, within 5%
     - 8 chains of 1,025 and 1,026 flops, each shifting a pattern and a 0011 flush in simulation
   * - no unknown control output after reset
     - none
     - none after 2 and 16 cycles of reset, on the synthesised and the final netlist
   * - timing models against the database
     - within 2%
     - within 0.1 ps at both corners
   * - cells
     - at most 100,000 after synthesis (a ceiling; about 73,000 planned)
     - 73,222 after synthesis, 79,897 placed

Open and listed items
=====================

Nothing is on the pending list, and no check is waived. These are the limits of what was run and the weaknesses that are known:

* The macros are the kit's abstract SRAM models (fakeram), with typical-only timing views and no layout. Every path through a macro is timed with that typical view derated by 10%, so setup and hold at the macro pins are estimates; DRC and LVS take the macros as their LEF pins. The macros' power is the kit's flat Liberty figure (47.9 mW) plus the requirements' estimate per macro (35.2 mW), so the 101.8 mW is an upper estimate, and the IR figures rest on it.
* DRC: the sign-off deck ran on 89 of the die's 442 windows, as the sign-off command chooses at this size; the other windows were not checked by it. It also found 52,681 markers in 17 rules that stock blocks break too, which it does not judge. The router's own rule check covers the whole die and found nothing.
* LVS: the kit has no LVS deck. The sign-off command traced the GDS's metal and vias to the cells' pins and extracted no device.
* Antenna: the kit has no antenna rules, so no antenna check ran (N/A).
* Timing margins are thin: +3.5 ps of setup at SS and +0.3 ps of hold at FF at worst.
* Power comes from a simulation without cell delays, so glitch power is left out. The IR check is static, with ideal supplies at the block's 12 straps on M9 per rail; the chip's mesh and bumps come on top.
* The equivalence of the final netlist with the RTL is a full proof except at 63 of 26,503 compare points (write data bits of a filter macro among them), which rest on 20,000 random cycles; both comparisons hold ``scan_en`` at 0 and leave out the eight scan outputs, which the scan shift simulation covers.
* Four mutants survive (the issue stage's op field at the expiry code while nothing issues, the hint queue's prefetch words without reset, and the filter's read-stage words and syndrome without their reset values), and one in the control draw (the resolve stage's outcome-valid condition with its test for hints held true). None of them reached a port in any bench run. Whether the equivalence proof of the read-stage words' mutant ends within its time limit varies between runs: in run release_r01 it ended and found that mutant equivalent, and the one drawn in its place (the LLC result queue's reset write with an inverted address bit) survived. The score was 26 of 30 in runs mutants_r05, signoff_r06 and release_r01.
* The flow's ECO stage routes the whole design again rather than only the changed nets, since routing only those among the kept wires did not converge on this design (runs eco_r02 and eco_r03). A metal-only ECO could not be built on it. The detailed route and the ECO each take about 75 to 100 minutes on 12 threads.
* The router's result depends on the thread count; the release's databases are those of 12 threads.
* The timing models of release 1.0 take each output arc from its latest path; the earliest path can be up to 17.4 ps sooner at SS, which a hold check at the top must keep as margin. The models' input arcs are the writer's own and are not compared with the database. Release 1.0.1 corrects both.
* In shift mode OpenSTA leaves about 1,100 scan inputs untimed behind the tracker's clock gates; the sign-off command times them.
* The port budgets and clock latencies in the integration notes' tables of release 1.0 were measured on the database of run cts_r01 and are estimates. Release 1.0.1 measures them on the final database.
* The Murphi models of the protocol and the pipeline run outside CI (``make model``), and CI runs the flow only through global placement; the whole flow runs only in ``make signoff``.
