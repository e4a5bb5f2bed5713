# kilgore_rfo last slew and hold fixes by threshold-voltage swaps

set ::clock_tree_built 1
set flow_input build/flow/eco/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/eco_patch
set block [ord::get_db_block]
set db [ord::get_db]

# Give every input the shift mode's minimum delay of 0 as well, so hold
# covers all three modes
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [all_inputs -no_clocks]

# Time the routed wires, one extraction read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/routed.spef
read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef

proc report_state {id label} {
  utl::info FLW $id [format "%s: setup WNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints; %d slew and %d capacitance violations" \
    $label [worst_slack -max] [sta::endpoint_violation_count max] [worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The twin of a cell at the other threshold voltage. Both share one
# layout, so a swap moves no pin and no wire.
proc twin {inst to} {
  set name [[$inst getMaster] getName]
  if {$to eq "SL"} {
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other]} { return "" }
  } else {
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other]} { return "" }
  }
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $master
}

# Keep a swap only if it leaves setup and hold no worse and takes the
# measure given up
proc try_swap {inst to measure} {
  set master [twin $inst $to]
  if {$master eq ""} { return 0 }
  set old [$inst getMaster]
  set before [list [worst_slack -max] [worst_slack -min] [uplevel 1 $measure]]
  $inst swapMaster $master
  set after [list [worst_slack -max] [worst_slack -min] [uplevel 1 $measure]]
  lassign $before setup_before hold_before measure_before
  lassign $after setup_after hold_after measure_after
  if {$measure_after > $measure_before && $setup_after >= min($setup_before, 0.0) - 1e-3
      && $hold_after >= min($hold_before, 0.0) - 1e-3} {
    utl::info FLW 922 [format "%s: %s to %s" [$inst getName] [$old getName] [$master getName]]
    dict set ::kept [$inst getName] [$master getName]
    return 1
  }
  $inst swapMaster $old
  return 0
}

proc endpoint_setup {pin} {
  get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack
}

proc endpoint_hold {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack
}

report_state 921 "routed"
set kept {}
set wires_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wires_before }
}
set swaps 0

# Speed up the driver of every net over the slew limit
set report $reports/slew_before.rpt
report_check_types -max_slew -violators > $report
set drivers {}
foreach line [split [read [open $report]] "\n"] {
  if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} continue
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
    utl::error FLW 923 "unparsed line in the slew report: $line"
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach name [dict keys $drivers] {
  # Skip hierarchical pins, whose cell is a module
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr swaps [try_swap $inst SL {expr {-[sta::max_slew_violation_count]}}]
}

# Speed up the cells of each setup miss, from its endpoint back
for {set round 0} {$round < 20 && [worst_slack -max] < 0} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set endpoint [get_property $path endpoint]
  set measure [list endpoint_setup $endpoint]
  set mended 0
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[try_swap $inst SL $measure]} {
      incr swaps
      set mended 1
      if {[endpoint_setup $endpoint] >= 0} break
    }
  }
  if {!$mended} {
    utl::warn FLW 927 [format "no swap mends the setup miss of %.1f ps at %s" [get_property $path slack] [get_full_name $endpoint]]
    break
  }
}

# Mend each hold miss by slowing its data path (an SL cell to L) or by
# speeding up the buffer that drives its capture clock pin (L to SL)
for {set round 0} {$round < 20 && [worst_slack -min] < 0} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  set clock_pin [get_property $path endpoint_clock_pin]
  set measure [list endpoint_hold $endpoint]
  set mended 0
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[try_swap $inst L $measure]} { set mended 1; break }
  }
  if {!$mended} {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [try_swap $inst SL $measure]} { set mended 1 }
    }
  }
  if {!$mended} {
    utl::warn FLW 924 [format "no swap mends the hold miss of %.1f ps at %s" [get_property $path slack] $endpoint_name]
    break
  }
  incr swaps
}

report_state 925 "after $swaps swaps"
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

set wires_after 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wires_after }
}
if {$wires_after != $wires_before} {
  utl::error FLW 926 "the swaps changed the wires: $wires_before routed nets before, $wires_after after"
}
# Apply the swaps to a copy of the database read afresh. The extraction
# above rewrote the wires of this session's copy and dropped the router's
# patches.
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $flow_input
set eco_block [[$eco_db getChip] getBlock]
dict for {name master_name} $kept {
  set inst [$eco_block findInst $name]
  set master [$eco_db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 928 "the swap of $name to $master_name failed on the copy"
  }
}
odb::write_db $eco_db build/flow/eco_patch/kilgore_rfo.odb

# Report by stage on the extracted wires
source flow/report_timing.tcl
puts "eco_patch: end of script"
