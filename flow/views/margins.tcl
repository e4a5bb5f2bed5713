# kilgore_rfo timing margins at one corner

set views_corner $::env(VIEWS_CORNER)
set views_mode $::env(VIEWS_MODE)
if {$views_mode ni {bist func shift}} {
  utl::error FLW 961 "VIEWS_MODE is $views_mode, not bist, func or shift"
}
source flow/views/load.tcl
source flow/views/timing.tcl

# Read the constraints between two reads of the wires, because a port load
# that is set after the SPEF is timed wrongly until it is read again
set spef $views_dir/kilgore_rfo_$views_corner.spef
if {![file exists $spef]} {
  utl::error FLW 962 "$spef does not exist"
}
read_spef $spef
set ::clock_tree_built 1
set committed $::env(CONSTRAINTS_DIR)
if {$views_mode in {bist shift}} {
  set constraints $committed/kilgore_rfo_$views_mode.sdc
} else {
  # Start from the model's constraints, without the driving cell. The driver
  # is added once the ports and the clock have been timed as the model has them.
  set constraints $views_dir/model_sdc/kilgore_rfo_func.sdc
}
read_sdc $constraints
read_spef $spef
set parasitics [dict get {extract extracted estimate "estimated from placement"} $::env(VIEWS_PARASITICS)]

# Collect the report, and count the rows of each section
set lines {}
set sections {}
proc say {line} {
  global lines
  puts $line
  lappend lines $line
}
proc section {name} {
  global sections current
  set current $name
  dict set sections $name 0
  say ""
  say "\[$name\]"
}
proc row {line} {
  global sections current
  dict incr sections $current
  say $line
}

say "# kilgore_rfo timing margins, $views_mode mode, $views_corner corner, written by flow/views/margins.tcl (make margins)"
say "# database $views_odb"
say "# parasitics $parasitics, $spef"
say "# constraints $constraints"
say "# Paths through the macros are timed by their abstract, typical-only models, so their figures are estimates."

# Apply the lines of a committed constraint file that start with one command
proc apply_constraints {file command} {
  set count 0
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[regexp "^\\s*$command\\s" $line]} {
      uplevel #0 $line
      incr count
    }
  }
  close $source
  if {!$count} {
    utl::error FLW 963 "no $command in $file"
  }
  utl::info FLW 964 "applied $count $command line(s) of $file"
}

# Nominal rising arrival at the clock pin of every flop, macros left out
proc register_arrivals {label} {
  set count 0
  set sum 0.0
  set earliest ""
  set latest ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      utl::error FLW 965 "[get_full_name $pin] has no clock arrival"
    }
    incr count
    set sum [expr {$sum + ($early + $late) / 2}]
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  if {!$count} {
    utl::error FLW 966 "no flop clock pin found"
  }
  row [format "%-26s %9d %9.1f %9.1f %9.1f" $label $count [expr {$sum / $count}] $earliest $latest]
}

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
utl::info FLW 967 "[llength $controller] controller flops, [llength $collars] collar flops, [llength $macros] macros"
if {![llength $controller] || [llength $fail_bits] != 20 || [llength $macros] != 20} {
  utl::error FLW 968 "expected the controller, 20 collar fail flops and 20 macros"
}

if {$views_mode eq "func"} {
  set period [get_property [get_clocks clk] period]

  # Record the mean that the port delays count from, with the derates
  section "clock reference"
  row [format "port delays count from the mean register arrival, %.1f ps with derates" [mean_clock_arrival clk]]

  # Time the ports and the clock as the model does, without derates or uncertainty
  unset_timing_derate
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]

  section "clock arrival from clk, nominal, rising edge"
  say [format "%-26s %9s %9s %9s %9s" driver_on_clk flops mean_ps min_ps max_ps]
  register_arrivals "none (model constraints)"

  # Sort the ports into interfaces
  set interfaces {
    mesh_west {mesh_*}
    llc_east {llc_*}
    ahb_rst_south {ahb_* rst_n}
    scan_bist_south {scan_* test_mode bist_*}
  }
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
  }
  set members {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || $name in $supplies} continue
    set found {}
    foreach {interface patterns} $interfaces {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend found $interface; break }
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 969 "$name belongs to [llength $found] interfaces"
    }
    dict lappend members [lindex $found 0] $port
  }

  # Requirements at the input pins, from the clock edge at clk. Setup is how
  # long before the edge a change must reach the pin, hold how long after it
  # the pin must stay.
  set output_times {}
  foreach {port late early} [output_arrivals] {
    dict set output_times $port [list $late $early]
  }
  section "ports, nominal, model constraints"
  say [format "%-26s %9s %9s %9s %9s %9s %9s" interface inputs setup_ps hold_ps outputs late_ps early_ps]
  foreach {interface patterns} $interfaces {
    set inputs 0
    set timed 0
    set setup ""
    set hold ""
    set outputs 0
    set clocked 0
    set latest ""
    set earliest ""
    foreach port [dict get $members $interface] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        incr inputs
        # Read each path before the next search, which frees it
        set requirements {}
        foreach side {max min} {
          set path [find_timing_paths -from $port -path_delay $side]
          if {![llength $path]} break
          set pin_arrival [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          lappend requirements [expr {$side eq "max" ? $period - $pin_arrival - $slack : $pin_arrival - $slack}]
        }
        if {[llength $requirements] != 2} continue
        incr timed
        lassign $requirements setup_required hold_required
        if {$setup eq "" || $setup_required > [lindex $setup 0]} { set setup [list $setup_required $name] }
        if {$hold eq "" || $hold_required > [lindex $hold 0]} { set hold [list $hold_required $name] }
      } else {
        incr outputs
        if {![dict exists $output_times $name]} continue
        incr clocked
        lassign [dict get $output_times $name] late early
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
      }
    }
    if {$setup eq "" || $latest eq ""} {
      utl::error FLW 970 "$interface has no timed input or no clocked output"
    }
    row [format "%-26s %9s %9.1f %9.1f %9s %9.1f %9.1f" $interface $timed/$inputs \
      [lindex $setup 0] [lindex $hold 0] $clocked/$outputs [lindex $latest 0] [lindex $earliest 0]]
    utl::info FLW 971 "$interface: setup at [lindex $setup 1], hold at [lindex $hold 1], latest at [lindex $latest 1], earliest at [lindex $earliest 1]"
  }

  # Add the driver of the functional constraints, and time the clock again
  apply_constraints $committed/kilgore_rfo_common.sdc set_driving_cell
  set current "clock arrival from clk, nominal, rising edge"
  register_arrivals "BUFx4 (func constraints)"

  # Restore the derates and uncertainty for the collar paths
  apply_constraints $committed/kilgore_rfo_common.sdc set_timing_derate
  apply_constraints $committed/kilgore_rfo_func.sdc set_clock_uncertainty

  set groups [list \
    "logic to macros" [list -from [all_registers] -to $macro_inputs] \
    "macros to logic" [list -through $macro_outputs]]
} elseif {$views_mode eq "shift"} {
  set period [get_property [get_clocks clk] period]

  # Setup and hold of scan_en at its pin, as the ports' figures are taken,
  # and its slacks, with the shift mode's derates, uncertainty and budget
  section "scan_en, shift constraints"
  say [format "%-10s %9s %9s %9s %9s %9s" port endpoints setup_ps hold_ps setup_slack_ps hold_slack_ps]
  set port [get_ports scan_en]
  set requirements {}
  set slacks {}
  foreach side {max min} {
    set path [find_timing_paths -from $port -path_delay $side]
    if {![llength $path]} {
      utl::error FLW 974 "scan_en has no $side path in shift mode"
    }
    set pin_arrival [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    lappend slacks $slack
    lappend requirements [expr {$side eq "max" ? $period - $pin_arrival - $slack : $pin_arrival - $slack}]
    utl::info FLW 975 [format "scan_en %s: %.1f ps to %s" $side $slack [get_full_name [get_property $path endpoint]]]
  }
  set endpoints [llength [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
  row [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" scan_en $endpoints {*}$requirements {*}$slacks]
  set groups {}
} else {
  set groups [list \
    "controller to collars" [list -from $controller -to $collars] \
    "collars to macros" [list -from $collars -to $macro_inputs] \
    "macros to compare" [list -through $macro_outputs -to $fail_bits] \
    "fail bits to controller" [list -from $fail_bits -to $controller]]
}

# Worst setup and hold of each collar group, with derates and uncertainty
if {[llength $groups]} {
  section "collar paths, $views_mode constraints"
  say [format "%-24s %9s %9s  %s" group setup_ps hold_ps "worst setup endpoint, worst hold endpoint"]
}
foreach {group selection} $groups {
  set slacks {}
  set endpoints {}
  foreach side {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $side]
    if {![llength $ends]} {
      utl::error FLW 972 "no $side path in the group $group"
    }
    lappend slacks [get_property [lindex $ends 0] slack]
    lappend endpoints [get_full_name [get_property [lindex $ends 0] endpoint]]
  }
  row [format "%-24s %9.1f %9.1f  %s" [string map {" " _} $group] {*}$slacks [join $endpoints ", "]]
}

# Write the report only when every section holds its rows
set expected [dict create]
if {[llength $groups]} {
  dict set expected "collar paths, $views_mode constraints" [expr {[llength $groups] / 2}]
}
if {$views_mode eq "shift"} {
  dict set expected "scan_en, shift constraints" 1
}
if {$views_mode eq "func"} {
  dict set expected "clock reference" 1
  dict set expected "clock arrival from clk, nominal, rising edge" 2
  dict set expected "ports, nominal, model constraints" [expr {[llength $interfaces] / 2}]
}
dict for {name count} $expected {
  if {![dict exists $sections $name] || [dict get $sections $name] != $count} {
    utl::error FLW 973 "the section $name has [expr {[dict exists $sections $name] ? [dict get $sections $name] : 0}] rows, expected $count"
  }
}
set report $views_dir/margins_${views_corner}_$views_mode.txt
set file [open $report w]
puts $file [join $lines \n]
close $file
check_output $report
