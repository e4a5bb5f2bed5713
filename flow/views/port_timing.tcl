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
close $record
check_output $timing
