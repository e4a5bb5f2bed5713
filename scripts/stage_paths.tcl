# Five worst setup and hold paths of a stage database
set ::clock_tree_built 1
set flow_input $::env(DB)
source flow/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [all_inputs -no_clocks]
if {$::env(EST) eq "grt"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1] {
  puts [format "setup %.1f %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1] {
  puts [format "hold %.1f %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
