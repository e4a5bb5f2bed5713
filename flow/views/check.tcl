# kilgore_rfo view check at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set views_corner $::env(VIEWS_CORNER)
set report [open $views_dir/check_$views_corner.txt w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

set failures 0
proc fail {line} {
  global failures
  incr failures
  say "FAIL $line"
}

# Read the abstract on the kit's technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/kilgore_rfo.lef
set master [[ord::get_db] findMaster kilgore_rfo]
if {$master eq "NULL"} {
  fail "the LEF has no macro kilgore_rfo"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
say [format "LEF: kilgore_rfo %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

# Count the pins by use, layer and edge
set signals 0
set by_place {}
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict incr supplies "[$mterm getName] $layer"
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= 0.5 * $dbu} {
        set edge west
      } elseif {$x >= [$master getWidth] - 0.5 * $dbu} {
        set edge east
      } elseif {$y <= 0.5 * $dbu} {
        set edge south
      } elseif {$y >= [$master getHeight] - 0.5 * $dbu} {
        set edge north
      } else {
        set edge inside
      }
      dict incr by_place "$edge $layer"
    }
  }
  if {$type ni {POWER GROUND}} { incr signals }
}
say "LEF: [llength [$master getMTerms]] pins, $signals signal"
dict for {place count} $by_place {
  lassign $place edge layer
  say "LEF: $count signal pins on the $edge edge, $layer"
}
dict for {place count} $supplies {
  lassign $place net layer
  say "LEF: $count $net shapes on $layer"
}
if {[dict exists $by_place "inside"] || [dict exists $by_place "north"]} {
  fail "signal pins lie off the west, east and south edges"
}
foreach net {VDD VSS} {
  if {![dict exists $supplies "$net M9"]} { fail "no $net pin on M9" }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
say "LEF: obstructions on [join [lsort -unique $obstructed] {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $obstructed} { fail "no obstruction on $layer" }
}

# Write a top that instantiates the block with every pin on a port
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    set high [expr {[dict exists $buses $bus] ? max($index, [lindex [dict get $buses $bus] 1]) : $index}]
    dict set buses $bus [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set top $views_dir/check_top.v
set file [open $top w]
puts $file "module views_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction high
  puts $file [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
set connections {}
foreach name [dict keys $buses] { lappend connections ".$name\($name\)" }
puts $file "  kilgore_rfo u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# Read the late model for setup and the early one for hold, and link the top
set late_lib $views_dir/kilgore_rfo_$views_corner.lib
set early_lib $views_dir/kilgore_rfo_${views_corner}_min.lib
read_liberty -max $late_lib
read_liberty -min $early_lib
foreach {lib library} [list $late_lib kilgore_rfo_$views_corner $early_lib kilgore_rfo_${views_corner}_min] {
  set cell [get_lib_cells -quiet $library/kilgore_rfo]
  if {![llength $cell]} {
    fail "[file tail $lib] has no cell $library/kilgore_rfo"
    continue
  }
  set bits 0
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < 0} { incr bits }
  }
  say "Liberty: $bits signal pins in [file tail $lib]"
  if {$bits != $signals} {
    fail "[file tail $lib] has $bits signal pins and the abstract $signals"
  }
}

# Hold the two models to the same input pins and constraint arcs, because
# only the late one's setup and the early one's hold are timed below
proc input_pins {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set group {}
  foreach line $lines {
    if {[regexp {^    pin\(} $line]} {
      set group [list $line]
    } elseif {[llength $group]} {
      lappend group $line
      if {$line eq "    \}"} {
        if {[lindex $group 1] eq "      direction : input;"} {
          lappend pins [join $group \n]
        }
        set group {}
      }
    }
  }
  return $pins
}
set late_inputs [input_pins $late_lib]
set early_inputs [input_pins $early_lib]
say "Liberty: [llength $late_inputs] input pins in [file tail $late_lib], [llength $early_inputs] in [file tail $early_lib]"
if {![llength $late_inputs] || $late_inputs ne $early_inputs} {
  fail "the input pins of [file tail $late_lib] and [file tail $early_lib] differ"
}
read_verilog $top
link_design views_top

# Load the outputs as the functional constraints do
set loads 0
set source [open $views_dir/kilgore_rfo_func.sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
    set_load $load [get_ports $port]
    incr loads
  }
}
close $source
if {!$loads} { fail "no port load found in kilgore_rfo_func.sdc" }

# Time the model alone, with no input slope on the clock. The clock must be
# propagated: on an ideal clock, OpenSTA takes the tree's latency out of the arcs.
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# Show a few arcs
foreach {from to} {clk mesh_out_valid clk llc_res_valid clk {ahb_hrdata[0]} clk mesh_in_valid clk llc_req_valid clk ahb_hsel} {
  sta::redirect_string_begin
  report_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to]
  say [string trimright [sta::redirect_string_end]]
}

# Compare each model's clock-to-output with the database's at this corner,
# the late model with the latest path and the early one with the earliest.
# The models carry no derate, so they are held to the nominal timing.
source flow/views/timing.tcl
set database {}
set requirements {}
set source [open $views_dir/kilgore_rfo_$views_corner.timing.txt]
foreach line [split [read $source] \n] {
  if {[regexp {^nominal (\S+) (\S+) (\S+)$} $line -> port late early]} {
    dict set database $port [list $late $early]
  } elseif {[regexp {^input (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port setup_rise setup_fall hold_rise hold_fall]} {
    dict set requirements $port [list $setup_rise $setup_fall $hold_rise $hold_fall]
  }
}
close $source
if {![dict size $database] || ![dict size $requirements]} {
  fail "kilgore_rfo_$views_corner.timing.txt holds no clock-to-output or no input figures"
}
set model [output_arrivals]
say [format "clock to output: %d outputs with an arc in the models, %d with a clocked path in the database" \
  [expr {[llength $model] / 3}] [dict size $database]]
# Allow 2% for interpolation between the model's load points; a missed or
# doubled derate is 5%, and the late table in place of the early one is up
# to 4%
set tolerance 0.02
set worst_late {0 "" 0 0}
set worst_early {0 "" 0 0}
set spread {0 "" 0 0}
foreach {port late early} $model {
  if {![dict exists $database $port]} {
    fail "$port has a clock-to-output arc in the models but no clocked path in the database"
    continue
  }
  lassign [dict get $database $port] database_late database_early
  dict unset database $port
  foreach side {late early} mine [list $late $early] theirs [list $database_late $database_early] {
    if {abs($mine - $theirs) > abs([lindex [set worst_$side] 0])} {
      set worst_$side [list [expr {$mine - $theirs}] $port $mine $theirs]
    }
    if {abs($mine - $theirs) > $tolerance * $theirs} {
      fail [format "%s: the %s model's clock-to-output %.1f ps differs from the database's %s %.1f ps by more than %.0f%%" \
        $port $side $mine [dict get {late latest early earliest} $side] $theirs [expr {100 * $tolerance}]]
    }
  }
  if {$late - $early > [lindex $spread 0]} {
    set spread [list [expr {$late - $early}] $port $late $early]
  }
}
foreach port [dict keys $database] {
  fail "$port has a clocked path in the database but no arc in the models"
}
foreach side {late early} {
  lassign [set worst_$side] difference port mine theirs
  say [format "clock to output, %s model: largest difference %.1f ps at %s (model %.1f, database %.1f)" \
    $side $difference $port $mine $theirs]
}
lassign $spread difference port late early
say [format "clock to output: the earliest path is up to %.1f ps sooner than the latest, at %s (%.1f and %.1f ps in the models)" \
  $difference $port $early $late]
set constant {}
foreach output [all_outputs] {
  set name [get_full_name $output]
  if {[lsearch -exact $model $name] < 0} { lappend constant $name }
}
say "clock to output: [llength $constant] outputs have no arc, being tied off in the design: [join [lsort -dictionary $constant] { }]"
set lates [lsort -real [lmap {port late early} $model {set late}]]
set earlies [lsort -real [lmap {port late early} $model {set early}]]
say [format "clock to output in the models: %.1f to %.1f ps late, %.1f to %.1f ps early" \
  [lindex $lates 0] [lindex $lates end] [lindex $earlies 0] [lindex $earlies end]]

# Compare each input's setup requirement in the late model and its hold
# requirement in the early one with the database's. A requirement can be
# near zero or negative, so the bar is 2% or 1 ps, whichever is larger:
# the figures are recorded to 0.1 ps, and a missed derate on a path of the
# block moves a requirement by tens of ps.
set floor 1.0
set model_requirements [input_requirements]
say [format "input arcs: %d inputs with a constraint arc in the models, %d with a clocked path in the database" \
  [expr {[llength $model_requirements] / 5}] [dict size $requirements]]
set names {setup_rise "setup, rising" setup_fall "setup, falling" hold_rise "hold, rising" hold_fall "hold, falling"}
set worst {}
foreach {port setup_rise setup_fall hold_rise hold_fall} $model_requirements {
  if {![dict exists $requirements $port]} {
    fail "$port has a constraint arc in the models but no clocked path in the database"
    continue
  }
  foreach kind [dict keys $names] mine [list $setup_rise $setup_fall $hold_rise $hold_fall] theirs [dict get $requirements $port] {
    if {$mine eq "-" || $theirs eq "-"} {
      if {$mine ne $theirs} {
        fail "$port: [dict get $names $kind] is $mine ps in the models and $theirs ps in the database"
      }
      continue
    }
    if {![dict exists $worst $kind] || abs($mine - $theirs) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list [expr {$mine - $theirs}] $port $mine $theirs]
    }
    if {abs($mine - $theirs) > max($tolerance * abs($theirs), $floor)} {
      fail [format "%s: the models' %s requirement %.1f ps differs from the database's %.1f ps by more than %.0f%% or %.0f ps" \
        $port [dict get $names $kind] $mine $theirs [expr {100 * $tolerance}] $floor]
    }
  }
  dict unset requirements $port
}
foreach port [dict keys $requirements] {
  fail "$port has a clocked path in the database but no constraint arc in the models"
}
dict for {kind figures} $worst {
  lassign $figures difference port mine theirs
  say [format "input arcs, %s: largest difference %.1f ps at %s (models %.1f, database %.1f)" \
    [dict get $names $kind] $difference $port $mine $theirs]
}

say [expr {$failures ? "views check at the $views_corner corner: $failures failures" : "views check at the $views_corner corner: pass"}]
close $report
if {$failures} { exit 1 }
