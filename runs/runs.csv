run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cell_area_um2,cells,slvt_pct,note
place_r01_pin_slots,83a6d01,power grid,,,,,,43474,10644,89012,21.0,pin placement found 136 slots for 138 south pins
place_r02_first_placement,83a6d01,detailed placement,-6.8,-387.5,-3.4,,,43474,,87421,14.7,global placement 1500 s
place_r03_no_routability,aa25ee8,detailed placement,0.5,0.0,-2.2,,,43066,,84813,14.7,global placement 1368 s without routability rounds
place_r04_timing_driven_cost,0cbd768,global placement,-94.6,-9365.8,,,,40175,,,,synthesis buffers removed; global placement 1141 s
place_r05_plain_placement,0cbd768,detailed placement,-30.1,-6637.4,0.0,,,40175,,72504,16.5,global placement 200 s; detailed placement and repair 2234 s
place_r06_ci_flow,c6bab37,detailed placement,-3.6,-158.0,-1.1,,,40210,10106,77396,22.6,2572 supply pins of repair cells off their nets
place_r07_supplies_joined,c6bab37,detailed placement,-3.6,-158.0,-1.1,,,40210,10106,77396,22.6,floorplan check passes on the detailed placement
cts_r01_first_tree,c6bab37,clock tree,2.6,0.0,9.6,,,40210,10942,86664,20.3,macro clocks about 45 ps after the registers; 810 hold buffers; outline frozen from its cell area
route_r01_incremental_overflow,c6bab37,global route,-76,,,0,,43002,,86747,20.2,clock tree stage met setup (+0.6 ps); repair at global route met timing but its incremental route overflowed (GRT-0116)
route_r02_pin_off_centre,c6bab37,detailed route,-73.8,-2102.8,-14.8,0,17954,43002,,86747,20.2,routed estimate before repair; stopped by DRT-0255 at a south-row macro pin 6 nm off its track centre
route_r03_centred_pins,c6bab37,detailed route (third pass),-136.3,-8531.5,-3.9,0,10344,43002,10971,86762,20.2,clock tree stage setup +1.5 ps and hold +18.9 ps; port registers within 30 ps of the mean with placement parasitics
route_r04_slow_convergence,c6bab37,detailed route (eighth pass),-136.3,-8531.5,-3.9,0,232,43002,,86762,20.2,same global route as route_r03; 41369 to 238 violations in seven passes over 4 h; stopped
synth_r01_registers_kept,c6bab37,global route,-79.9,-19894.3,-3.3,0,,43002,,84671,16.8,registers kept one to one in synthesis; rtl check passes on its netlist; clock tree stage setup +0.1 ps and hold +6.0 ps with 248 hold buffers
route_r05_cell_padding,c6bab37,detailed route (first pass),-75.6,-9192.2,-2.6,0,33528,43002,,84532,16.8,registers kept; one site of padding beside every cell; first pass 33528 violations against route_r04's 41369; stopped in the second pass
route_r06_five_passes,c6bab37,detailed route (fifth pass),-117.7,-15881.1,-5.0,0,26,43002,,84532,16.8,route_r05's global route; 33528 6742 5369 208 26 violations after passes 1 to 5 in 8452 s on 10 threads; markers gather in the tracker's comparators
place_r09_density_052,c6bab37,global route,-94.9,-21273.8,11.6,0,,43002,,84595,17.6,global placement density 0.52 in place of 0.60; clock tree setup -42.7 ps against +1.3 ps and 5% more wire; not routed in detail and not kept
signoff_r01_first_whole_run,c6bab37,final (whole sign-off),-9.4,-9.4,-5.0,0,2,43002,10551,84532,17.0,ECO of 197 threshold-voltage swaps on route_r06; signoff FAIL with 22 passed: routing 26 markers and 7 shorts; drc 2; lvs 4 shorts; setup and hold 1 endpoint each; 8111 slew pins; own checks pass but the macro clock window at SS (38.3 ps)
route_r07_clean_checkout,c6bab37,detailed route (fifth pass),-141.3,-25890.4,-11.8,0,60,43002,,84962,16.7,rebuilt from a clean checkout with slew repaired again after power recovery; 34017 6696 5276 258 60 violations after passes 1 to 5 in 7388 s on 10 threads; 50 of 60 in one 10 um bin at the tracker
signoff_r02_clean_checkout,c6bab37,final (whole sign-off),-6.5,-6.5,-11.8,0,4,43002,10672,84962,17.0,whole make signoff from a clean checkout in 3 h 59 min; ECO of 181 threshold-voltage swaps; signoff FAIL with 21 passed (new M4.S.2 rule); 251 slew pins against 8111; 44 markers and 10 shorts; setup 1 endpoint; hold 4 endpoints at FF
correlation_r01,c6bab37,detailed route (analysis),-141.3,-25890.4,,,,43002,,84962,16.7,route_r07's databases timed again: the placement estimate read +1.2 ps and the extraction -141.3 ps; per-layer R and C fitted over 84268 nets; 97 of the 100 worst paths cross the tracker's hot spot
eco_r01_marker_nets,c6bab37,detailed route (ECO trial),,,,,282,43002,,84962,16.7,route_r07's 39 marker nets routed again with every other net's guides removed: the router kept to them but each pass swept the die (31 min); 932 and 282 markers after two passes; stopped by DRT-1231 on an untouched pin
eco_r02_full_repair,c6bab37,detailed route (ECO trial),5.3,0.0,8.1,,,43002,,,,route_r07 repaired on its extraction to setup +5.3 ps and hold +8.1 ps with 381 new or resized cells; the route of 2497 changed nets failed three ways (RSZ-0074; GRT-0703; 3750896 markers and a crash); not kept
cts_r02_fitted_estimates,c6bab37,clock tree,-9.9,-28.6,-13.8,,,43002,,78563,18.2,route_r07's placement; fitted wire estimates; macro clocks fed by arrival within 22.1 ps (SS) and 13.6 ps (FF); hold repair capped at 847 buffers
grt_r01_repair_at_global_route,c6bab37,global route,-19.1,-222.5,-1.0,0,,43002,,79630,18.1,repair on global-route parasitics (+25.1 ps and hold +2.2 ps) then a fresh global route; 24 setup endpoints; hot-spot bin usage unchanged
route_r08_first_passes,c6bab37,detailed route (third pass),,,,0,4801,43002,,79630,18.1,grt_r01 routed with no pass cap: 32526 5757 4801 markers after passes 1 to 3 (23 23 16 min on 10 threads); hot bin 343 and 340 against 524 and 578; stopped by hand
route_r09_clean_checkout,c6bab37,detailed route (eighth pass),-52.9,-502.7,0.1,0,0,43002,,79656,18.1,rebuilt from a clean checkout of ab5ac9f with fitted estimates and repair at global route; 31945 6027 4713 124 9 5 5 0 violations after passes 1 to 8 in 4711 s on 12 threads; hot bin 366 416 3 0 with its usage unchanged (M2 95.2%)
signoff_r03_clean_checkout,c6bab37,final (whole sign-off),-23.3,-58.4,0.1,0,0,43002,10337,79656,18.2,whole make signoff from a clean checkout in 4 h 18 min on 12 threads; ECO of 67 threshold-voltage swaps; routing DRC LVS and hold clean; setup 3 endpoints; 62 slew pins at SS; macro clocks within 19.2 ps (SS) and 12.1 ps (FF)
placement_r01_line_array_screen,c6bab37,global route (trial),-25.9,-374.1,-6.1,0,,43002,,80115,18.1,grt_r01's netlist with a 50% placement screen over the middle of the tracker's line-register array (3 threads); hot bin M2 M4 M6 at 83.3 74.1 68.3% against 95.2 92.0 90.4%; setup 6.8 ps and hold 5.1 ps worse than grt_r01; not adopted since signoff_r03 routed clean without it
eco_r03_repair_and_reroute,c6bab37,ECO and patch on route_r09,-3.9,-7.2,0.3,0,0,43002,,79897,18.2,repair on the extracted wires (145 slew buffers; 134 resized and 28 buffers for setup; 2 hold buffers) then a fresh global route and whole detailed route (32013 5888 4731 139 2 1 1 0 markers; 77 min; 35.2 GB) in 6393 s on 12 threads; rerouted -26.3 ps hold -3.2 ps 6 slew pins; 3 swaps in the stage and 2 in the patch; setup misses left only on bist_mode input paths which every sign-off mode holds constant; an incremental route of 15 patch nets reached 3.4 million markers and was stopped; routes written after extraction lost the router's patches
signoff_r04_eco_trial,c6bab37,final (sign-off of eco_r03),3.5,0,0.3,0,37786,43002,10371,79897,18.2,make signoff at a7a65da in signoff_r03's build folder with eco_r03's databases in place of the ECO stage; SIGNOFF FAIL 25 passed; slack electrical hold pass; routing DRC LVS fail since the database lost the router's 142864 patch rectangles to extraction before it was written; flow keeps signoff_r03's ECO
eco_r04_flow_eco,c6bab37,ECO and patch on route_r09 (flow),-3.9,-7.2,0.3,0,0,43002,,79897,18.2,the flow's ECO stage (repair on the extracted wires then a fresh global route and whole detailed route: 32013 5888 4731 139 2 1 1 0 markers; 80.7 min; 35.5 GB) in 6560 s and the eco_patch stage (2 swaps) in 445 s on 12 threads; same figures as the trial eco_r03; setup misses left only on bist_mode input paths which every sign-off mode holds constant; routes written before extraction
signoff_r05_eco_in_flow,c6bab37,final (sign-off of eco_r04),3.5,0,0.3,0,0,43002,10371,79897,18.2,make signoff --record at ab356db in signoff_r03's build folder with stages through route_r09 kept; SIGNOFF OPEN 28 passed; only mutants open (25 of 30); routing DRC LVS slack hold electrical pass; own checks pass (macros 17.8/12.9 ps; port registers 25.5/19.1 ps); 101.8 mW; IR 2.28% VSS
mutants_r05_late_faults,c6bab37,mutants (bench d1e5d34),,,,,,,,,,signoff run --only mutants at d1e5d34 on 3 cores in 723 s; 26 of 30 caught (bar 26) and 19 of 20 in control; survivor 7 now caught by the BIST fault run's late faults in group 1; survivors 9 15 19 20; the pending row then had nothing to fail and was removed
signoff_r06_clean_checkout,c6bab37,final (make signoff from a clean checkout),3.5,0,0.3,0,0,43002,10371,79897,18.2,make signoff --record in a fresh clone with an empty build folder on 12 threads (stages through the detailed route at 383dbe1 and ab356db with the same flow inputs; ECO onwards at f221b9f after a session stop); SIGNOFF PASS 28 passed; own checks pass; mutants 26 of 30; gatesim 24 of 24 with the late-fault BIST run; routed ECO and final databases byte-identical to route_r09 and signoff_r05; eco 6088 s eco_patch 435 s
release_r01,c6bab37,signoff run --release on signoff_r06,3.5,0,0.3,0,0,43002,10371,79897,18.2,signoff run --release -j 10 at f221b9f on the databases and views of signoff_r06 in 1864 s; SIGNOFF PASS 30 passed (lock and record included; 16 recorded figures within tolerance); mutants 26 of 30 with survivor 19 proved equivalent and its replacement 30 surviving
views_r01_early_models,c6bab37,views (timing models of signoff_r06's final database),,,,,,,,,,late and early Liberty per corner (read_liberty -max and -min); views check passes at SS and FF: late 0.1/0.1 ps early 0.1/0.1 ps and the setup and hold arcs of 162 inputs 0.0 ps against the database; fails on the late table as the early one (172 outputs at each corner) and on 3 moved input arcs; SPEF copied from signoff_r06
margins_r01,c6bab37,timing margins (make margins on signoff_r06's final database),,,,,,,,,,BIST and collar paths setup/hold at SS and FF with extracted SPEF (worst setup 15.2 ps func logic to macros at SS; worst hold 0.3 ps BIST collar to replacement macro we_in at FF); port setup/hold at the pins and clock-to-output per interface and register clock arrival with and without the BUFx4 driver; 4 sessions in 760 s on 4 threads; fails with no report on bist_mode held at 0 (FLW-0972) and on a missing SPEF (FLW-0962)
views_r02_release_1_0_1,c6bab37,views and margins of release 1.0.1 on signoff_r06's final database,,,,,,,,,,make views margins at 109f953 in the clean checkout of signoff_r06; no flow stage reran; views check pass at SS and FF (late and early within 0.1 ps; input arcs 0.0 ps); all small views byte-identical to views/; large view checksums those of release 1.0; margins equal margins_r01; signoff --only rebuilt PASS 5 of 5
eco_r04_kept_nets_regular,c6bab37 + eco/rtl.patch,ECO route (changed nets guided; start nets regular with their wires),,,,,1008,,,,,release 1.1 ECO on release 1.0's final database; 179 changed nets guided by the incremental global route; no extraction in the routing session; passes 1008 (23 min) 375 (20 min) then DRT-1231 on a start net's pin in pass 3 (the router ripped start nets); 31 GB on 8 threads
eco_r05_held_nets,c6bab37 + eco/rtl.patch,ECO route (start nets held as fixed special wiring),,,,,94,,,,,80350 start nets held with 1975109 shapes; passes 402 192 168 115 100 94 94 at 2.6 min each; shorts and end-of-line spacing on M2 at the new cells' pins; stopped
eco_r06_released_nets,c6bab37 + eco/rtl.patch,ECO route (248 start nets over the new cells released),,,,,0,,,,,427 nets routed; passes 839 206 149 9 1 0 in 10 min; then DRT-0300 (no access point on held nets' pins) before the wires were written; repeated with the same result
eco_r07_held_pins_cut,c6bab37 + eco/rtl.patch,ECO route (held nets' pins cut in the router's copy),,,,,0,,,,,passes 1013 291 182 6 2 2 0 in 12.5 min; wires written; the copy into the kept database stopped on the wire decoder's rectangle query from Tcl
eco_r08_def_copy,c6bab37 + eco/rtl.patch,ECO routed database (wires copied through the router's DEF),,,,,0,,,,,427 wires rebuilt in the kept copy of the placed database with matching lengths; 13.9 min
eco_r09_make_eco_signoff,c6bab37 + eco/rtl.patch,final (make eco_signoff on signoff_r06's build),0.8,,-8.2,0,89,43002,10387,80019,18.17,make eco_signoff at 7a71e5d on 8 threads; placed and routed databases byte-identical to eco_r07 and eco_r08; SIGNOFF FAIL 24 passed; failed: slack (hold -8.2 ps at u_resolve/rs_expiry D at FF) routing (89 corner spacing between rerouted and held wires) drc (22 corner-to-corner) rtl (464 registers unpaired or differing outside the patch) rebuilt (no release 1.1 views committed) goals (nets_rerouted 424 over 300) record (no row); equiv lvs gatesim 24/24 mutants frozen pass; own checks pass
eco_r10_hold_clock,c6bab37 + eco/rtl.patch,ECO final (new flops clocked from their launching flop's leaf; hold repair on new inputs),0.3,,0.6,0,85,,,,,4 hold buffers on scan links; 184 changed and 249 released nets; passes 1031 271 209 2 0 in 14.4 min; signoff --only slack routing frozen goals equiv: slack 54 of 54 equiv and frozen pass; routing 85 corner spacing (M2 7 M3 77 M4 1) between rerouted and held wires; nets_rerouted 429
eco_r10_rtl,c6bab37 + eco/rtl.patch,rtl check on eco_r10's final database,,,,,,,,,,signoff run signoff/kilgore_rfo_eco.toml --only rtl: PASS 7 of 7 in 754 s; 8382 of 8421 registers proved; 0 differences in 64 random runs of 20000 cycles
eco_r11a_both_sides,c6bab37 + eco/rtl.patch,ECO route round 2 (both nets of each checker marker routed again),,,,,4,,,,,154 nets within guides over their round-1 wires; passes 637 184 137 ... 4 for 64 passes in 1688 s; stuck at 4 markers between two new nets on one new AO21x1's A2 and B pins
eco_r11b_wider_guides,c6bab37 + eco/rtl.patch,ECO route round 2 with guides two cells wider,,,,,4,,,,,154 nets; passes 1064 250 176 64 8 4 4 1 ... 4; the same 4 markers; stopped by hand
eco_r11c_cell_neighbours,c6bab37 + eco/rtl.patch,ECO route round 2 with the round-1 nets that share a cell,,,,,125,,,,,384 nets; clean in the router in 6 passes (692 s); the router's checker then found 125 markers on those nets (88 after round 1)
eco_r11d_via_metal,c6bab37 + eco/rtl.patch,ECO route round 1 with held vias' metal as plain special wiring,,,,,162,,,,,433 nets; 20 passes in 924 s with 1 marker left; checker: 162 markers on rerouted nets (M2 56 M3 101 M5 4 one short)
eco_r11e_held_side,c6bab37 + eco/rtl.patch,ECO route rounds routing again the held net of each marker,,,,,52,,,,,round 1 byte-identical to eco_r10 (684 s; checker 88 markers); round 2 88 nets (716 s; checker 52 markers mostly at the same pairs); stopped by hand in round 3
signoff_r07_clean_checkout_stopped,c6bab37,make signoff in a fresh clone of a2ebfdf (stopped),,,,,,,,,,12 threads; synthesis 412 s placement 1576 s clock tree 1622 s global route 1197 s; stopped by hand in the detailed route since its router (35 GB peak) and the ECO checker (39 GB) did not fit together in 47 GB
eco_r12_line_end_patches,c6bab37 + eco/rtl.patch,ECO final (round 1 then line-end patches on the checker's corner spacing markers),0.3,,0.6,0,0,,,,,make eco_gds at aeb4116 on 8 ECO threads; 433 nets rerouted; checker markers on rerouted wires 88 then 1 then 0 (89 patches on 69 nets); signoff --only routing drc frozen goals slack equiv lvs electrical: 7 passed; routing 0 markers drc 0; goals not judged (locked bench figures not measured in a partial run); cells_moved 0 cells_resized 0 nets_rerouted 429 cells_added 126
margins_r02_release_1_1,c6bab37 + eco/rtl.patch,timing margins (make eco_margins on eco_r12's ECO database),,,,,,,,,,make eco_margins at 84e26f0 in the checkout of eco_r12 on 2 threads (about 12 min); 8219 flops; AHB setup at the pins 243.7 ps SS and 111.9 ps FF (160.6 and 71.1 in release 1.0) through two ECO cells after the read multiplexer (probe report_checks from ahb_htrans[1]: slack 172.9 ps against 256.7); every other figure within 3 ps of margins_r01; worst func logic to macros setup 14.7 ps SS; worst BIST hold 0.6 ps FF
signoff_r08_clean_checkout,c6bab37,final (make signoff from a clean checkout; release 1.0),3.5,0,0.3,0,0,43002,10371,79897,18.2,make signoff --record in a fresh clone of 478789c (pulled to 84e26f0 and bc7b2a5 before the detailed route; no stage input changed) on 12 threads; final database byte-identical to signoff_r06 (4f29afd0); SIGNOFF PASS 29 passed (lock included); own checks pass; route 3878 s eco 5301 s; whole make signoff 21457 s
signoff_r08_clean_checkout_eco,c6bab37 + eco/rtl.patch,final (make signoff from a clean checkout; release 1.1 ECO),0.3,0,0.6,0,0,43002,10388,80023,18.17,same make signoff; ECO on 8 threads (make eco eco_synth and make eco_views started by hand in the same clone beside it and found up to date); ECO database byte-identical to eco_r12 (d9c6a18a); route 1477 s with checker markers 88/1/0; SIGNOFF PASS 30 passed (frozen 4/4; goals 11/11: cells_moved 0 cells_resized 0 cells_added 126 cells_removed 0 nets_rerouted 429); own checks pass (chain 5 of 1043 flops; utilisation 53.14%); 101.9 mW; IR 2.28%
release_r02,c6bab37 + eco/rtl.patch,signoff run --release on signoff_r08's ECO build,0.3,0,0.6,0,0,43002,10388,80023,18.17,signoff run signoff/kilgore_rfo_eco.toml --release -j 8 at bc7b2a5 on the ECO database and views of signoff_r08 in 2719 s; SIGNOFF PASS 31 passed (lock and record included; 16 recorded figures within tolerance); mutants 26 of 30 and 19 of 20
bench_r01,c6bab37 (tb with the hint phases),bench (workload with hint phases; both configurations),,,,,,,,,,signoff run --only lock design bench coverage mutants on release 1.0's configuration and lock design bench coverage on release 1.1's; hint_phase_ops_per_cycle 0.643 on both (bar 0.5); hints_per_cycle 0.148; 41 and 44 expiries in the round phase; EXPIRIES reads 44; a scratch RTL holding each hint two cycles in issue gave 0.497 and BENCH FAIL; coverage and mutants unchanged (26 of 30; 19 of 20 in control)
trace_r01_eco_setup_path,c6bab37 + eco/rtl.patch,analysis (worst setup path of releases 1.0 and 1.1 at SS),0.3,,,,,,,,,rd_op[17] to dc_difference[4][6]: +3.536 ps in 1.0 and +0.336 ps in 1.1 with sign-off's SPEF; data path +3.356 ps from two rerouted start nets of the rd_op tree (_10253_ +1.18 ps and _10255_ +1.45 ps) and coupling on a held one (_10254_ +0.76 ps); clock +0.16 ps in the path's favour; neither clock leaf gained an ECO flop
trace_r02_rerouted_count,c6bab37 + eco/rtl.patch,analysis (rerouted nets of release 1.1 by DEF comparison),,,,,,,,,,the route stage's 433 are sign-off's 429 (126 new nets and 303 start nets with changed wiring) and four released start nets whose wires came back byte-identical (u_filter/_01485_ _02937_ _02978_ u_regs/_1187_)
trace_r03_eco_r09_rtl,c6bab37 + eco/rtl.patch,analysis (rtl check of run eco_r09),,,,,,,,,,eco_r09's check folder is gone; only eco/place_patch.tcl changed before eco_r10; signoff --only rtl on a routed database matching eco_r09's record passes (8382 of 8421 registers; points.txt identical to signoff_r08's)
power_r01,c6bab37 + eco/rtl.patch (bench with the hint phases),power and IR on release 1.1's final database,,,,,,,,,,signoff run signoff/kilgore_rfo_eco.toml --only power ir at d0e8eca; 4824-cycle workload; 102.93 mW at TT (101.9 before the hint phases); hint queue enabled 4.8% and tracker payload 10.5% of the run; IR 2.28% VSS 1.86% VDD; power 568 s ir 923 s
spares_r01,c6bab37 + eco/rtl.patch,release 1.2 spares (place; route round 1; probe),,,,0,37662,,,81287,,planner fixes (row segments; tight nets timed without wires; the first-layer DEF reading: 943 crossing nets and DRT-0218 on 12 guides); with them 79 groups 1264 spares 161 crossing nets; route 2975 s with 57 markers after mends; routing probe 37662 markers on start wires (extract_parasitics had dropped the router's patches before the place stage wrote its database) and frozen stopped on a net named as a cell
spares_r02,c6bab37 + eco/rtl.patch,release 1.2 spares (place; route rounds 1 and 2; mend; final; sign-off),-1.6,,0.6,0,14,43002,10542,81287,17.89,place 293 s (79 groups; 161 crossing nets; 0 tight of 2878); round 1 240 nets 1868 s (154 checker markers); round 2 by hand 125 nets 2198 s (120); mend 93 patches; 35 markers left; signoff FAIL 24 passed: routing 14 markers (2 shorts) lvs 2 shorts slack -1.6 ps (clock trunk coupling; trace_r04) rtl 461 of 8244 registers (as eco_r09) goals nets_rerouted 349 against 300 record; frozen 4/4 cells_added 1264 moved 0; own checks pass (utilisation 53.50%)
trace_r04_spares_setup_path,c6bab37 + eco/rtl.patch,analysis (worst setup path of releases 1.1 and 1.2 at SS),-1.6,,,,,,,,,launch clock +3.665 ps capture +1.789 ps data +0.118 ps; rerouted start nets and tie nets on the track next to the clock root trunk (clknet_0_clk_regs +1.388 fF coupling; clknet_1_0_0 +0.675 fF); the held wiring does not carry the trunk's non-default spacing
metal_r01,c6bab37 + eco/rtl.patch + eco/metal/rtl.patch,release 1.2.1 metal ECO on spares_r02's database (patch; route; probe),,,,0,,43002,,81287,,10 spares and 35 changed nets; round 1 35 nets 862 s (12 checker markers); round 2 12 nets 302 s; 13 line-end patches; no marker left on its wires; 47 nets rerouted; signoff --only lock frozen equiv rtl slack routing lvs electrical: frozen 4/4 (base_layers) equiv fails on ahb_hrdata[0] (ID term not gated by reset; script fixed; not routed again) lvs 2 shorts of release 1.2
bench_r02_stray_acks,c6bab37 + eco/rtl.patch + eco/acks/rtl.patch,bench (stray_acks on release 1.1 and release 1.1.2),,,,,,,,,,make test-acks-function: lock design bench coverage pass (15 of 15 bench items; 99.86% lines 99.08% branches); stray_acks: 42 rounds 140 stray acks in 7 waiting states; on release 1.1's RTL the first stray round (store; ID e+64) fails at cycle 784 (response before the real ack); IDs e+64 e+128 e+192 caught in all 7 states; 255 and e+32 no effect; same at 48 entries on a scratch bench; run merged into basic+expiries since the design check allows 12 runs; mutants 26 of 30 and 19 of 20 in control (survivors 9 and 91 new to this draw; both unobservable at the ports by an inductive equivalence check in yosys sat; no test added)
acks_r01,c6bab37 + eco/rtl.patch + eco/acks/rtl.patch,release 1.1.2 ECO on release 1.1's final database (patch; route rounds 1 and 2; mend; final),0.3,,0.6,0,0,43002,,80026,18.17,make gds FLOW_THREADS=12 then make eco and make acks ECO_THREADS=8 at 42fc058 on a new machine; flow stage figures equal signoff_r05's but final databases differ in bytes (release 1.0 7439ad6e; release 1.1 62827369); patch 76 s (3 cells; 7 ack path pins moved; 9 nets changed); route 512 s: round 1 18 nets (6 markers) round 2 6 nets (2) 2 line-end patches; 24 nets rerouted; probe signoff --only frozen goals slack equiv rtl routing lvs electrical: all pass but goals (bench figures not measured in a partial run); ECO goals moved 0 resized 0 removed 0 added 3 rerouted 24; shift mode worst hold +0.9 ps (llc_req_data[12]; FF); release 1.0's slack check with the new shift mode 54 of 54 (+3.5 ps; +0.3 ps; shift hold +1.1 ps)
margins_r03_release_1_1_2,c6bab37 + eco/rtl.patch + eco/acks/rtl.patch,timing margins (make acks_margins on acks_r01's database),,,,,,,,,,scan_en in shift mode: 8243 endpoints; setup at the pin 1723.3 ps SS 1073.8 ps FF; hold 239.8 ps SS 155.8 ps FF; slacks setup 3951.4 and 4731.3 ps hold 44.5 and 15.3 ps; every other figure as margins_r02 to 0.1 ps (AHB setup 243.7 ps SS; logic to macros 14.7 ps SS; BIST hold 0.6 ps FF)
signoff_r09_release_1_1_2,c6bab37 + eco/rtl.patch + eco/acks/rtl.patch,final (signoff run --record on acks_r01's database; release 1.1.2),0.3,0,0.6,0,0,43002,10388,80026,18.17,signoff run signoff/kilgore_rfo_acks.toml -j 8 --record at c2b8bf6 in 1931 s: SIGNOFF PASS 30 passed (frozen 4/4; goals 12/12: moved 0 resized 0 removed 0 added 3 rerouted 24; bench 15/15 with stray_acks; gatesim 24/24; mutants 26/30 and 19/20); shift mode: scan_en setup +3951 ps SS; worst shift hold +0.9 ps FF (llc_req_data[12]); 102.9 mW; IR 2.28% VSS 1.86% VDD; own checks pass (scan shift; four-state 4 runs; targets: utilisation 53.14% SLVT 18.17% port registers 25.6/19.2 ps macros 18.4/13.0 ps); the first full run before the bench fix failed bench (11 of 12 RTL runs: null handle at ops[-1] in hint_overdue from Verilator turning && into a bitwise AND) and goals and record (no --record)
slack_r01_new_shift_mode,c6bab37 and c6bab37 + eco/rtl.patch,slack of releases 1.0 and 1.1 with the shift mode timing scan_en,3.5 / 0.3,,0.3 / 0.6,,,,,,,signoff run signoff/kilgore_rfo.toml --only slack and signoff run signoff/kilgore_rfo_eco.toml --only slack on the databases rebuilt in acks_r01: 54 of 54 each; shift mode setup +3.95 ns at SS (scan_en to a collar flop SE); shift hold +1.1 ps (release 1.0) and +0.8 ps (release 1.1) at FF on llc_req_data[12] into the LLC request buffer
