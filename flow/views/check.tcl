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

# Read the model and link the top
set lib $views_dir/kilgore_rfo_$views_corner.lib
read_liberty $lib
set cell [get_lib_cells kilgore_rfo_$views_corner/kilgore_rfo]
set bits 0
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < 0} { incr bits }
}
say "Liberty: $bits signal pins in [file tail $lib]"
if {$bits != $signals} {
  fail "the model has $bits signal pins and the abstract $signals"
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

# Compare the model's clock-to-output with the database's at this corner.
# The model carries no derate, so it is held to the nominal timing.
source flow/views/timing.tcl
set database {}
set source [open $views_dir/kilgore_rfo_$views_corner.timing.txt]
foreach line [split [read $source] \n] {
  if {[regexp {^nominal (\S+) (\S+) (\S+)$} $line -> port late early]} {
    dict set database $port [list $late $early]
  }
}
close $source
set model [output_arrivals]
say [format "clock to output: %d outputs with an arc in the model, %d with a clocked path in the database" \
  [expr {[llength $model] / 3}] [dict size $database]]
# Allow 2% for interpolation between the model's load points; a missed or
# doubled derate is 5%
set tolerance 0.02
set worst_late {0 "" 0 0}
set worst_early {0 "" 0 0}
foreach {port late early} $model {
  if {![dict exists $database $port]} {
    fail "$port has a clock-to-output arc in the model but no clocked path in the database"
    continue
  }
  lassign [dict get $database $port] database_late database_early
  dict unset database $port
  if {abs($late - $database_late) > abs([lindex $worst_late 0])} {
    set worst_late [list [expr {$late - $database_late}] $port $late $database_late]
  }
  if {abs($late - $database_late) > $tolerance * $database_late} {
    fail [format "%s: the model's clock-to-output %.1f ps differs from the database's %.1f ps by more than %.0f%%" \
      $port $late $database_late [expr {100 * $tolerance}]]
  }
  if {$early - $database_early > [lindex $worst_early 0]} {
    set worst_early [list [expr {$early - $database_early}] $port $early $database_early]
  }
}
foreach port [dict keys $database] {
  fail "$port has a clocked path in the database but no arc in the model"
}
lassign $worst_late difference port mine theirs
say [format "clock to output, latest: largest difference %.1f ps at %s (model %.1f, database %.1f)" $difference $port $mine $theirs]
lassign $worst_early difference port mine theirs
say [format "clock to output, earliest: the model is up to %.1f ps later than the database at %s (model %.1f, database %.1f)" \
  $difference $port $mine $theirs]
set constant {}
foreach output [all_outputs] {
  set name [get_full_name $output]
  if {[lsearch -exact $model $name] < 0} { lappend constant $name }
}
say "clock to output: [llength $constant] outputs have no arc, being tied off in the design: [join [lsort -dictionary $constant] { }]"
set lates [lsort -real [lmap {port late early} $model {set late}]]
say [format "clock to output in the model: %.1f to %.1f ps" [lindex $lates 0] [lindex $lates end]]

say [expr {$failures ? "views check at the $views_corner corner: $failures failures" : "views check at the $views_corner corner: pass"}]
close $report
if {$failures} { exit 1 }
