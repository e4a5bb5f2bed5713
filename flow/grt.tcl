# kilgore_rfo global routing

set ::clock_tree_built 1
set flow_input build/flow/cts/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/grt

# Route signals on M2 to M7 and the clock on M4 to M7, with a quarter of
# each layer's tracks held back for the detailed router
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally, which stops on any overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log

# Time the routed estimate. Repair waits for the extracted wires of the
# detailed route, since repair here needs incremental routes that ended
# with local overflow in run route_r01.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $reports/route.guide
write_db build/flow/grt/kilgore_rfo.odb

report_clock_skew -digits 1
source flow/report_timing.tcl
