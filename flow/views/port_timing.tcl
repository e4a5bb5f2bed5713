# kilgore_rfo clock-to-output in the database at one corner

set views_corner $::env(VIEWS_CORNER)
source flow/views/load.tcl
source flow/views/timing.tcl

# Read the same parasitics and constraints as the model
set spef $views_dir/kilgore_rfo_$views_corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_dir/model_sdc/kilgore_rfo_func.sdc
read_spef $spef

# Record the timing with the derates, then without them, as the model has it
set timing $views_dir/kilgore_rfo_$views_corner.timing.txt
set record [open $timing w]
puts $record "# $views_odb, $views_corner corner, functional constraints without the driving cell"
puts $record [format "mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]
puts $record [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $record [format "hold_wns_ps %.1f" [worst_slack -min]]
foreach {port late early} [output_arrivals] {
  puts $record [format "derated %s %.1f %.1f" $port $late $early]
}
unset_timing_derate
puts $record [format "nominal_mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]
foreach {port late early} [output_arrivals] {
  puts $record [format "nominal %s %.1f %.1f" $port $late $early]
}

# Record each input's setup and hold requirement as the model's constraint
# arcs define it: nominal, from an input delay of zero at the clock's edge,
# and without clock uncertainty
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set inputs 0
foreach {port setup_rise setup_fall hold_rise hold_fall} [input_requirements] {
  puts $record "input $port $setup_rise $setup_fall $hold_rise $hold_fall"
  incr inputs
}
utl::info FLW 946 "recorded the setup and hold requirements of $inputs inputs"
close $record
check_output $timing
