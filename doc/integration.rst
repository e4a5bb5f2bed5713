=======================
kilgore_rfo integration
=======================

kilgore_rfo is a flat ASAP7 block with one clock, ``clk``, at 800 MHz in functional mode and during memory BIST and at 100 MHz during scan shift. Each of the 24 home slices on the die carries one instance. The outline is 254.556 um (west to east) by 169.830 um, fixed at RTL freeze, with twenty SRAM macros in two rows along the north and south edges. Signals route on M1 to M7, and M8 and M9 carry the block's supply mesh, with its supply pins on M9. The ports and registers are specified in "kilgore_rfo interface", and the behaviour behind them in "kilgore_rfo specification".

Building the views
==================

The views are built from the final database of the flow by ``make views``, into ``build/views``. The small ones (the abstract, the late and early timing models of each corner, the constraints of each mode and the pin, macro and scan chain tables) are copied into views/ by ``make views_commit`` once their checks pass, and committed with the run that made them. Sign-off holds the committed abstract and models to the ones just built, so ``make signoff`` builds the views first. The GDS, the netlists and the SPEF stay build products, and ``make views`` writes their SHA-256 checksums to ``build/views/kilgore_rfo_large.sha256``. Each view is written by its own openroad session, and each corner's parasitics, timing models and check have a session of their own with only that corner's libraries loaded, so that no view mixes corners. A target fails, and removes its output, when its tool fails or leaves the output missing or empty.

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
   * - ``kilgore_rfo_slow.lib``, ``kilgore_rfo_fast.lib``, ``kilgore_rfo_slow_min.lib``, ``kilgore_rfo_fast_min.lib``
     - late and early timing models at SS and FF from ``write_timing_model``, in functional mode (see Timing models)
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

The writer varies an output arc's load only through the output buffer's own table, so the wire from the buffer to the pin is timed at zero load. Where that wire is long the arc came out early under load (``ahb_hrdata[17]``, 60 um from its buffer, was 5.7 ps early at the fast corner on run signoff_r02). flow/views/liberty.tcl therefore times every clocked output again on the database at seven loads from 0 to 92.16 fF and writes those arrivals and slews into the output arcs, indexed by the pin's wire capacitance plus the external load. The setup and hold arcs of the inputs are the writer's own, and the views check holds them to the database (see Checks).

Each corner has a late and an early model. The late model takes every output arc from the latest path and serves setup, and the early model takes it from the earliest path, with the earliest slews, and serves hold. Both are written by the same session from the same database and loads.

.. list-table::
   :header-rows: 1

   * - Corner
     - Late model, ``read_liberty -max``
     - Early model, ``read_liberty -min``
   * - slow (SS)
     - ``kilgore_rfo_slow.lib``, library ``kilgore_rfo_slow``
     - ``kilgore_rfo_slow_min.lib``, library ``kilgore_rfo_slow_min``
   * - fast (FF)
     - ``kilgore_rfo_fast.lib``, library ``kilgore_rfo_fast``
     - ``kilgore_rfo_fast_min.lib``, library ``kilgore_rfo_fast_min``

The cell is ``kilgore_rfo`` in all four. In OpenSTA you read a corner's pair as follows, and setup then uses the late arcs and hold the early ones::

   read_liberty -max views/kilgore_rfo_slow.lib
   read_liberty -min views/kilgore_rfo_slow_min.lib

The two models of a corner have the same pins and the same setup and hold arcs, and differ only in their output arcs. Read both. With the late model alone, hold at your level sees clock-to-output figures up to 17.4 ps later than the block's earliest at the slow corner and 9.2 ps at the fast corner (``mesh_out_flit[18]``, run views_r01). The 71 outputs that the design ties off (``ahb_hreadyout``, ``ahb_hresp``, and ``mesh_out_flit[5:2]`` and ``[127:63]``) have no arc.

The models are written without a driving cell, so every arc is timed with an ideal edge at ``clk`` and each setup and hold arc also with an ideal edge at its input. The output arcs are indexed by load alone and the setup and hold arcs are single figures, so the transitions that your clock and drivers give the pins do not change them. A slow edge at a pin needs its own margin.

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

The table gives the latency of the rising edge from the ``clk`` pin to the clock pins of the 8,201 flops, nominal, without derates, as ``make margins`` measured it on release 1.0's final database (run margins_r01) with extracted parasitics at both corners, in functional mode. The first two columns are taken without a driver on ``clk``, as the timing models are written, and the minimum and maximum there are the models' clock tree path. The last column puts the constraints' BUFx4_ASAP7_75t_L on ``clk``, which delays every register by about 36 ps at the slow corner and 14 ps at the fast corner. The macro clock pins lie within 17.8 ps (slow) and 12.9 ps (fast) of the registers' mean, as read by the target checks of run signoff_r05.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival
     - Register arrival, min to max
     - With the BUFx4 driver, mean (min to max)
   * - slow (SS)
     - 268.2 ps
     - 244.7 to 305.1 ps
     - 304.2 ps (280.1 to 341.2 ps)
   * - fast (FF)
     - 168.4 ps
     - 153.8 to 193.0 ps
     - 182.7 ps (168.8 to 207.3 ps)

Port timing
===========

Every west, east and AHB output comes straight from a register, and the west inputs are registered before any logic. The budgets below are the external delays of the constraints, counted from the mean clock arrival at the block's registers, with 30 ps of setup and 8 ps of hold uncertainty on the 1,250 ps period. Every input is driven by a BUFx4_ASAP7_75t_L, ``clk`` included.

The last four columns are the block's own figures, measured by ``make margins`` on release 1.0's final database (run margins_r01) with extracted parasitics at both corners, in functional mode. They are timed as the timing models are, without derates, clock uncertainty or a driver on any input, so you add your own. Each counts from the clock edge at the ``clk`` pin:

* Setup at the pins is how long before that edge a change at an input must arrive to meet setup at every register that it reaches, and hold is how long after the edge the input must stay. Each is the worst over the interface's inputs and both data edges.
* Clock to output is the latest and the earliest arrival at the interface's outputs, at the port's load.

The setup and hold figures equal the arcs of release 1.0's timing models to 0.1 ps. The worst setup on the east and AHB interfaces comes from inputs that pass through logic before their first register (``llc_req_valid`` into the LLC request queue's enables, and the AHB address phase into the register read data). Inputs with no timed path in functional mode have no figure: 75 west, 13 east and 37 AHB inputs, and ``scan_en``, ``test_mode`` and ``bist_mode``, which the constraints hold. From release 1.1.2 the shift mode times ``scan_en``, and its figures are in that release's section. Neither have the 71 outputs that the design ties off.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay, max / min
     - Output delay, max / min
     - Load
     - Setup / hold at the pins, slow
     - Setup / hold at the pins, fast
     - Clock to output, latest / earliest, slow
     - Clock to output, latest / earliest, fast
   * - mesh stop
     - west
     - 810 / 50 ps
     - 810 / 0 ps
     - 8 fF
     - -132.9 / 192.2 ps
     - -97.5 / 136.5 ps
     - 467.1 / 388.6 ps
     - 269.5 / 233.4 ps
   * - LLC pipeline
     - east
     - 500 / 50 ps
     - 500 / 0 ps
     - 5 fF
     - 249.7 / 218.2 ps
     - 108.6 / 145.4 ps
     - 463.9 / 361.3 ps
     - 265.2 / 215.8 ps
   * - AHB-Lite and ``rst_n``
     - south
     - 560 / 50 ps
     - 560 / 0 ps
     - 5 fF
     - 160.6 / 220.8 ps
     - 71.1 / 142.2 ps
     - 498.9 / 386.5 ps
     - 282.5 / 232.9 ps
   * - scan and BIST
     - south
     - 500 / 0 ps
     - 500 / 0 ps
     - 5 fF
     - -133.9 / 222.1 ps
     - -90.4 / 139.5 ps
     - 519.4 / 400.8 ps
     - 310.6 / 239.0 ps
   * - every port, shift mode (10,000 ps)
     - all
     - 4,000 / 0 ps
     - 4,000 / 0 ps
     - as above
     - 
     - 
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

The controller broadcasts a 16-bit bus and two group enables from registers, and each collar registers them beside its macro for one cycle. So the bus has a full cycle to cross the block, and the collar's own register drives the macro's inputs through one multiplexer. A collar compares the read data in the cycle after the read, and its sticky fail bit returns to the controller through one register stage. The worst slacks below were measured by ``make margins`` on release 1.0's final database (run margins_r01) with extracted parasitics at both corners: the BIST paths with the BIST mode's constraints, and the paths through the collar multiplexers with the functional constraints, each with its derates and uncertainty. The macros are timed by their abstract models, so these are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Path
     - Setup slack, slow
     - Hold slack, slow
     - Setup slack, fast
     - Hold slack, fast
   * - bist
     - controller to collar registers
     - 754.0 ps
     - 85.7 ps
     - 904.0 ps
     - 40.2 ps
   * - bist
     - collar registers to macro inputs
     - 562.5 ps
     - 53.1 ps
     - 853.5 ps
     - 0.3 ps
   * - bist
     - macro read data to the collars' fail bits
     - 653.5 ps
     - 213.7 ps
     - 781.4 ps
     - 205.7 ps
   * - bist
     - fail bits to the controller
     - 733.2 ps
     - 67.7 ps
     - 960.1 ps
     - 30.6 ps
   * - func
     - functional logic to macro inputs, through the collar multiplexer
     - 15.2 ps
     - 72.0 ps
     - 415.7 ps
     - 7.9 ps
   * - func
     - macro read data to functional logic
     - 386.4 ps
     - 204.7 ps
     - 638.4 ps
     - 196.9 ps

BIST paths keep more than half a cycle of setup in hand. The functional paths to the macro inputs, which carry the collar multiplexer, are the tightest of these, and they meet setup by 15.2 ps at the slow corner (a filter macro's address, ``addr_in[7]`` of way 5 in set half 0). Hold is tightest at the fast corner, where the collar's write enable of the replacement macro in set half 1 meets it by 0.3 ps in BIST mode. ``make margins`` writes one report for each corner and mode, ``build/views/margins_<corner>_<mode>.txt``, and fails without a report when a group has no path.

Checks
======

The check target reads the abstract and a corner's two models back in a fresh openroad session with the kit's technology LEF. It counts the abstract's pins by edge and layer, the supply straps on M9 and the obstructed layers, and each model's signal pins against the abstract's, and it fails when the late and the early model differ in any input pin or setup and hold arc. It instantiates the block in a small top with the late model read as ``-max`` and the early one as ``-min``, reports a few arcs, and compares them with the database at that corner, timed without derates in a session of its own with the same constraints:

* the late model's clock-to-output with the database's latest, and the early model's with the database's earliest, for each output. A difference of more than 2% fails, since table interpolation between the model's load points costs less, a missed or doubled derate costs 5% and a late table in place of the early one up to 4%.
* the late model's setup and the early model's hold requirement of each input, for a rising and a falling input, with the database's, timed from the pin to every register that it reaches with no input delay and no clock uncertainty. A difference of more than 2% or 1 ps, whichever is larger, fails. Requirements near zero are common (``ahb_hwdata[5]`` needs -7.7 ps of setup at the slow corner), and 2% of them is below the 0.1 ps to which the figures are recorded.

An output or input that has an arc in the models and no path in the database, or the reverse, fails too. The check failed as it should on a slow model swapped for the fast one. On run views_r01 it also failed on the late table written as the early one (all 172 outputs over 2% at each corner) and on three input arcs moved by +10 ps, +1.5 ps and -8 ps.

On the database of run cts_r01 both checks passed: 536 pins (534 signal), 265 west and 132 east on M4, 137 south on M5, 12 ``VDD`` and 12 ``VSS`` straps on M9, and 534 signal pins in each model. The largest clock-to-output difference was 4.3 ps at the slow corner and 4.8 ps at the fast corner (``ahb_hrdata[26]``, whose pin is 22 ps of wire from its buffer).

The resolved SDC of each mode was also read once by hand in OpenSTA, with the logical netlist, the slow libraries and the slow SPEF of that database. ``check_setup`` found nothing in the functional and BIST modes, and the functional setup slack (3.1 ps) equalled the database session's. In shift mode it found the untimed scan inputs described above. This reading is not part of ``make views``.

Power and IR drop
=================

Sign-off's power check ran the bench's functional workload on the final netlist of run signoff_r05 with extracted parasitics at TT. The block draws 101.8 mW: 83.1 mW in the macros, 7.9 mW in the clock tree, 7.5 mW in the registers and 3.4 mW in the logic. Of the macro figure, 47.9 mW is the kit's flat Liberty figure, charged whether a macro is accessed or not, and 35.2 mW is the requirements' estimate (2.0 mW for each 256x64 macro and 0.8 mW for each smaller one), so budget with the 101.8 mW as an upper estimate. The 24 slices draw about 2.44 W on the die. Runs signoff_r02 and signoff_r03 read 102.0 mW and 101.8 mW on the same workload.

The static IR check fed each rail over its 12 straps on M9 at that power. The worst drop is 13.0 mV (1.86%) on ``VDD`` at the hint queue macro and 16.0 mV (2.28%) on ``VSS`` at the tracker payload macro, both at the west end of a macro row, against the limit of 2.5% (run signoff_r02). Runs signoff_r03 and signoff_r05 read the same drops at the same macros (13 mV and 15.9 mV). Your mesh and bumps above M9 come on top. "kilgore_rfo analyses" gives the split, the workload and the worst nodes, and ``make analysis`` reproduces them on any run.

Sign-off status
===============

The block is judged by ``make signoff``, which builds the flow and the views, runs ``signoff run signoff/kilgore_rfo.toml`` over every check in the functional, BIST and shift modes at both corners, and then the scan shift simulation, the four-state simulation and the target checks. Only ``SIGNOFF PASS`` signs the block off. The newest release is 1.1.2, signed off by run signoff_r09; its section below gives what differs from releases 1.0 and 1.1, and use its views (eco/acks/views) for integration.

Release 1.0 is signed off, and release 1.0.1 delivers the same database with the early timing models and the final-database figures of these notes (run views_r02). Run signoff_r06, ``make signoff`` in a fresh clone of commit f221b9f with an empty build folder on 12 threads, gave ``SIGNOFF PASS`` with 28 checks passed, and the project's own checks passed. ``signoff run signoff/kilgore_rfo.toml --release`` on the same build gave ``SIGNOFF PASS`` with 30 checks passed, the lock and the recorded figures among them (run release_r01). "kilgore_rfo release notes" gives the commit, the measured targets and every known limit. Nothing is on the pending list and no check is waived.

Setup (+3.5 ps at SS), hold (+0.3 ps), slew (no pin over), routing, DRC (on the deck's sample of 89 of 442 windows), LVS (wires and vias traced to the cells' pins; the kit has no LVS deck), power and IR passed; the project's own checks passed (scan shift, four-state, every target including the clock windows at both corners), and the hand-off views passed their own checks at both corners. The final database of run signoff_r06 is byte for byte that of run signoff_r05, so the figures of run signoff_r05 in these notes hold for the release.

Views from the final database
=============================

``make views`` ran on the final database and GDS of run signoff_r05 in about 40 minutes, before its ``make signoff``, which found them up to date, and again within the ``make signoff`` of run signoff_r06, whose small views were byte for byte those committed with release 1.0. Every view was written. The abstract check passed at both corners with the same pin counts as above. With the output arcs timed again, both models pass their check: the largest clock-to-output difference is 0.1 ps at the slow corner (``ahb_hrdata[9]``) and 0.1 ps at the fast corner (``ahb_hrdata[10]``); on run signoff_r03 it was 0.2 and 0.1 ps. On run signoff_r02, with the writer's tables alone, the slow model passed at 4.8 ps and the fast model failed at ``ahb_hrdata[17]`` (239.7 ps against 245.4 ps). The GDS of run signoff_r06, the release, has the SHA-256 checksum ``07a207e7169544dad32271a382ae2398bfc65a275aa5be27b209d3371a729f4c``; that of run signoff_r05 (``e3586000a94d402898a5fa62542a15f290b52eb950c72d420f53e5fd59db9006``) differs only in the dates of its library and structure records. The release notes give the checksums of the other large views.

Run views_r01 wrote the late and early models of both corners again from release 1.0's final database (the build of run signoff_r06), timed the ports on the same database, and both checks passed. Its late models equal those of release 1.0 except for their comment, and its four models are the committed ones.

.. list-table::
   :header-rows: 1

   * - Run views_r01
     - Slow corner
     - Fast corner
   * - late clock-to-output, largest difference
     - 0.1 ps at ``ahb_hrdata[9]``
     - 0.1 ps at ``ahb_hrdata[10]``
   * - early clock-to-output, largest difference
     - 0.1 ps at ``llc_res_data[20]``
     - 0.1 ps at ``ahb_hrdata[26]``
   * - setup and hold of the 162 timed inputs, largest difference
     - 0.0 ps, to the 0.1 ps of the recorded figures
     - 0.0 ps, to the 0.1 ps of the recorded figures
   * - earliest clock-to-output before the latest, at most
     - 31.5 ps at ``ahb_hrdata[9]``
     - 12.1 ps at ``scan_out[1]``

Release 1.1
===========

Release 1.1 adds the ``EXPIRIES`` register at offset 0x3C, and ``ID`` reads 0x52464F02 (see "kilgore_rfo interface", its register table, and "kilgore_rfo specification"). It is a functional ECO on release 1.0's final database: the pins, the outline, the macros and every start cell keep their places and sizes, and 122 patch cells and 4 hold buffers are added and wired with the nets that they change. What differs for integration is listed here; everything else in these notes holds for release 1.1 as for release 1.0.

Views
-----

``make eco_views`` builds release 1.1's views from the ECO's final database into ``build/eco/views``, with the same writers and checks as ``make views``, and its small views are committed in eco/views. The abstract, the pin table and the macro table equal release 1.0's except for the database named in their first line, so the footprint, the pins and the blockages do not change. The timing models and the SDC of each mode are written again: the SDC's port delays count from another register's clock pin nearest the mean arrival (304.7 ps at the slow corner, 0.3 ps later than in release 1.0), and the models' arcs follow the changes below. The views check passed at both corners on the ECO's database, with the same reports in runs eco_r12 and signoff_r08: clock to output within 0.2 ps of the database in the late and early models, and every input arc within 0.05 ps. The large views' checksums are in eco/views/README.rst.

Clock and ports
---------------

``make eco_margins`` takes the figures of the clock, port timing and BIST timing margin tables above on the ECO's database (run margins_r02). The 18 new flops bring the registers to 8,219, and the clock arrivals move by at most 0.3 ps. The AHB inputs need more setup at the pins: 243.7 ps at the slow corner and 111.9 ps at the fast corner, against 160.6 and 71.1 ps in release 1.0, because the ECO's selection of ``EXPIRIES`` into read data bits 15:0 adds two cells (an AND2 and an AO21, 57.8 ps at the slow corner) after release 1.0's read multiplexer on the path from ``ahb_htrans[1]`` to the read data register. The constraints' budget of 560 ps still holds, with the ECO's timing met in every mode and corner. Hold at the AHB pins is 214.6 ps (slow) and 142.4 ps (fast), and the AHB outputs' latest clock to output 499.5 ps (slow) and 285.4 ps (fast, 2.9 ps later than in release 1.0). Every figure of the other interfaces moves by at most 0.7 ps.

BIST timing margins
-------------------

Every BIST and collar path figure moves by at most 3 ps. The functional paths to the macro inputs meet setup by 14.7 ps at the slow corner (15.2 ps in release 1.0), and the replacement macro's write enable in set half 1 meets hold by 0.6 ps at the fast corner in BIST mode (0.3 ps). The macros, their collars and the controller are not changed, so BIST still takes 23,556 cycles.

Scan
----

The 18 new flops are scan flops stitched into chain 5, whose scan-in is nearest them, which now holds 1,043 flops (1,025 in release 1.0) and passes the shifted bit inverted, as before. The other chains are unchanged, so the chains are within 1.8% of each other. ``eco/views/kilgore_rfo_scan_chains.tsv`` gives the lengths and polarities, and ``build/eco/views/kilgore_rfo_scan_order.txt`` the order.

Power, IR drop and sign-off
---------------------------

On the ECO's final database (run signoff_r08) the block draws 101.9 mW on the bench's functional workload at TT (release 1.0: 101.8 mW), with the same split to 0.1 mW, and the static IR drop is unchanged: 15.9 mV (2.28%) on ``VSS`` at the tracker payload macro and 13 mV (1.86%) on ``VDD`` at the hint queue macro.

Release 1.1 is judged by ``signoff run signoff/kilgore_rfo_eco.toml``, which ``make signoff`` runs after release 1.0's, with the own checks on the ECO's database. In run signoff_r08, a clean checkout, both releases gave ``SIGNOFF PASS`` (29 and 30 checks passed) and every own check passed on both databases; the release run on the ECO's configuration is run release_r02. Setup is met by 0.3 ps at SS and hold by 0.6 ps at FF in BIST mode (3.1 ps in functional mode), and no pin is over the slew limit. "kilgore_rfo release notes" gives the ECO's figures and what stayed frozen.

Release 1.1.2
=============

Release 1.1.2 changes what the block does with an ack whose ID names no tracker entry, and times ``scan_en`` in the shift mode. It is a functional ECO on release 1.1's final database: the pins, the outline, the macros and every start cell keep their places and sizes, and three gates (two AND3 and a NAND3) are added between the ingress register's opcode flops and the ack path. Everything else in these notes, release 1.1's section included, holds for release 1.1.2.

Acks
----

An ack whose transaction ID is ``TRACKER_ENTRIES`` or more now names no entry, and is consumed with no effect (see "kilgore_rfo interface", ingress flits). Releases 1.0 and 1.1 acted on the entry named by an ID's six low bits, so an ack with an ID of 64 to 255 could complete a live round or a grant's wait. ``ID`` still reads 0x52464F02, as in release 1.1.

Views and constraints
---------------------

``make acks_views`` builds release 1.1.2's views from its final database into ``build/acks/views``, and its small views are committed in eco/acks/views. The abstract and the pin, macro and scan chain tables equal release 1.1's except for the database named in their first line, the timing models' arcs move by hundredths of a picosecond, and the views check passed at both corners (eco/acks/views/README.rst). ``make acks_margins`` gives the clock, port timing and BIST timing margin figures of release 1.1's section to within 0.1 ps (run margins_r03). The shift mode's SDC no longer holds ``scan_en`` by case analysis: it is an input with 4,000 ps of maximum and 0 ps of minimum delay from the mean register arrival, like every other port of that mode, so the mode times the paths from ``scan_en`` to every scan flop's scan enable and to the clock gates' test enables, and it also times scan capture at 100 MHz. ``make margins`` now also times ``scan_en`` in the shift mode at each corner, with the mode's derates and uncertainty. On release 1.1.2's final database (run margins_r03):

.. list-table::
   :header-rows: 1

   * - ``scan_en``, shift mode
     - Slow corner
     - Fast corner
   * - endpoints (the 8,219 scan flops' scan enables and the 24 tracker clock gates' test enables)
     - 8,243
     - 8,243
   * - setup at the pin, before the edge at ``clk``
     - 1,723.3 ps
     - 1,073.8 ps
   * - hold at the pin, after the edge at ``clk``
     - 239.8 ps
     - 155.8 ps
   * - setup slack against the 4,000 ps budget
     - 3,951.4 ps
     - 4,731.3 ps
   * - hold slack against the minimum delay of 0
     - 44.5 ps
     - 15.3 ps

``scan_en`` must still change only while the clock runs at the shift rate, since the flow times it over eight functional periods. The tightest hold of the shift mode is now a capture path from an input, ``llc_req_data[12]`` into the LLC request buffer, met by 0.9 ps at the fast corner with the mode's minimum input delay of 0.

Sign-off
--------

Release 1.1.2 is judged by ``signoff run signoff/kilgore_rfo_acks.toml``, which ``make signoff`` runs after release 1.1's, with the own checks on its database. Run signoff_r09 gave ``SIGNOFF PASS`` (30 checks passed) on the database of run acks_r01, and the own checks passed (scan shift, four-state and every target, with the clock arrivals at the port registers within 25.6 ps at SS and 19.2 ps at FF, and at the macros within 18.4 and 13.0 ps). Setup is met by 0.3 ps at SS and hold by 0.6 ps at FF in BIST mode, as in release 1.1, and the block draws 102.9 mW on the bench's workload at TT. "kilgore_rfo release notes" gives the ECO's figures and what stayed frozen.

Release 1.2
===========

Release 1.2 adds spare gates to release 1.1's final database, so that a later fix can be made in the metal layers alone. It and release 1.2.1 are built at commit 89baa4b (``make spares`` and ``make metal``); the make rules of later commits no longer include them, and release 1.1.2 is built on release 1.1's database without the spares. Nothing else changes: the RTL and the bench are release 1.1's, and the pins, the outline, the macros and every start cell keep their places and sizes. Release 1.2 is not signed off yet: on the database of run spares_r02 its route leaves markers and two shorts on rerouted wires, setup misses by 1.6 ps at SS on one path whose clock trunk gained coupling from rerouted wires (run trace_r04), and the rtl check fails as in run eco_r09 while the equivalence check passes. The placement, the spare groups and the figures below hold for it.

Spare groups
------------

The core is divided into 13 columns by 9 rows of boxes, 19.54 um by 18.81 um, built from the core area, the rows, the placement blockages and the macros' halos in the database. A box holds a group when at least 15% of its area lies in rows clear of macros and blockages, which gives 79 groups: in the logic band, in the collar strips and in the strips beside and between the macro rows. Each group sits at the free sites nearest the box's centre that cross the fewest start wires on M1 and M2, and crosses no wire of a net on a path with less than 30 ps of setup or 15 ps of hold slack. The groups span 1 to 3 um each, so every standard cell lies within about 20 um of one.

.. list-table:: Cells of each group, all LVT
   :header-rows: 1

   * - Kind
     - Cell
     - Kind
     - Cell
   * - ``inv2``, ``inv4``
     - INVx2, INVx4
     - ``nand4``, ``nor4``
     - NAND4xp75, NOR4xp75
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
   * - ``nand3``, ``nor3``
     - NAND3x1, NOR3x1
     - ``xor2``, ``tie``
     - XOR2x2, TIELOx1

A spare is named ``spare_<column>_<row>_<kind>``, and every input of a group is tied low by its tie cell through the net ``spare_<column>_<row>_low``. Outputs are left open. The spares and their tie nets are marked ``dont_touch``, so that no repair or buffering step uses them; clear the mark on the cells that a fix uses. The groups hold no flop: every flop must stay on the eight scan chains, and a spare flop on a clock leaf would load the tree. A fix that needs state is therefore a placement ECO, as release 1.1 was. The 1,264 spares add 0.36 points of utilisation and their leakage, and no switching power.

.. include:: spare_groups.rst

To use a spare in a metal-only fix, find it by name, move its inputs from the tie net to the logic nets and its output into the path, and route only the changed nets. eco/metal/patch_metal.tcl does this for release 1.2.1. runs/spares_r02_spare_groups.png shows the groups on the die. The own checks on the database of run spares_r02 give a utilisation of 53.50% (55% at most), every one of the 8,219 flops on a chain, and the clock at the port registers within 24.8 ps of the mean at SS and 18.5 ps at FF.
