# kilgore_rfo clock-to-output times

# Latest and earliest arrival at each output from the clock, in ps; outputs
# that no clocked path reaches are left out
proc output_arrivals {} {
  set result {}
  foreach port [lsort -dictionary [lmap output [all_outputs] {get_full_name $output}]] {
    set times {}
    foreach side {max min} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
      if {![llength $ends]} break
      set points [get_property [lindex $ends 0] points]
      lappend times [get_property [lindex $points end] arrival]
    }
    if {[llength $times] == 2} {
      lappend result $port {*}$times
    }
  }
  return $result
}
