# Quick global route on a global placement
#
# Run from the repository root with QUICK_INPUT naming a global placement
# database and QUICK_OUTPUT a folder for the routed databases.

set ::clock_tree_built 0
set flow_input $::env(QUICK_INPUT)
source flow/load.tcl
set output $::env(QUICK_OUTPUT)
file mkdir $output

proc report_quick {id label} {
  utl::info FLW $id [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; %d slew and capacitance violations" \
    $label [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Legalise
detailed_placement
check_placement

# Route as the global-route stage does
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $output/congestion_placed.rpt -verbose
estimate_parasitics -global_routing
report_quick 901 "global placement, legalised"
write_db $output/placed.odb

# Repair slew and capacitance as the placement stage does, then route again,
# so that the timing is read without unbuffered high-fanout nets
estimate_parasitics -placement
repair_design
detailed_placement
global_route -allow_congestion -congestion_report_file $output/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_quick 902 "after repair_design"
report_checks -path_delay max -group_path_count 5 -format end
write_db $output/repaired.odb
