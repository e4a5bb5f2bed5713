# kilgore_rfo placed timing by pipeline stage

if {![info exists reports]} {
  set reports build/flow/place
}
set block [ord::get_db_block]

# Endpoints and startpoints of each stage, found by query
set macros [get_cells -filter "ref_name =~ fake*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set west_inputs [get_ports -filter "direction == input" mesh_*]
set tracker_registers [get_cells -filter "ref_name =~ SDFH*" u_tracker/*]
set resolve_registers [get_cells -quiet -filter "ref_name =~ SDFH*" u_resolve/*]

set stages [list \
  "west input" [list -from $west_inputs] \
  "issue to macro" [list -from [all_registers] -to $macro_inputs] \
  "macro to RD" [list -through $macro_outputs] \
  "tracker match" [list -from [all_registers] -to $tracker_registers] \
  "DC" [list -from [all_registers] -to $resolve_registers] \
  "outputs" [list -to [all_outputs]] \
  "any" {}]

set summary [open $reports/timing_by_stage.txt w]
set details [open $reports/timing_paths.txt w]
puts $summary [format "%-16s %9s  %s" stage "slack_ps" "startpoint -> endpoint"]
foreach {stage selection} $stages {
  if {[llength $selection] && [llength [lindex $selection 1]] == 0} {
    puts $summary [format "%-16s %9s  %s" $stage "-" "no such cells in this netlist"]
    continue
  }
  set paths [find_timing_paths {*}$selection -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} {
    puts $summary [format "%-16s %9s  %s" $stage "-" "no path"]
    continue
  }
  set path [lindex $paths 0]
  set line [format "%-16s %9.1f  %s -> %s" $stage [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $summary $line
  puts $line
  puts $details "\n==== $stage"
  close $details
  report_checks {*}$selection -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    >> $reports/timing_paths.txt
  set details [open $reports/timing_paths.txt a]
}
close $details

# Totals, hold, and the Vt mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $summary ""
puts $summary [format "setup WNS at slow %.1f ps, TNS %.1f ps" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS at fast %.1f ps" [worst_slack -min -corner fast]]
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $reports/timing_by_stage.txt]

# Hold the Vt mix to the specification's SLVT share
if {$slvt > 0.25 * $cells} {
  utl::error FLW 601 [format "SLVT is %.1f%% of the cells, over 25%%" [expr {100.0 * $slvt / $cells}]]
}
