# kilgore_rfo constraints of one mode, resolved

set views_mode $::env(VIEWS_MODE)
set views_corner slow
source flow/views/load.tcl

# Read the mode's constraints against the built tree, with extracted wires
set spef $views_dir/kilgore_rfo_slow.spef
read_spef $spef
set ::clock_tree_built 1
set constraints $::env(CONSTRAINTS_DIR)/kilgore_rfo_$views_mode.sdc
read_sdc $constraints
read_spef $spef

# Find the register that the port delays count from
set reference_pin ""
foreach name [array names ::clock_arrival::chosen] {
  set reference_pin $::clock_arrival::chosen($name)
}
if {$reference_pin eq ""} {
  utl::error FLW 941 "the $views_mode constraints gave the port delays no reference pin"
}
set mean [mean_clock_arrival clk]
set reference [get_full_name $reference_pin]
set reference_arrival [expr {([get_property $reference_pin arrival_min_rise] + [get_property $reference_pin arrival_max_rise]) / 2}]
utl::info FLW 942 [format "port delays count from %s, %.1f ps after clk at the slow corner; mean arrival %.1f ps" \
  $reference $reference_arrival $mean]

# Write the constraints with a header that says where they came from
set body $views_dir/kilgore_rfo_$views_mode.body.sdc
write_sdc -no_timestamp $body
set sdc $views_dir/kilgore_rfo_$views_mode.sdc
set target [open $sdc w]
puts $target "# kilgore_rfo $views_mode mode, written by flow/views/sdc.tcl (make views) from"
puts $target "# constraints/kilgore_rfo_$views_mode.sdc on $views_odb."
puts $target "# Port delays count from the clock pin of $reference."
puts $target [format "# At the slow corner the clock reaches it %.1f ps after clk, and the mean of all registers is %.1f ps." \
  $reference_arrival $mean]
set source [open $body]
puts -nonewline $target [read $source]
close $source
close $target
file delete $body
check_output $sdc
