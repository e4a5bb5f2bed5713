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

# Setup and hold requirement of each input at the clock pin, in ps, over
# every register that it reaches: the port, then setup rise and fall and hold
# rise and fall, "-" where an edge reaches none. The caller sets the input
# delay to zero and the clock uncertainty to none, so setup is the period
# less the slack and hold is the negated slack.
proc input_requirements {} {
  set period [get_property [get_clocks clk] period]
  set result {}
  foreach port [lsort -dictionary [lmap input [all_inputs] {get_full_name $input}]] {
    if {$port eq "clk"} continue
    set figures {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          lappend figures -
          continue
        }
        set start [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
        if {abs($start) > 0.01} {
          utl::error FLW 945 "$port starts at $start ps, not at an input delay of zero"
        }
        set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        lappend figures [format %.1f [expr {$side eq "max" ? $period - $slack : -$slack}]]
      }
    }
    if {$figures ne {- - - -}} {
      lappend result $port {*}$figures
    }
  }
  return $result
}
