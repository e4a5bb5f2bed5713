# Stage delays of one setup path

source [file join [file dirname [info script]] session.tcl]

set path_from $::env(PATH_FROM)
set path_to $::env(PATH_TO)
set eco_cell_list $::env(ECO_CELLS)

# Read the ECO's new cells, if the database has them
set eco_cells {}
if {[file readable $eco_cell_list]} {
  set file [open $eco_cell_list]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend eco_cells [string map {\\ ""} [string trim $line]]
    }
  }
  close $file
}
utl::info FLW 971 "[llength $eco_cells] ECO cells listed in $eco_cell_list"

# Read back what a report command wrote to a file
proc report_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Report the overall worst path and the chosen one
set report [open_report path_full.txt]
close $report
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
utl::info FLW 972 "worst setup path [get_full_name [get_property $worst startpoint]] to\
  [get_full_name [get_property $worst endpoint]], [ps [get_property $worst slack]] ps"
set end_pin [get_pins $path_to]
set paths [find_timing_paths -path_delay max -from [get_cells $path_from] -to $end_pin]
if {![llength $paths]} {
  utl::error FLW 973 "no path from $path_from to $path_to"
}
utl::info FLW 974 "chosen path slack [ps [get_property [lindex $paths 0] slack]] ps"
report_checks -path_delay max -from [get_cells $path_from] -to $end_pin -format full_clock_expanded \
  -fields {input_pins slew cap fanout} -digits 5 >> $analysis_out/path_full.txt
set text [report_text $analysis_out/path_full.txt]

# List the net of every driver on the path, launch and capture clock included
set net_names {}
foreach line [split $text "\n"] {
  if {![regexp {[\^v] (\S+) \(\S+\)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set name [get_full_name [get_nets -of_objects $pin]]
  if {$name ni $net_names} {
    lappend net_names $name
  }
}
utl::info FLW 975 "[llength $net_names] nets on the path"

# Record each net's load and whether an ECO cell sits on it
set report [open_report path_nets.tsv]
puts $report [join {net pins total_cap_ff wire_cap_ff pin_cap_ff eco_pins loads} \t]
foreach name $net_names {
  set net [get_nets $name]
  report_net -digits 5 [get_full_name $net] > $analysis_out/net.txt
  set summary [report_text $analysis_out/net.txt]
  set wire_cap ""
  set pin_cap ""
  set total_cap ""
  regexp {Pin capacitance:\s+([\d.]+)} $summary -> pin_cap
  regexp {Wire capacitance:\s+([\d.]+)} $summary -> wire_cap
  regexp {Total capacitance:\s+([\d.]+)} $summary -> total_cap
  set loads {}
  set eco_pins 0
  foreach pin [get_pins -of_objects $net] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $eco_cells} {
      incr eco_pins
    }
    if {[get_property $pin direction] eq "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  puts $report [join [list $name [llength [get_pins -of_objects $net]] $total_cap $wire_cap $pin_cap \
    $eco_pins [join $loads ,]] \t]
}
close $report

# Count the ECO cells on every clock leaf net
set report [open_report leaf_loads.tsv]
puts $report [join {net sinks eco_sinks total_cap_ff} \t]
foreach net [get_nets clknet_leaf_*] {
  set sinks 0
  set eco_sinks 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    incr sinks
    if {[get_full_name [get_cells -of_objects $pin]] in $eco_cells} {
      incr eco_sinks
    }
  }
  report_net -digits 5 [get_full_name $net] > $analysis_out/net.txt
  set summary [report_text $analysis_out/net.txt]
  set total_cap ""
  regexp {Total capacitance:\s+([\d.]+)} $summary -> total_cap
  puts $report [join [list [get_full_name $net] $sinks $eco_sinks $total_cap] \t]
}
close $report
file delete $analysis_out/net.txt
utl::info FLW 976 "wrote $analysis_out/path_full.txt, path_nets.tsv and leaf_loads.tsv"
