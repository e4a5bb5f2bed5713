=======================
kilgore_rfo integration
=======================

kilgore_rfo is a flat ASAP7 block with one clock, ``clk``, at 800 MHz in functional mode and during memory BIST and at 100 MHz during scan shift. Each of the 24 home slices on the die carries one instance. The outline is 254.556 um (west to east) by 169.830 um, fixed at RTL freeze, with twenty SRAM macros in two rows along the north and south edges. Signals route on M1 to M7, and M8 and M9 carry the block's supply mesh, with its supply pins on M9. The ports and registers are specified in "kilgore_rfo interface", and the behaviour behind them in "kilgore_rfo specification".

Building the views
==================

The views are built from the final database of the flow by ``make views``, into ``build/views``. The small ones (the abstract, both timing models, the constraints of each mode and the pin, macro and scan chain tables) are copied into views/ by ``make views_commit`` once their checks pass, and committed with the run that made them. Sign-off holds the committed abstract and models to the ones just built, so ``make signoff`` builds the views first. The GDS, the netlists and the SPEF stay build products, and ``make views`` writes their SHA-256 checksums to ``build/views/kilgore_rfo_large.sha256``. Each view is written by its own openroad session, and each corner's parasitics, timing model and check have a session of their own with only that corner's libraries loaded, so that no view mixes corners. A target fails, and removes its output, when its tool fails or leaves the output missing or empty.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kilgore_rfo.gds``
     - the layout, copied from the flow's final GDS
   * - ``kilgore_rfo.lef``
     - the abstract from ``write_abstract_lef -bloat_occupied_layers``: signal pins on M4 and M5 at the edges, the supply straps on M9 as pins, and one obstruction over the whole block on every layer from M1 to M9
   * - ``kilgore_rfo.v``
     - the logical netlist, without supplies and without taps, fillers and decaps
   * - ``kilgore_rfo_pg.v``
     - the netlist with ``VDD`` and ``VSS`` and every cell, for LVS
   * - ``kilgore_rfo_slow.spef``, ``kilgore_rfo_fast.spef``
     - the extracted wires, one file per corner. The kit has one rule set, so the two files hold the same resistance and capacitance
   * - ``kilgore_rfo_slow.lib``, ``kilgore_rfo_fast.lib``
     - timing models at SS and FF from ``write_timing_model``, in functional mode
   * - ``kilgore_rfo_func.sdc``, ``kilgore_rfo_bist.sdc``, ``kilgore_rfo_shift.sdc``
     - each mode's constraints as resolved on the database, with numbers only
   * - ``kilgore_rfo_pins.tsv``, ``kilgore_rfo_macros.tsv``
     - every signal pin with its edge, layer and centre, and every macro with its orientation and lower-left corner, in um from the die's lower-left corner
   * - ``kilgore_rfo_scan_chains.tsv``, ``kilgore_rfo_scan_order.txt``
     - the eight chains as stitched, and the order of their flops
   * - ``collar_timing_bist.txt``, ``collar_timing_func.txt``
     - the worst setup and hold of the BIST collar paths at the slow corner
   * - ``check_slow.txt``, ``check_fast.txt``
     - the read-back check of the abstract and each model (see Checks)

The large views of release 1.0 (run signoff_r06) have these SHA-256 checksums, as ``make views`` wrote them to ``build/views/kilgore_rfo_large.sha256``. The GDS and the SPEF carry the date on which they were written, so a rebuild changes their checksums but not their content; the netlists and the scan order rebuild with the same checksums at 12 threads::

   07a207e7169544dad32271a382ae2398bfc65a275aa5be27b209d3371a729f4c  kilgore_rfo.gds
   4580595d4995f72d897fd410cc0a8bac9c8099a50bbbca328efc8c7c24fc2acd  kilgore_rfo_slow.spef
   c6607a7fe3834922f4fae063b49418351627102f483de4d4d5601326f75d344c  kilgore_rfo_fast.spef
   23dcbd168af2e3f127837dc3fd259bc769b5fbed051c7d0081c3aabdcbdc7b75  kilgore_rfo.v
   51c54386d0d70e89ab5b78078eeaea0b61abd0f408288fc30c3c50094fec8cb7  kilgore_rfo_pg.v
   f48c3e770df6378e0994c992c89a548f500a0a0fdd2e435d4975c3f03876b48c  kilgore_rfo_scan_order.txt

``VIEWS_ODB`` names another database, for example ``make views VIEWS_ODB=build/flow/cts/kilgore_rfo.odb``. A database without detailed routing has nothing to extract, so the SPEF target then fails unless you also give ``VIEWS_PARASITICS=estimate``, which writes parasitics estimated from placement instead. Views built that way are for trial integration only.

Timing models
-------------

Each model is written from the functional constraints with the ``set_driving_cell`` line taken out, in a run-time copy under ``build/views/model_sdc``. Written with the driver, the clock port's buffer would count in every arc, and your own driver would then count a second time. The supply pins are declared as ``pg_pin`` after the writer, which gives them as plain inputs.

The models hold nominal delays at their corner. The writer leaves out the on-chip-variation derates of the constraints, so your own derates apply to the block's arcs as to any cell. Time them with a propagated clock. With an ideal clock, OpenSTA takes the tree's latency out of the clock-to-output arcs, and they come out about 345 ps short at the slow corner.

The writer varies an output arc's load only through the output buffer's own table, so the wire from the buffer to the pin is timed at zero load. Where that wire is long the arc came out early under load (``ahb_hrdata[17]``, 60 um from its buffer, was 5.7 ps early at the fast corner on run signoff_r02). flow/views/liberty.tcl therefore times every clocked output again on the database at seven loads from 0 to 92.16 fF and writes those arrivals and slews into the output arcs, indexed by the pin's wire capacitance plus the external load. The input arcs are the writer's own.

Each output arc has one table, taken from the latest path. The earliest path to the same output is faster, by up to 17 ps at the slow corner and 9 ps at the fast corner on the database measured below, so a hold check at the top that uses the models is optimistic by that much. Check hold at the block's outputs with the netlist and its SPEF, or keep that margin. The 71 outputs that the design ties off (``ahb_hreadyout``, ``ahb_hresp``, and ``mesh_out_flit[5:2]`` and ``[127:63]``) have no arc.

Constraints
-----------

Each mode's SDC is the committed constraints read on the database with the clock tree built, and written back by ``write_sdc``, so it needs no script of the sign-off tool. The port delays count from the mean clock arrival at the block's registers. The written SDC expresses this as ``-reference_pin`` on the clock pin of the register nearest that mean, and its header names the register and its arrival at the slow corner. The derates, case analysis, loads and the driving cell are as in the committed constraints.

In shift mode OpenSTA leaves about 1,100 scan inputs untimed, those of the registers behind the tracker's clock gates and of the flops that follow them in a chain, because a clock gate whose test enable is held at 1 passes no rising edge in OpenSTA. The sign-off tool times them.

Pins
====

Every signal pin lies on the die edge, within the band between the macro rows on the west and east edges and within the gap of the south macro row on the south edge. Pins on M4 are 2 tracks apart at least, and pins on M5 likewise.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 265
     - ``mesh_in_valid``, ``mesh_in_flit[127:0]``, ``mesh_in_credit[3:0]``, ``mesh_out_valid``, ``mesh_out_flit[127:0]``, ``mesh_out_credit[2:0]``
   * - east
     - M4
     - 132
     - ``llc_req_valid``, ``llc_req_data[63:0]``, ``llc_req_ready``, ``llc_res_valid``, ``llc_res_data[63:0]``, ``llc_res_ready``
   * - south
     - M5
     - 137
     - ``clk``, ``rst_n``, the AHB-Lite slave, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``bist_mode``, ``bist_start``, ``bist_done``, ``bist_fail``

``VDD`` and ``VSS`` are 12 straps each on M9, 1.6 um wide and running south to north over the full height. Each 21.6 um of width holds one ``VSS`` strap and, 3.2 um east of it, one ``VDD`` strap. Connect them from above. M8 carries the block's own mesh below them and has no pins.

The exact pin coordinates are in ``kilgore_rfo_pins.tsv``. On the final databases of runs signoff_r02, signoff_r03 and signoff_r05 (254.556 by 169.830 um, the pin table unchanged between them) the west pins span y = 45.1 to 125.4 um, the east pins y = 45.1 to 103.7 um and the south pins x = 123.9 to 137.0 um.

Macros
======

The macros are placed in two rows along the north and south core edges, in facing pairs whose pins share a channel, with the read data facing the logic band. A macro stands off its edge by a few rows where that puts every one of its pins on an M4 track. Their orientation and order are fixed by the floorplan script, and the coordinates are in ``kilgore_rfo_macros.tsv``.

.. list-table::
   :header-rows: 1

   * - Row
     - Macro
     - Master
     - Orientation
   * - north
     - hint queue
     - ``fakeregfile_64x64``
     - R0
   * - north
     - way 0, set half 0
     - ``fakeram_256x64``
     - MY
   * - north
     - way 0, set half 1
     - ``fakeram_256x64``
     - R0
   * - north
     - way 1, set half 0
     - ``fakeram_256x64``
     - MY
   * - north
     - way 1, set half 1
     - ``fakeram_256x64``
     - R0
   * - north
     - replacement 0
     - ``fakeram7_256x32``
     - R0
   * - north
     - way 2, set half 0
     - ``fakeram_256x64``
     - MY
   * - north
     - way 2, set half 1
     - ``fakeram_256x64``
     - R0
   * - north
     - way 3, set half 0
     - ``fakeram_256x64``
     - MY
   * - north
     - way 3, set half 1
     - ``fakeram_256x64``
     - R0
   * - south
     - tracker payload
     - ``fakeram7_64x28``
     - MX
   * - south
     - way 4, set half 0
     - ``fakeram_256x64``
     - R180
   * - south
     - way 4, set half 1
     - ``fakeram_256x64``
     - MX
   * - south
     - way 5, set half 0
     - ``fakeram_256x64``
     - R180
   * - south
     - way 5, set half 1
     - ``fakeram_256x64``
     - MX
   * - south
     - replacement 1
     - ``fakeram7_256x32``
     - MX
   * - south
     - way 6, set half 0
     - ``fakeram_256x64``
     - R180
   * - south
     - way 6, set half 1
     - ``fakeram_256x64``
     - MX
   * - south
     - way 7, set half 0
     - ``fakeram_256x64``
     - R180
   * - south
     - way 7, set half 1
     - ``fakeram_256x64``
     - MX

Each row is listed from west to east. The south row leaves a gap for the south pins between way 5 and replacement 1.

Clock
=====

``clk`` enters on M5 at the middle of the south pin gap. It drives a tree of BUFx12 and BUFx8 buffers over the registers and the tracker's clock gates, and each macro's clock pin has a buffer of its own off that tree (see the specification's clock tree section).

The latency from the ``clk`` pin, without a driver on it, was first measured by ``make views`` on the database of run cts_r01 (clock tree stage, trial outline, parasitics estimated from placement), which gave the table below. On the final database of run signoff_r02, with extracted parasitics, the mean register arrival was 271.6 ps at the slow corner and 170.9 ps at the fast corner. On that of run signoff_r03 the target checks, on their own extraction of the routed nets, read 303.5 ps at the slow corner (registers 281.8 to 336.9 ps) and 182.1 ps at the fast corner (169.3 to 204.2 ps), and the macro clock pins lie within 19.2 ps and 12.1 ps of those means. On that of run signoff_r05 they read 304.4 ps (284.6 to 335.5 ps) and 182.9 ps (171.8 to 204.1 ps), with the macro clock pins within 17.8 ps and 12.9 ps. The model's tree path range was not read again from those runs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival
     - Model's clock tree path, min to max (rise)
   * - slow (SS)
     - 276 ps
     - 255 to 324 ps
   * - fast (FF)
     - 173 ps
     - 156 to 205 ps

With the constraints' own BUFx4 driver on ``clk``, the mean arrival at the slow corner is 320 ps.

Port timing
===========

Every input is registered before any logic, and every west, east and AHB output comes straight from a register. The budgets below are the external delays of the constraints, counted from the mean clock arrival at the block's registers, with 30 ps of setup and 8 ps of hold uncertainty on the 1,250 ps period. Every input is driven by a BUFx4_ASAP7_75t_L, ``clk`` included. The last two columns are the block's own figures at the slow corner, measured on the database of run cts_r01 as above, so they are estimates. The setup is the slow model's latest requirement at the pins, counted from the clock edge at ``clk``. The clock-to-output is the latest one at the port's load in the database without derates, which the model matches within 2%.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay, max / min
     - Output delay, max / min
     - Load
     - Setup at the pins (slow)
     - Clock to output (slow)
   * - mesh stop
     - west
     - 810 / 50 ps
     - 810 / 0 ps
     - 8 fF
     - -195 ps
     - 457 ps
   * - LLC pipeline
     - east
     - 500 / 50 ps
     - 500 / 0 ps
     - 5 fF
     - 124 ps
     - 441 ps
   * - AHB-Lite and ``rst_n``
     - south
     - 560 / 50 ps
     - 560 / 0 ps
     - 5 fF
     - 89 ps
     - 491 ps
   * - scan and BIST
     - south
     - 500 / 0 ps
     - 500 / 0 ps
     - 5 fF
     - -121 ps
     - 542 ps
   * - every port, shift mode (10,000 ps)
     - all
     - 4,000 / 0 ps
     - 4,000 / 0 ps
     - as above
     - 
     - 

A negative setup means that the data may reach the pin after the clock edge at ``clk``, because the tree's latency is inside the block.

Reset and initialisation
========================

``rst_n`` is synchronous and active low. Hold it low for at least two cycles of ``clk``. It resets the whole slice together, so the mesh stop's port and the LLC pipeline's interface must be reset with it, or the credit counts on the two sides of the west edge go out of step. After ``rst_n`` rises, the block writes every row of the filter and replacement macros in 512 cycles. Until then no port accepts a transfer: no ingress credit is returned, ``llc_req_ready`` is low, and AHB writes are ignored and reads return zero. ``STATUS.INIT_DONE`` is then set, ``llc_req_ready`` rises and the initial ingress credits start to return. Functional use after a BIST run or after scan starts with ``rst_n``. In functional mode ``scan_en``, ``test_mode`` and ``bist_mode`` must be low.

Scan
====

Every flop is a scan flop (SDFH), the collars' flops included, on eight chains from ``scan_in[i]`` to ``scan_out[i]`` on the south edge. ``scan_en`` selects shift and opens the clock gates, and ``test_mode`` holds every macro's write enable low, so that shift and capture never write a macro. Shift at 100 MHz.

The flop has only an inverted output, so every flop inverts the bit that it passes on, and the stitching records the inversions of each chain. In the stitching of runs signoff_r02, signoff_r03 and signoff_r05, seven chains hold 1,025 flops, so a bit shifted in at ``scan_in[i]`` leaves ``scan_out[i]`` inverted, and chain 7 holds 1,026 flops and passes it true. Within a chain, the flop at position k (from 1 at ``scan_in``) holds the bit inverted k - 1 times. ``kilgore_rfo_scan_chains.tsv`` gives each chain's length, inversions and output polarity, and ``kilgore_rfo_scan_order.txt`` its flops in order.

Memory BIST
===========

Set ``bist_mode`` high (a static pin, held by case analysis in each mode) with ``rst_n`` high and ``test_mode`` low, and raise ``bist_start``. ``bist_done`` rises 23,556 cycles after the edge that samples ``bist_start`` high, and ``bist_fail`` is valid with it. Keep ``bist_mode`` high for the whole run. ``BIST_RESULT`` and ``BIST_CYCLES`` give the failing macros and the count over AHB. Assert ``rst_n`` before functional use.

Grouping
--------

The controller tests the macros in two groups, one after the other. Each group holds the eight filter macros of one set half, so BIST never runs more 256x64 macros at once than a lookup reads.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros (``BIST_RESULT`` bit)
   * - 0
     - filter ways 0 to 7 of set half 0 (0 to 7), replacement 0 (16), tracker payload (19)
   * - 1
     - filter ways 0 to 7 of set half 1 (8 to 15), replacement 1 (17), hint queue (18)

Each group runs March C- on the solid background and then one six-operation element on each of six further backgrounds, 11,776 operations at one a cycle. With the four cycles that carry the last operation through the collar, the macro, the compare and the result register, both groups take 23,556 cycles against the specification's limit of 30,000, a margin of 6,444 cycles (21% of the limit).

Timing margins
--------------

The controller broadcasts a 16-bit bus and two group enables from registers, and each collar registers them beside its macro for one cycle. So the bus has a full cycle to cross the block, and the collar's own register drives the macro's inputs through one multiplexer. A collar compares the read data in the cycle after the read, and its sticky fail bit returns to the controller through one register stage. The worst slacks below were measured by ``make views`` on the database of run cts_r01 (clock tree stage, parasitics estimated from placement) at the slow corner, with each mode's constraints. The macros are timed by their abstract models, so these are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Path
     - Setup slack
     - Hold slack
   * - bist
     - controller to collar registers
     - 720 ps
     - 48 ps
   * - bist
     - collar registers to macro inputs
     - 665 ps
     - 81 ps
   * - bist
     - macro read data to the collars' fail bits
     - 600 ps
     - 262 ps
   * - bist
     - fail bits to the controller
     - 734 ps
     - 58 ps
   * - func
     - functional logic to macro inputs, through the collar multiplexer
     - 3 ps
     - 84 ps
   * - func
     - macro read data to functional logic
     - 394 ps
     - 241 ps

BIST paths keep more than half a cycle in hand. The functional paths to the macro inputs, which carry the collar multiplexer, are the critical ones of the block (an LLC request register to a filter macro's address), and they met setup by 3 ps on that database. Hold is signed off at the fast corner.

Checks
======

The check target reads the abstract and each model back in a fresh openroad session with the kit's technology LEF. It counts the abstract's pins by edge and layer, the supply straps on M9 and the obstructed layers, and the model's signal pins against the abstract's. It instantiates the model in a small top, reports a few arcs, and compares each output's clock-to-output in the model with the database's at that corner, timed without derates in a session of its own. A difference of more than 2% fails, since table interpolation between the model's load points costs less and a missed or doubled derate costs 5%. The check failed as it should on a slow model swapped for the fast one.

On the database of run cts_r01 both checks passed: 536 pins (534 signal), 265 west and 132 east on M4, 137 south on M5, 12 ``VDD`` and 12 ``VSS`` straps on M9, and 534 signal pins in each model. The largest clock-to-output difference was 4.3 ps at the slow corner and 4.8 ps at the fast corner (``ahb_hrdata[26]``, whose pin is 22 ps of wire from its buffer).

The resolved SDC of each mode was also read once by hand in OpenSTA, with the logical netlist, the slow libraries and the slow SPEF of that database. ``check_setup`` found nothing in the functional and BIST modes, and the functional setup slack (3.1 ps) equalled the database session's. In shift mode it found the untimed scan inputs described above. This reading is not part of ``make views``.

Power and IR drop
=================

Sign-off's power check ran the bench's functional workload on the final netlist of run signoff_r05 with extracted parasitics at TT. The block draws 101.8 mW: 83.1 mW in the macros, 7.9 mW in the clock tree, 7.5 mW in the registers and 3.4 mW in the logic. Of the macro figure, 47.9 mW is the kit's flat Liberty figure, charged whether a macro is accessed or not, and 35.2 mW is the requirements' estimate (2.0 mW for each 256x64 macro and 0.8 mW for each smaller one), so budget with the 101.8 mW as an upper estimate. The 24 slices draw about 2.44 W on the die. Runs signoff_r02 and signoff_r03 read 102.0 mW and 101.8 mW on the same workload.

The static IR check fed each rail over its 12 straps on M9 at that power. The worst drop is 13.0 mV (1.86%) on ``VDD`` at the hint queue macro and 16.0 mV (2.28%) on ``VSS`` at the tracker payload macro, both at the west end of a macro row, against the limit of 2.5% (run signoff_r02). Runs signoff_r03 and signoff_r05 read the same drops at the same macros (13 mV and 15.9 mV). Your mesh and bumps above M9 come on top. "kilgore_rfo analyses" gives the split, the workload and the worst nodes, and ``make analysis`` reproduces them on any run.

Sign-off status
===============

The block is judged by ``make signoff``, which builds the flow and the views, runs ``signoff run signoff/kilgore_rfo.toml`` over every check in the functional, BIST and shift modes at both corners, and then the scan shift simulation, the four-state simulation and the target checks. Only ``SIGNOFF PASS`` signs the block off.

Release 1.0 is signed off. Run signoff_r06, ``make signoff`` in a fresh clone of commit f221b9f with an empty build folder on 12 threads, gave ``SIGNOFF PASS`` with 28 checks passed, and the project's own checks passed. ``signoff run signoff/kilgore_rfo.toml --release`` on the same build gave ``SIGNOFF PASS`` with 30 checks passed, the lock and the recorded figures among them (run release_r01). "kilgore_rfo release notes" gives the commit, the measured targets and every known limit. Nothing is on the pending list and no check is waived.

Setup (+3.5 ps at SS), hold (+0.3 ps), slew (no pin over), routing, DRC (on the deck's sample of 89 of 442 windows), LVS (wires and vias traced to the cells' pins; the kit has no LVS deck), power and IR passed; the project's own checks passed (scan shift, four-state, every target including the clock windows at both corners), and the hand-off views passed their own checks at both corners. The final database of run signoff_r06 is byte for byte that of run signoff_r05, so the figures of run signoff_r05 in these notes hold for the release.

Views from the final database
=============================

``make views`` ran on the final database and GDS of run signoff_r05 in about 40 minutes, before its ``make signoff``, which found them up to date, and again within the ``make signoff`` of run signoff_r06, whose small views are byte for byte the committed ones. Every view was written. The abstract check passed at both corners with the same pin counts as above. With the output arcs timed again, both models pass their check: the largest clock-to-output difference is 0.1 ps at the slow corner (``ahb_hrdata[9]``) and 0.1 ps at the fast corner (``ahb_hrdata[10]``); on run signoff_r03 it was 0.2 and 0.1 ps. On run signoff_r02, with the writer's tables alone, the slow model passed at 4.8 ps and the fast model failed at ``ahb_hrdata[17]`` (239.7 ps against 245.4 ps). The GDS of run signoff_r06, the release, has the SHA-256 checksum ``07a207e7169544dad32271a382ae2398bfc65a275aa5be27b209d3371a729f4c``; that of run signoff_r05 (``e3586000a94d402898a5fa62542a15f290b52eb950c72d420f53e5fd59db9006``) differs only in the dates of its library and structure records. The release notes give the checksums of the other large views.
