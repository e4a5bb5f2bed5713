# kilgore_rfo timing ECO on the routed database

set ::clock_tree_built 1
set flow_input build/flow/route/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/eco
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Give every input the shift mode's minimum delay of 0 as well, so hold
# repair covers all three modes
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

# What a net connects: each pin with its cell, master, place and orientation.
# A net whose signature changes must be routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

proc routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_signature $net]
  }
  return $nets
}

# Every signal net on the cells that abut a changed cell in its row, whose
# pin access the change may take away (DRT-1231 on untouched nets)
proc neighbour_nets {changed_insts} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  # Half a micron either side, a few placement sites
  set halo [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach inst $changed_insts {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    set lo [expr {[$box xMin] - $halo}]
    set hi [expr {[$box xMax] + $halo}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$x1 < $lo || $x0 > $hi} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

extract $reports/routed.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set electrical_before [electrical_count]
utl::info FLW 901 [format "routed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance violations" \
  $setup_before [total_negative_slack -max] $hold_before $electrical_before]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_routed.rpt

# Repair only what the routed timing misses, then route the touched nets
if {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0} {
  set before [routed_nets]
  set masters {}
  set status {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }

  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 10 -verbose

  # Legalise only new and resized cells: every other cell is locked
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"
        && [dict get $status $name] ne "LOCKED"} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  check_placement -verbose
  global_connect

  # Take the wires off every net whose pins changed (a new, resized,
  # moved or removed cell), and off the nets of the cells beside a new
  # or resized cell, so the detailed router routes them again
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed_insts $inst
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      dict set touched $name $net
    }
  }
  set beside [neighbour_nets $changed_insts]
  set rerouted [dict merge $beside $touched]
  set destroyed [destroy_wires [dict values $rerouted]]
  utl::info FLW 902 [format "%d new or resized cells; %d nets changed, %d more beside them; %d wires taken off" \
    [llength $changed_insts] [dict size $touched] [expr {[dict size $rerouted] - [dict size $touched]}] $destroyed]

  # A little local overflow after the repair is left to the detailed
  # router, which reports any short that remains
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

  # A pin that has lost its access stops the router (DRT-1231): take the
  # wires off that cell's nets as well and route again, three times at most.
  # Each call stops after three passes, as the routing stage does after four.
  set tries 0
  while {[catch {detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 3 -or_seed 1 -verbose 1} message]} {
    incr tries
    if {$tries > 3 || ![regexp {No access point for (\S+)/[^/\s]+ } $message -> inst_name]} {
      error "ECO detailed routing stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO detailed routing stopped at a cell not in the database: $message"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    utl::warn FLW 904 "no pin access at $inst_name: [destroy_wires $nets] wires taken off, routing again"
  }
  extract $reports/eco.spef
  utl::info FLW 903 [format "after the ECO: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance violations" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [electrical_count]]
}

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log
if {![design_is_routed]} {
  utl::error FLW 905 "nets are left unrouted after the ECO"
}
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
write_db build/flow/eco/kilgore_rfo.odb
source flow/report_timing.tcl
