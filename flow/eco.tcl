# kilgore_rfo timing ECO on the routed database

set ::clock_tree_built 1
set flow_input build/flow/route/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/eco
set block [ord::get_db_block]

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

extract $reports/routed.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set electrical_before [electrical_count]
utl::info FLW 901 [format "routed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance violations" \
  $setup_before [total_negative_slack -max] $hold_before $electrical_before]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_routed.rpt

# Repair setup by threshold-voltage swaps alone. An L cell and its SL twin
# share one layout, so every wire can stay as routed. Sizing, buffering and
# hold buffers need their nets routed again, and the detailed router,
# called again on the routed database of run route_r06, began the whole
# design anew and passed a million markers, so they are left out.
set swaps {}
if {$setup_before < 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # A swap stops in the global router's callback unless its incremental
  # mode is open, and that mode takes the wires off every net of a swapped
  # cell, so the swaps are applied below to a fresh copy of the database
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
  utl::info FLW 903 [format "after the repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance violations" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [electrical_count]]
  report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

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
    utl::warn FLW 904 "$skipped changes of the repair other than swaps are left out"
  }
}

# Apply the swaps to a copy of the routed database read afresh
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $flow_input
set eco_block [[$eco_db getChip] getBlock]
set swapped 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $swaps $name]} continue
  set master [$eco_db findMaster [dict get $swaps $name]]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] || ![$inst swapMaster $master]} {
    utl::error FLW 907 "the swap of $name to [dict get $swaps $name] failed"
  }
  incr swapped
}
if {$swapped != [dict size $swaps]} {
  utl::error FLW 908 "[expr {[dict size $swaps] - $swapped}] swapped cells are missing from the routed database"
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
  utl::error FLW 905 "$open nets are left unrouted after the ECO"
}
utl::info FLW 902 "$swapped cells swapped to their twin of the other threshold voltage; no wire changed"
odb::write_db $eco_db build/flow/eco/kilgore_rfo.odb

# Report by stage as the repair saw it. The sign-off extracts the ECO
# database again.
source flow/report_timing.tcl
