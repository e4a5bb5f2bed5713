# kilgore_rfo detailed routing

set ::clock_tree_built 1
set flow_input build/flow/grt/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/route

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  utl::error FLW 801 "the database carries no global routes"
}

# Route in detail on M2 to M7, with M1 for pin access only
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log

if {![design_is_routed]} {
  utl::error FLW 802 "nets are left unrouted"
}
write_db build/flow/route/kilgore_rfo.odb
