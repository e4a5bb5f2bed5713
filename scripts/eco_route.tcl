# kilgore_rfo ECO route trial on the routed database

set ::clock_tree_built 1
set flow_input build/flow/route/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/eco
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc report_state {id label} {
  utl::info FLW $id [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints; %d slew and capacitance violations" \
    $label [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min] [electrical_count]]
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

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return "[$wire length] [$wire count]"
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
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
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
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
report_state 901 routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_routed.rpt

# Snapshot of the routed database
set nets_before {}
set wires_before {}
foreach net [signal_nets] {
  dict set nets_before [$net getName] [net_signature $net]
  dict set wires_before [$net getName] [wire_signature $net]
}
set masters {}
set status {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Take the guides off every net. The ones that the detailed router left
# reach only some pins of a net, and the global router, reading them back,
# stopped the repair (RSZ-0074, GRT-0703). The design is routed globally
# again after the repair.
foreach net [$block getNets] {
  $net clearGuides
}

# Repair slew, setup and hold on the extracted wires. Nets that the repair
# changes are estimated from placement, so that estimate is made first and
# the extraction read over it.
estimate_parasitics -placement
read_spef -corner slow $reports/routed.spef
read_spef -corner fast $reports/routed.spef
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
report_state 902 "after the repair"
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

# Legalise only new and resized cells: every other cell is locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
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

# Take the wires off every net whose pins changed (a new, resized, moved or
# removed cell), and off the nets of the cells beside a new or resized cell
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
}
set touched {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
set rerouted [dict merge [neighbour_nets $changed_insts] $touched]
set destroyed [destroy_wires [dict values $rerouted]]
utl::info FLW 903 [format "%d new or resized cells; %d nets changed, %d more beside them; %d wires taken off" \
  [llength $changed_insts] [dict size $touched] [expr {[dict size $rerouted] - [dict size $touched]}] $destroyed]

# Route the whole design globally, for the guides of the changed nets. A
# little local overflow is left to the detailed router, which reports any
# short that remains.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# Keep the guides of the nets to be routed, and take them off every net that
# keeps its wire. The detailed router routes each net that has a guide, and
# with the guides of the whole design it routed everything anew (run
# signoff_r01). The guides are kept aside in case a net has to be routed after
# all.
set guides {}
set kept 0
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL"} continue
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend boxes [list [$guide getLayer] [expr {$via_layer eq "NULL" ? "NULL" : $via_layer}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set guides [$net getName] $boxes
  $net clearGuides
  incr kept
}
set unrouted 0
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    if {![llength [$net getGuides]]} {
      utl::error FLW 904 "[$net getName] has neither a wire nor a guide"
    }
  }
}
utl::info FLW 905 "$unrouted nets to route; $kept nets keep their wires"

# A pin that has lost its access stops the router (DRT-1231): take the wires
# off that cell's nets as well, give them back their guides and route again,
# three times at most. The router stops when no marker is left, or after
# eight passes.
set tries 0
while {[catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 7 -or_seed 1 -verbose 1} message]} {
  incr tries
  if {$tries > 3 || ![regexp {No access point for (\S+)/[^/\s]+ } $message -> inst_name]} {
    utl::error FLW 906 "ECO detailed routing stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 907 "ECO detailed routing stopped at a cell not in the database: $message"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    foreach box [dict get $guides [$net getName]] {
      lassign $box layer via_layer x0 y0 x1 y1
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    dict set rerouted [$net getName] $net
  }
  utl::warn FLW 908 "no pin access at $inst_name: its nets are routed again"
}

# Every other net keeps its wire exactly
set moved 0
dict for {name signature} $wires_before {
  if {[dict exists $rerouted $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[wire_signature $net] ne $signature} {
    incr moved
    if {$moved <= 20} {
      utl::warn FLW 909 "the wire of $name changed"
    }
  }
}
if {$moved} {
  utl::error FLW 910 "$moved nets outside the ECO changed their wires"
}
utl::info FLW 911 "[expr {[dict size $wires_before] - [dict size $rerouted]}] nets outside the ECO keep their wires exactly"

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log
if {![design_is_routed]} {
  utl::error FLW 912 "nets are left unrouted after the ECO"
}

extract $reports/eco.spef
report_state 913 "after the ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_eco.rpt
write_db build/flow/eco/kilgore_rfo.odb

# Report by stage on the extracted wires
source flow/report_timing.tcl
