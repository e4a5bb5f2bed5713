# kilgore_rfo global routing and repair

set ::clock_tree_built 1
set flow_input build/flow/cts/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/grt

# Route signals on M2 to M7 and the clock on M4 to M7, with a quarter of
# each layer's tracks held back for the detailed router
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and stop on any overflow
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair slew and capacitance on the routed estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Repair setup and hold on the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log

estimate_parasitics -global_routing
write_guides $reports/route.guide
write_db build/flow/grt/kilgore_rfo.odb

report_clock_skew -digits 1
source flow/report_timing.tcl
