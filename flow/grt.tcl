# kilgore_rfo global routing and repair on its parasitics

set ::clock_tree_built 1
set flow_input build/flow/cts/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/grt

proc report_state {id label} {
  utl::info FLW $id [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints; %d slew and capacitance violations" \
    $label [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Route signals on M2 to M7 and the clock on M4 to M7, with a quarter of
# each layer's tracks held back for the detailed router
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion_first.rpt -verbose

# Give every input the shift mode's minimum delay of 0 as well, so hold
# repair covers all three modes
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [all_inputs -no_clocks]
estimate_parasitics -global_routing
report_state 811 "global route"

# Repair on the global route's parasitics. The margins cover what the
# detailed route's extracted wires added in run signoff_r02.
global_route -start_incremental
repair_design -slew_margin 15 -verbose
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 814 "hold repair stopped at its buffer cap: $message"
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_incremental.rpt
report_state 812 "after the repair"

# Route the whole design again, so that the guides carry no overflow. The
# incremental route after repair ended with local overflow in run route_r01,
# and this route stops on any.
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log

estimate_parasitics -global_routing
report_state 813 "routed again"
write_guides $reports/route.guide
write_db build/flow/grt/kilgore_rfo.odb

report_clock_skew -digits 1
source flow/report_timing.tcl
