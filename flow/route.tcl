# kilgore_rfo detailed routing

set ::clock_tree_built 1
set flow_input build/flow/grt/kilgore_rfo.odb
source flow/load.tcl
set reports build/flow/route

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  utl::error FLW 801 "the database carries no global routes"
}

# Route in detail on M2 to M7, with M1 for pin access only, writing the
# markers left after every pass. Stop after the fifth pass (iterations 0 to
# 4): run route_r04 took 30 to 53 minutes a pass and still had 238
# violations after seven, so the sign-off's DRC lists what is left.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 4 -or_seed 1 -verbose 1

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log

if {![design_is_routed]} {
  utl::error FLW 802 "nets are left unrouted"
}
write_db build/flow/route/kilgore_rfo.odb
