# kilgore_rfo timing model at one corner

set views_corner $::env(VIEWS_CORNER)
source flow/views/load.tcl

# Read the parasitics, the constraints, then the parasitics again, because
# a port load that is set after the SPEF is timed wrongly until it is read again
set spef $views_dir/kilgore_rfo_$views_corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_dir/model_sdc/kilgore_rfo_func.sdc
read_spef $spef

# Write the model before anything else is timed. Written after the clock
# arrival had been measured, its arcs came out 5% longer, as if derated.
set lib $views_dir/kilgore_rfo_$views_corner.lib
set early_lib $views_dir/kilgore_rfo_${views_corner}_min.lib
file delete $early_lib
set writer_lib $views_dir/model_lib/kilgore_rfo_${views_corner}_writer.lib
file mkdir [file dirname $writer_lib]
write_timing_model -library_name kilgore_rfo_$views_corner -cell_name kilgore_rfo $writer_lib
check_output $writer_lib
set file [open $writer_lib]
set text [read $file]
close $file

# Find the clocked outputs and the wire capacitance that the writer gives each
set wire_capacitance {}
set pin ""
set direction ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^\s*capacitance\s*:\s*([0-9.]+);} $line -> value]} {
    set capacitance $value
  } elseif {$direction eq "output" && [regexp {^\s*related_pin\s*:\s*"clk";} $line]} {
    if {[dict exists $wire_capacitance $pin]} {
      utl::error FLW 934 "$pin has more than one clock arc in $writer_lib"
    }
    dict set wire_capacitance $pin $capacitance
  }
}
utl::info FLW 935 "[dict size $wire_capacitance] outputs with a clock arc in $writer_lib"

# Copy the output nets out of the SPEF, so that a new port load can be
# timed by reading them alone again
set outputs_spef $views_dir/model_spef/kilgore_rfo_${views_corner}_outputs.spef
file mkdir [file dirname $outputs_spef]
set file [open $spef]
set data [read $file]
close $file
set start [string first "\n*D_NET " $data]
if {$start < 0} {
  utl::error FLW 939 "$spef has no nets"
}
set file [open $outputs_spef w]
puts -nonewline $file [string range $data 0 $start]
while {$start >= 0} {
  set next [string first "\n*D_NET " $data [expr {$start + 1}]]
  set section [string range $data [expr {$start + 1}] [expr {$next < 0 ? "end" : $next}]]
  if {[regexp {\n[*]P \S+ O\M} $section]} {
    puts -nonewline $file $section
  }
  set start $next
}
close $file
unset data
check_output $outputs_spef

# Time each clocked output again at seven external loads, without derates
# like the writer's arcs. The writer varies the load only through the output
# buffer's own table, so a long wire from the buffer to the pin is timed at
# zero external load alone, and under load the model comes out early. The
# latest path goes into the late model and the earliest into the early one.
set loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
unset_timing_derate
set timing {}
foreach load $loads {
  foreach port [dict keys $wire_capacitance] {
    set_load -pin_load $load [get_ports $port]
  }
  read_spef $outputs_spef
  foreach port [dict keys $wire_capacitance] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
        if {![llength $path]} {
          utl::error FLW 936 "no $side $edge path to $port at $load fF"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        dict lappend timing "$side $port cell_$edge" [format %.5f $arrival]
        dict lappend timing "$side $port ${edge}_transition" [format %.5f [get_property [get_ports $port] slew_${side}_$edge]]
      }
    }
  }
  utl::info FLW 937 "timed [dict size $wire_capacitance] outputs at $load fF, latest and earliest"
}

# Put one side's figures into the output arcs, each indexed by its own wire
# capacitance plus the external load
proc retime_outputs {text side} {
  global wire_capacitance timing loads lib
  set lines {}
  set pin ""
  set table ""
  set replaced 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[dict exists $wire_capacitance $pin] && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
      set capacitance [dict get $wire_capacitance $pin]
      set line "${indent}index_1(\"[join [lmap load $loads {format %.5f [expr {$capacitance + $load}]}] {, }]\");"
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set line "${indent}values(\"[join [dict get $timing "$side $pin $table"] ,]\");"
      set table ""
      incr replaced
    }
    lappend lines $line
  }
  if {$replaced != 4 * [dict size $wire_capacitance]} {
    utl::error FLW 938 "replaced $replaced tables for the $side model of $lib, expected [expr {4 * [dict size $wire_capacitance]}]"
  }
  return [join $lines \n]
}

# Declare the supplies as supply pins. The writer gives them as plain inputs.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 932 "$writer_lib has no nominal voltage"
}
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
  if {![regsub $pattern $text $supply text]} {
    utl::error FLW 933 "$writer_lib has no plain pin $name to declare as a supply"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text

# Write the late model for setup, then the early one for hold. Both keep
# the writer's setup and hold arcs, which the views check holds to the
# database's own figures.
foreach {side path library kind} [list \
    max $lib kilgore_rfo_$views_corner "latest paths, for read_liberty -max" \
    min $early_lib kilgore_rfo_${views_corner}_min "earliest paths, for read_liberty -min"] {
  set model [retime_outputs $text $side]
  regsub {^library \(kilgore_rfo_\w+\)} $model "library ($library)" model
  regsub {comment\s*:\s*"";} $model "comment : \"kilgore_rfo at the $views_corner corner, $kind, written by write_timing_model in flow/views/liberty.tcl (make views) from $views_odb, with its output arcs retimed on the database at seven loads\";" model
  set file [open $path w]
  puts -nonewline $file $model
  close $file
  check_output $path
}
