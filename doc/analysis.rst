=====================
kilgore_rfo analyses
=====================

kilgore_rfo reads the eight filter macros of one set half on every lookup and brings their 512 bits to one ECC and compare point, behind a west interface whose port budgets leave little more than register-to-register time. The requirements name these as the design's known risks, together with the collar multiplexers on the macro inputs and the 6-cycle latency with its one-cycle tracker match. This document measures each of them on a finished database, and gives the block's power, its static IR drop, the memory BIST sequence and the scan chains.

Every figure below comes from run signoff_r05. That run kept the flow of run signoff_r03 through the detailed route (run route_r09), then ran the flow's ECO (run eco_r04), which repairs slew, setup and hold on the extracted wires and routes the design a second time, and the eco_patch stage with its two threshold-voltage swaps. Filler, GDS and views followed, then ``make signoff`` at commit ab356db, which gave SIGNOFF OPEN with only the mutant score open. ``make analysis`` was run at commit e7f2c3d, whose flow is that of ab356db. It timed the run's final database and read its sign-off reports for power and IR drop. Release 1.0's run signoff_r06, from a clean checkout, built a final database that is byte for byte this one, and its sign-off read the same power, IR drop, slack and clock figures; ``make analysis`` was not run again on it.

Some figures come from other simulations. The BIST group cycles and each macro's operations come from the analysis's own BIST simulation of the RTL, which has not changed since run signoff_r02. The bench's BIST run, its ``bist_faults`` run and the measured latency come from the sign-off's bench runs on the RTL in run signoff_r05. The scan shift simulation is the one that ``make signoff`` of run signoff_r05 ran on its final netlist, and ``scan.txt`` quotes its log (``build/checks/scan_shift/run.log``). Figures that involve the SRAM macros rest on their abstract, typical-only views and are estimates.

Running the analyses
====================

``make analysis`` reads the build folder of a finished run and writes its reports to ``build/analysis``. It needs the final database and the reports of ``make signoff``, whose extraction gives the parasitics. You can point it at any run's build folder::

   make analysis ANALYSIS_BUILD=/path/to/build ANALYSIS_OUT=/path/to/reports

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ANALYSIS_BUILD``
     - ``build``
     - the run's build folder
   * - ``ANALYSIS_OUT``
     - ``$(ANALYSIS_BUILD)/analysis``
     - where the reports go
   * - ``ANALYSIS_ODB``
     - ``$(ANALYSIS_BUILD)/flow/final/kilgore_rfo.odb``
     - the database that is timed
   * - ``ANALYSIS_SIGNOFF``
     - ``$(ANALYSIS_BUILD)/signoff/kilgore_rfo``
     - the sign-off reports for power and IR drop
   * - ``ANALYSIS_SPEF``
     - ``$(ANALYSIS_SIGNOFF)/parasitics/SS.spef``, else ``$(ANALYSIS_BUILD)/views/kilgore_rfo_slow.spef``
     - the database's parasitics at the slow corner
   * - ``ANALYSIS_SHIFT_LOG``
     - ``$(ANALYSIS_BUILD)/checks/scan_shift/run.log``
     - the shift simulation's log, which ``scan.txt`` quotes
   * - ``ANALYSIS_THREADS``
     - 3
     - threads of each OpenROAD session

The timing sessions read the SS libraries as the flow does, the database, its SPEF, and the mode's constraints (``kilgore_rfo_func.sdc`` or ``kilgore_rfo_bist.sdc``). A session fails when a driver or input with a load has no parasitics, so a SPEF that does not match the database is never timed. On run signoff_r02 a session failed as it should on a SPEF cut down to its first 20,000 nets, and the sign-off's extraction and the slow SPEF of ``make views`` gave the same figures to 0.1 ps. Run signoff_r05 was timed with the sign-off's extraction only, and that comparison was not repeated. Each step runs after the one before, so that only one OpenROAD session holds the machine. On run signoff_r05 the whole target took about 8 minutes.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
     - Section
   * - ``eight_way.txt``
     - each filter macro's read data to its way's RD registers, and where those registers sit
     - Eight-way read
   * - ``west.txt``
     - the worst west input and output paths, and each west pin traced to its register
     - West interface
   * - ``collars_func.txt``, ``collars_bist.txt``
     - every path into and out of each of the 20 macros, in functional and in BIST mode
     - Collars
   * - ``tracker.txt``, ``latency.txt``
     - the tracker match, and the register stages of a lookup from west pins to east pins
     - Tracker match and latency
   * - ``power.txt``, ``ir.txt``
     - power and IR drop from the sign-off reports
     - Power, Static IR drop
   * - ``bist/run.log``
     - one BIST run on the RTL, with each group's cycles and each macro's operations
     - Memory BIST
   * - ``scan.txt``
     - the chains traced in the database, the clock gates' test enable, and the shift simulation's result
     - Scan

Every timing figure is setup slack at SS (0.63 V, 100 C) with the 30 ps setup uncertainty and the constraints' derates. Wire lengths are the Manhattan length of a path's hops from pin to pin, and coordinates are in um from the die's lower-left corner.

Eight-way read
==============

Each lookup reads one set half, so the eight macros of that half send 64 bits each to the RD registers of their ways (``u_filter/dc_*``). The set-half select, which comes from the LK register, picks one macro of each pair on its way to the syndrome, the tag compare and the sharer census.

.. list-table::
   :header-rows: 1

   * - Way
     - Read slack, half 0 / half 1
     - Read wire (um)
     - Select slack
     - RD registers, centre
     - From the macro pair's pins
   * - 0
     - 437.2 / 414.3 ps
     - 149 / 141
     - 11.5 ps
     - (178.0, 101.2)
     - 119 um east
   * - 1
     - 439.8 / 430.8 ps
     - 154 / 148
     - 42.0 ps
     - (180.9, 102.2)
     - 79 um east
   * - 2
     - 527.9 / 507.8 ps
     - 68 / 58
     - 52.4 ps
     - (182.8, 102.3)
     - 22 um east
   * - 3
     - 591.2 / 565.6 ps
     - 47 / 67
     - 23.5 ps
     - (203.5, 102.1)
     - at the pair
   * - 4
     - 471.3 / 443.1 ps
     - 174 / 164
     - 3.5 ps
     - (186.8, 63.5)
     - 129 um east
   * - 5
     - 404.2 / 386.4 ps
     - 230 / 220
     - 21.7 ps
     - (185.7, 65.4)
     - 85 um east
   * - 6
     - 530.7 / 505.0 ps
     - 86 / 77
     - 114.4 ps
     - (188.8, 63.6)
     - 21 um east
   * - 7
     - 601.1 / 575.9 ps
     - 60 / 65
     - 106.8 ps
     - (209.7, 63.1)
     - at the pair

The logic band lies between y = 43.1 um and y = 127.4 um. The RD registers of the north ways sit about 25 um below the north macro row, and those of the south ways about 21 um above the south row. The specification places them at the mouth of each way's channel, but the placer gathered all eight ways' registers between x = 146 and 219 um, in the east half of the band, so the read data of ways 0, 1, 4 and 5 travel 80 to 130 um east before they are registered::

   way    registers  select_ps    centroid_um      x_span_um  pair_x_um  centroid from the pair (um)
   0             89       11.5    178.0,101.2    158.0-207.0       59.0  119.0 east, 26.3 into the band from the north row
   4             89        3.5     186.8,63.5    172.3-204.6       57.6  129.2 east, 20.4 into the band from the south row

The macro data still arrive with at least 386 ps in hand (way 5 of set half 1, 12 cells, 220 um). The critical signal of the eight-way read is the set-half select. It leaves one LK register (``u_issue/rd_op[17]``), crosses up to 486 um of wire through 19 cells to the read data of all eight ways, and meets setup at way 4 by 3.5 ps, which is the block's worst setup slack at SS. Its slack at the other ways is between 11.5 and 114.4 ps. On run signoff_r02 the same select met setup at way 0 by less than 0.1 ps. Any change that moves the RD registers, or adds load to the select, must be timed against this path.

West interface
==============

The mesh stop's budgets are 810 ps of input and of output delay, counted from the mean clock arrival at the block's registers. Every west pin was traced through buffers, inverters and the synchronous reset gate to its first register.

.. list-table::
   :header-rows: 1

   * - Side
     - Worst slack
     - Delay in the block
     - Path
     - Register from its pin
   * - input
     - 208.9 ps
     - 142 ps
     - ``mesh_out_credit[2]`` to ``u_mesh_out/credit_return[2]``, three BUFx2, the AND2 of the synchronous reset and one more BUFx2
     - 31.5 um
   * - output
     - 207.3 ps
     - 119 ps
     - ``u_mesh_out/flit_out[42]`` to ``mesh_out_flit[42]``, one INVx1 and one BUFx2
     - 29.8 um

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins traced
     - Unread or tied
     - Registers before logic
     - Most buffers
     - Farthest register
   * - ``mesh_in_valid``
     - 1
     - 0
     - 1
     - 4
     - 6.1 um
   * - ``mesh_in_flit``
     - 53
     - 75
     - 1
     - 4
     - 15.6 um
   * - ``mesh_out_credit``
     - 3
     - 0
     - 1
     - 4
     - 40.4 um
   * - ``mesh_in_credit``
     - 4
     - 0
     - 1
     - 3
     - 21.4 um
   * - ``mesh_out_valid``
     - 1
     - 0
     - 1
     - 2
     - 11.5 um
   * - ``mesh_out_flit``
     - 59
     - 69
     - 1
     - 2
     - 34.6 um

Exactly one register stage lies between every west pin and the first logic gate. The only gate on an input path is the synchronous reset gate, and every output is driven by its register through at most two buffers or inverters. The unread input bits and the tied output bits are those that the interface leaves unused. The buffers on the input paths are mostly hold buffers for the 50 ps minimum input delay. The specification's budget puts the IN register within about 10 um of its pin. The flit registers lie within 16 um and the three ``mesh_out_credit`` registers up to 40 um away, yet every west path has more than 200 ps of slack. The worst input is now one of those credit registers, 31.5 um from its pin. On run signoff_r02 it was a flit register at 170.1 ps.

Collars
=======

Every macro's address, data and enables pass one collar multiplexer, which ``bist_mode`` holds by case analysis. In functional mode the paths below run from functional registers through the multiplexer to the macro pins, and from the macro's read data to functional registers outside the collars. In BIST mode they run from the collar's own registers, and the read data go to the collar's compare and fail bit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Address
     - Data
     - Enable
     - Write
     - Read data
   * - ways 0 to 7, set half 0
     - 15.2 to 60.3 ps
     - 253.2 to 434.8 ps
     - 68.8 to 131.8 ps
     - 693.5 to 884.9 ps
     - 404.2 to 601.1 ps
   * - ways 0 to 7, set half 1
     - 25.7 to 76.9 ps
     - 277.0 to 359.5 ps
     - 44.4 to 136.9 ps
     - 661.3 to 822.6 ps
     - 386.4 to 575.9 ps
   * - replacement 0 / 1
     - 106.8 / 117.8 ps
     - 847.1 / 839.5 ps
     - 106.7 / 165.1 ps
     - 898.1 / 713.0 ps
     - 855.6 / 792.8 ps
   * - hint queue
     - 933.9 ps
     - 789.2 ps
     - 753.0 ps
     - 850.9 ps
     - 840.5 ps
   * - tracker payload
     - 929.5 ps
     - 981.7 ps
     - 997.8 ps
     - 891.9 ps
     - 585.4 ps

``collars_func.txt`` gives each macro on a row of its own. The address and enable of the filter macros are the tightest macro inputs, because they start in the request buffers of the LLC interface and the mesh ingress, or in the filter's write flags (``half_busy``), pass the selection in IS and cross the band to every macro of a set half in the same cycle::

   macro                address      data    enable     write      read  worst input start
   way 5, half 0           15.2     318.2      99.9     775.3     404.2  u_llc_if/parked[6]$_SDFF_PP0_/QN -> u_filter/g_half[0].g_way[5].u_way/g_256x64.u_macro/addr_in[7]
   way 7, half 1           44.7     359.5      44.4     661.3     575.9  u_filter/half_busy[1]$_SDFF_PN0_/QN -> u_filter/g_half[1].g_way[7].u_way/g_256x64.u_macro/ce_in

All 20 macros meet setup at SS on every functional path with the collar in place. The address of way 5 of set half 0 is the worst at 15.2 ps. On run signoff_r02 it missed by 6.5 ps and was the block's one setup miss at SS. The replacement macros now have more than 100 ps on their address and enable.

In BIST mode at speed every collar path has more than 560 ps in hand. The worst are the write data to way 2 of set half 1 (562.5 ps), the read data of the hint queue to its compare (653.5 ps), the fail bit of way 0 of set half 0 back to the controller (733.2 ps) and the controller's bus to the collar registers of the hint queue (754.0 ps). These equal the group worst cases that ``make views`` writes to ``collar_timing_bist.txt`` and ``collar_timing_func.txt`` from the same database, and ``collars_bist.txt`` breaks them down by macro.

Tracker match and latency
=========================

The tracker compares the lookup's line in LK with the line of every one of the 24 entries, and registers the match (``u_tracker/act_select``) and the held ways of the set (``u_tracker/held_ways``) at the end of RD. In DC the operation is compared again with the lines that the operation ahead touched (rule 1 in the specification's pipeline section).

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Delay
     - Cells
     - Wire
   * - LK line to the match registers
     - 484.3 ps
     - 603 ps
     - 11
     - 252 um
   * - entry lines to the match registers
     - 650.1 ps
     - 385 ps
     - 7
     - 97 um
   * - line of the operation ahead, in DC
     - 412.8 ps
     - 686 ps
     - 15
     - 135 um

The delay is counted from the launching register's output. The match resolves in one cycle with more than 400 ps to spare.

A request flit at the west pins in cycle 0 has its LLC result at the east pins in cycle 5, one cycle inside the limit of six. The bench measured 5 cycles in run signoff_r05 (``FIGURE request_to_result_cycles 5``). In the netlist the same path holds five register stages, and ``latency.txt`` gives the worst path of each hop.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Hop
     - Registers
     - Worst slack
   * - 0
     - IN
     - west pins to ``u_mesh_in/flit_*``
     - 54
     - 216.6 ps
   * - 1
     - IS
     - IN to the filter macros' address and enable
     - 18 macros
     - 114.9 ps
   * - 1
     - IS
     - IN to LK (``u_issue/rd_op``)
     - 69
     - 251.9 ps
   * - 2
     - RD
     - macro read data to the RD registers
     - 856
     - 386.4 ps
   * - 2
     - RD
     - LK to the RD registers (the set-half select)
     - 856
     - 3.5 ps
   * - 3
     - DC
     - RD to the RS result register (``u_resolve/rs_result_data``)
     - 62
     - 202.1 ps
   * - 4
     - RS
     - RS to the east output register (``u_llc_if/llc_res_data``)
     - 64
     - 746.4 ps
   * - 5
     -
     - east output register to ``llc_res_data``
     -
     - 568.2 ps

The RD registers counted here are those of the filter, the tracker match and the DC operation register. The tightest hops are the set-half select in cycle 2 and the path from the IN register to the macros in cycle 1. The worst macro address of the Collars section (15.2 ps) starts in the LLC request buffer and is not on this path. Cycle 4 has 746 ps to spare, but work cannot move there from cycles 1 and 2 without a new stage, and the specification keeps the one spare cycle of the latency limit as margin.

Power
=====

The power figures are those of release 1.1's final database with release 1.1.1's workload (run power_r01: ``signoff run signoff/kilgore_rfo_eco.toml --only power,ir`` with an output folder of its own). The sign-off's power check ran the bench's ``+test=workload`` run on the final netlist with extracted parasitics at TT, in functional mode, and annotated the activity of all 285,979 pins. The run lasts 4,824 cycles at 1.25 ns (6,031.2 ns). It holds the reset and the initialisation sweep (the ports open at cycle 519), a phase of clean lookups from cycle 991, a phase of writing lookups from cycle 1,853, a phase of hints that write the filter, each granted and claimed, from cycle 2,902, and a phase of hints with invalidation rounds and expiries from cycle 3,876. Power is averaged over the whole run, and glitches are not counted::

   workload: 4824 cycles of clk at 1250 ps, 6031.2 ns
     cycle 991: clean lookups
     FIGURE clean_lookups_per_cycle 1.000
     cycle 1853: writing lookups
     FIGURE writing_lookups_per_cycle 0.850
     FIGURE hint_phase_ops_per_cycle 0.643
     cycle 4814: 122 hints granted after their rounds, 78 claimed, 44 expired (0 of them before their store miss)
     FIGURE hints_per_cycle 0.148

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Share
     - Before the hint phases
   * - macros
     - 83.09 mW
     - 80.7%
     - 83.06 mW
   * - clock tree
     - 7.94 mW
     - 7.7%
     - 7.93 mW
   * - registers
     - 7.57 mW
     - 7.4%
     - 7.48 mW
   * - combinational logic
     - 4.34 mW
     - 4.2%
     - 3.37 mW
   * - block
     - 102.9 mW
     -
     - 101.8 mW
   * - 24 instances on the die
     - 2.47 W
     -
     - 2.44 W

The last column is release 1.0's database with the two phases of lookups alone (run signoff_r06); release 1.1's database gave 101.9 mW on that workload (run signoff_r08). The hints, grant acks and claims bring the tracker's cells from 1.35 to 1.53 mW and the filter's from 3.42 to 3.90 mW, against the same database in run signoff_r08.

The macro figure is an estimate and hides the macros' activity. It is the kit's Liberty figure of about 2.29 mW for each macro (4.44 mW for the two-port hint queue), which the models charge whether the macro is accessed or not, plus the requirements' 2.0 mW for each 256x64 macro and 0.8 mW for each smaller one, which the sign-off limits add as ``power.macro_mw``. So 35.2 of the 83.1 mW are the requirements' estimates and 47.9 mW are Liberty's. In the workload the filter macros' enables are high for 31% to 54% of the time, and 6.95 macros are enabled in an average cycle. The hint queue's enable is high for 4.8% of the time and the tracker payload's for 10.5%, with their write enables high for 8.0% each; before the hint phases neither was ever enabled. The cells alone (clock tree, registers and logic) take 19.9 mW. The die figure is 24 times the block's and does not include any wiring or logic outside the slices.

Static IR drop
==============

The sign-off's IR check solved each rail statically at the power above (run power_r01), with the supplies fed over the 12 pin straps of each rail on M9.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
     - Where
     - Average drop
   * - ``VDD``
     - 13.0 mV
     - 1.86%
     - the hint queue macro, at (33.0, 154.3)
     - 1.29 mV
   * - ``VSS``
     - 15.9 mV
     - 2.28%
     - the tracker payload macro, at (28.5, 4.3)
     - 1.31 mV

Both rails are within the limit of 2.5%. The two worst nodes are the westmost macros of the north and the south row. Among standard cells the worst drop is 7.3 mV on ``VDD`` and 7.9 mV on ``VSS``, both in macro clock buffers at the north edge, in the channels between the two macros of way 0 and of way 2 in the north row::

   VSS: worst nodes
      15.95 mV  (  28.48,    4.34)  u_tracker/u_payload/g_64x28.u_macro
      12.63 mV  (  33.02,  154.32)  u_hint_queue/storage/g_64x64.u_macro
       7.94 mV  ( 157.84,  169.29)  clkbuf_macro_2

The analysis gave each macro its Liberty figure plus the requirements' estimate, as in the power section: 4.29 mW for each 256x64 macro, 3.09 mW for each 256x32 macro, 5.24 mW for the hint queue and 3.09 mW for the tracker payload, 83.09 mW in all. The worst drops are those of run signoff_r06 on release 1.0's workload to within 0.05 mV. That is more than the 2.0 mW and 0.8 mW that the requirements give for IR analysis, so the drops above are pessimistic estimates.

Memory BIST
===========

The controller runs two groups one after the other, and every macro of the active group steps through the same march in lock step over 256 rows. The march and the grouping are specified in the specification's memory BIST section. In short, March C- (10N) on the solid background is followed by one six-operation element (wD, rD, w~D, r~D, wD, rD) on each of six backgrounds, 0xAAAA... to 0xFFFFFFFF00000000, with the low bits used by narrower macros.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros (``BIST_RESULT`` bit)
     - Cycles
     - Operations of each 256-row macro
     - Operations of the 64-row macro
   * - 0
     - ways 0 to 7 of set half 0 (0 to 7), replacement 0 (16), tracker payload (19)
     - 11,776
     - 5,888 writes, 5,888 reads
     - 1,472 writes, 1,472 reads
   * - 1
     - ways 0 to 7 of set half 1 (8 to 15), replacement 1 (17), hint queue (18)
     - 11,776
     - 5,888 writes, 5,888 reads
     - 1,472 writes, 1,472 reads

A group takes 10 x 256 + 6 x 6 x 256 = 11,776 cycles, from the RTL's parameters. The same count was measured by ``make analysis``, which runs one BIST on the RTL with the project's macro models and counts the cycles in which the controller enables each group and the operations at each macro's pins::

   bist_activity: bist_done after 23557 cycles from the start pulse, bist_fail 0
   bist_activity: group 0 runs 11776 cycles, cycles 3 to 11778 of the run
   bist_activity: group 1 runs 11776 cycles, cycles 11779 to 23554 of the run
   bist_activity: STATUS 0x00000003, BIST_RESULT 0x00000000, BIST_CYCLES 23556

The bench's BIST run in run signoff_r05 prints only the total (``bist_done after 23557 cycles``, ``BIST_CYCLES 23556``), against the limit of 30,000 cycles. The four cycles beyond the two groups carry the last operation through the collar, the macro, the compare and the result register.

Pass and fail are read on the pins and over AHB. ``bist_done`` rises at the end, and ``bist_fail`` is valid with it. Over AHB, ``STATUS`` (offset 0x0C) holds ``BIST_DONE`` in bit 1 and ``BIST_FAIL`` in bit 2, ``BIST_RESULT`` (0x28) holds one fail bit for each macro in bits 19:0, and ``BIST_CYCLES`` (0x2C) the count. The bench's ``bist_faults`` run in run signoff_r05 planted four faults and read ``BIST_RESULT 0xa4008`` and ``STATUS 0x7``, the bits of the four faulty macros.

During a group the nine 256-row macros of the active half are enabled in every cycle, half of the cycles writing, and the 64-row macro in a quarter of them, so 9.25 macros are enabled in an average cycle. A lookup enables the same nine macros, the eight ways and the replacement macro of one half, and the functional workload averages 7.51. BIST never runs more 256x64 macros at once than a lookup reads. Its macro accesses per cycle are about a quarter above the workload's, and half of them are writes. No power analysis was run in BIST mode. With the macro models above, whose power does not depend on access, it would give the same macro figure as the functional workload.

Scan
====

Every flop is a scan flop (SDFH), the collar flops included, and ``make analysis`` traces the eight chains in the final database from ``scan_out`` back to ``scan_in``. SDFH has only an inverted output, so every flop inverts the shifted bit and no chain holds an inverter of its own.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins
     - Flops
     - At ``scan_out``
     - Collar flops
     - Units in shift order (flops)
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,025
     - inverted
     - 53
     - u_filter 28, u_mesh_out 526, u_mesh_in 356, u_hint_queue 83, u_issue 5, u_resolve 16, u_tracker 11
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 1,025
     - inverted
     - 50
     - u_resolve 38, u_tracker 61, u_filter 35, u_mesh_out 444, u_inval 33, u_issue 8, u_mesh_in 305, u_hint_queue 101
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 1,025
     - inverted
     - 34
     - u_mesh_out 66, u_filter 34, u_resolve 29, u_tracker 524, u_inval 12, u_issue 75, u_mesh_in 285
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 1,025
     - inverted
     - 35
     - u_filter 35, u_inval 272, u_resolve 19, u_tracker 682, u_issue 9, u_mesh_in 8
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - 1,025
     - inverted
     - 59
     - u_filter 59, u_inval 321, u_tracker 577, u_resolve 34, u_issue 33, the reset register 1
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - 1,025
     - inverted
     - 62
     - u_filter 418, u_regs 202, u_mbist 38, u_inval 9, u_resolve 317, u_issue 11, u_tracker 30
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - 1,025
     - inverted
     - 34
     - u_filter 760, u_regs 27, u_resolve 33, u_llc_if 200, u_mbist 5
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - 1,026
     - true
     - 109
     - u_filter 109, u_mbist 34, u_llc_if 882, u_resolve 1

The chains hold all 8,201 flops, and their lengths are 0.1% apart. They are stitched by location, so the units are listed in the order in which a chain first reaches them, and a chain returns to a unit many times (10 runs of one unit in chain 7, up to 272 in chain 5). The flop at position k from ``scan_in`` holds the shifted bit inverted k - 1 times.

All 24 clock gates (the tracker entries' ``rfo_clock_gate``) take their test enable from ``scan_en`` through buffers only, so ``scan_en`` opens every gated clock during shift.

The shift simulation (``make scan_shift``) ran on the final netlist in run signoff_r05 and passed. It shifted 1,090 cycles of a pseudo-random pattern and a 0011 flush through every chain at 10 ns::

   scan_shift: chain 0: 1025 flops,     inverting, 1090 random and 65 flush bits compared, 0 wrong
   scan_shift: chain 7: 1026 flops, not inverting, 1090 random and 64 flush bits compared, 0 wrong
   scan_shift: PASS all 8 chains shifted the pattern and the 0011 flush

What was not analysed
=====================

Hold, the FF and TT corners, and shift-mode timing are left to the sign-off. In run signoff_r05 it met hold in every mode at every corner, with 0.3 ps at worst (BIST mode at FF), where run signoff_r02 had hold misses of up to 11.8 ps at FF. Power was analysed only for the functional workload at TT, and the die figure scales the block's. The macro timing and power rest on abstract models, so every figure that involves a macro is an estimate.
