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
# markers left after every pass. The router runs until no marker is left.
# A watcher stops it, and so fails the stage, when the markers have not
# fallen over two passes.
exec python3 flow/route_watch.py [pid] $reports/route_drc.rpt 2 > $reports/route_watch.log 2>@1 &
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -or_seed 1 -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/route_drc.rpt]]]]
if {$markers} {
  utl::error FLW 803 "$markers routing markers are left"
}

# ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antennas.log

if {![design_is_routed]} {
  utl::error FLW 802 "nets are left unrouted"
}
write_db build/flow/route/kilgore_rfo.odb
