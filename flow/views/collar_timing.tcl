# kilgore_rfo collar paths at the slow corner

set views_mode $::env(VIEWS_MODE)
set views_corner slow
source flow/views/load.tcl

# Read the mode's constraints against the built tree, with extracted wires
set spef $views_dir/kilgore_rfo_slow.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/kilgore_rfo_$views_mode.sdc
read_spef $spef

# Find the controller, the collars and the macros
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc registers_in {pattern} {
  global registers
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $registers [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}
set controller [registers_in u_mbist/*]
set collars [registers_in */u_collar/*]
set fail_bits [registers_in */u_collar/fail*]
set macros [get_cells -filter "ref_name =~ fake*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
utl::info FLW 951 "[llength $controller] controller flops, [llength $collars] collar flops, [llength $macros] macros"
if {![llength $controller] || [llength $fail_bits] != 20 || [llength $macros] != 20} {
  utl::error FLW 952 "expected the controller, 20 collar fail flops and 20 macros"
}

if {$views_mode eq "bist"} {
  set groups [list \
    "controller to collars" [list -from $controller -to $collars] \
    "collars to macros" [list -from $collars -to $macro_inputs] \
    "macros to compare" [list -through $macro_outputs -to $fail_bits] \
    "fail bits to controller" [list -from $fail_bits -to $controller]]
} else {
  set groups [list \
    "logic to macros" [list -from [all_registers] -to $macro_inputs] \
    "macros to logic" [list -through $macro_outputs]]
}

# Worst setup and hold of each group
set report $views_dir/collar_timing_$views_mode.txt
set file [open $report w]
puts $file "# $views_odb, $views_mode mode, slow corner; the macros are timed by their abstract models, so these are estimates"
puts $file [format "%-24s %9s %9s  %s" group setup_ps hold_ps "worst setup endpoint"]
foreach {group selection} $groups {
  set slacks {}
  set endpoint "-"
  foreach side {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $side]
    if {![llength $ends]} {
      utl::error FLW 953 "no $side path in the group $group"
    }
    lappend slacks [get_property [lindex $ends 0] slack]
    if {$side eq "max"} {
      set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    }
  }
  set line [format "%-24s %9.1f %9.1f  %s" $group {*}$slacks $endpoint]
  puts $line
  puts $file $line
}
close $file
check_output $report
