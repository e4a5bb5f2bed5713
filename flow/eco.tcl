# kilgore_rfo ECO: repair on the extracted wires and a second route

set ::clock_tree_built 1
set flow_input build/flow/route/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/eco
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Give every input the shift mode's minimum delay of 0 as well, so hold
# repair covers all three modes
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [all_inputs -no_clocks]

# Time the routed wires, one extraction read at both corners
proc extract {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc report_state {id label} {
  utl::info FLW $id [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints; %d slew and capacitance violations" \
    $label [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min] [electrical_count]]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

extract $reports/routed.spef
report_state 901 routed
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_routed.rpt

# Repair slew, setup and hold on the extracted wires. Nets that the repair
# changes fall back to the placement estimate, so that estimate is made
# first and the extraction read over it. The guides that the detailed
# router leaves reach only some pins of a net and stop the repair
# (RSZ-0074, GRT-0703), so they go first.
foreach net [$block getNets] {
  $net clearGuides
}
set masters {}
set status {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
estimate_parasitics -placement
read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef
repair_design -slew_margin 15 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 904 "hold repair stopped at its buffer cap: $message"
}
report_state 902 "after the repair"
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_repaired.rpt

# Legalise only new and resized cells, with every other cell locked
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose
global_connect
utl::info FLW 905 "$changed new or resized cells placed"

# Route the design again from its placement. Routing only the changed nets
# among the kept wires did not converge on this design (runs eco_r01 and
# eco_r02), so every signal and clock wire is taken off and the design is
# routed globally and in detail as in the routing stages.
set destroyed 0
foreach net [signal_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 906 "$destroyed wires taken off"
global_route -congestion_report_file $reports/congestion.rpt -verbose
check_antennas -report_file $reports/antennas_global.log

exec python3 flow/route_watch.py [pid] $reports/route_drc.rpt 2 > $reports/route_watch.log 2>@1 &
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -or_seed 1 -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/route_drc.rpt]]]]
if {$markers} {
  utl::error FLW 907 "$markers routing markers are left"
}
check_antennas -report_file $reports/antennas.log
if {![design_is_routed]} {
  utl::error FLW 908 "nets are left unrouted"
}

# Write the routes before the extraction, which rewrites every wire and
# drops the router's patches (142,864 on run route_r09's database), so a
# database written after it breaks minimum area and spacing
write_db $reports/rerouted.odb

# Time the new wires
extract $reports/rerouted.spef
report_state 909 rerouted
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_rerouted.rpt

# Take up what the new wires lost by threshold-voltage swaps alone. An L
# cell and its SL twin share one layout, so every wire stays as routed.
set swaps {}
if {[worst_slack -max] < 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # A swap stops in the global router's callback unless its incremental
  # mode is open, and that mode takes the wires off every net of a swapped
  # cell, so the swaps are applied below to a fresh copy of the database
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
  report_state 910 "after the swaps"

  # Keep the swaps between twins of one size, and leave out any other change
  set skipped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      incr skipped
      continue
    }
    set old [dict get $masters $name]
    if {$old eq $new} continue
    regsub {_ASAP7_75t_S?L$} $old {} old_base
    regsub {_ASAP7_75t_S?L$} $new {} new_base
    if {$old_base ne $new_base} {
      incr skipped
      continue
    }
    dict set swaps $name $new
  }
  if {$skipped} {
    utl::warn FLW 911 "$skipped changes of the repair other than swaps are left out"
  }
}

# Apply the swaps to a copy of the rerouted database read afresh
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $reports/rerouted.odb
set eco_block [[$eco_db getChip] getBlock]
set swapped 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $swaps $name]} continue
  set master [$eco_db findMaster [dict get $swaps $name]]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] || ![$inst swapMaster $master]} {
    utl::error FLW 912 "the swap of $name to [dict get $swaps $name] failed"
  }
  incr swapped
}
if {$swapped != [dict size $swaps]} {
  utl::error FLW 913 "[expr {[dict size $swaps] - $swapped}] swapped cells are missing from the rerouted database"
}

# Fail on any signal net with pins on two cells and no wire
set open 0
foreach net [$eco_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 914 "$open nets are left unrouted after the ECO"
}
utl::info FLW 915 "$swapped cells swapped to their twin of the other threshold voltage; no wire changed"
odb::write_db $eco_db build/flow/eco/kilgore_rfo.odb
file delete $reports/rerouted.odb

# Report by stage as the swaps saw it. The sign-off extracts the ECO
# database again.
source flow/report_timing.tcl
