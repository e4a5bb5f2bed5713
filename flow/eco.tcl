# kilgore_rfo timing ECO on the routed database

set ::clock_tree_built 1
set flow_input build/flow/route/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/eco
set_routing_layers -signal M2-M7 -clock M4-M7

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
extract $reports/routed.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 901 [format "routed: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance violations" \
  $setup_before $hold_before $electrical]

# Repair only what the routed timing misses, then route the touched nets
if {$setup_before < 0 || $hold_before < 0 || $electrical > 0} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  check_placement -verbose
  global_connect

  # Take the wires off every net whose driver or loads changed, so the
  # detailed router routes them again
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 902 "[dict size $touched] nets rerouted"
  # A little local overflow after the repair is left to the detailed
  # router, which reports any short that remains
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -or_seed 1 -verbose 1
  extract $reports/eco.spef
  utl::info FLW 903 [format "after the ECO: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}

write_db build/flow/eco/kilgore_rfo.odb
source flow/report_timing.tcl
