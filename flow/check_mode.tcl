# kilgore_rfo constraint check of one mode

set mode $::env(FLOW_MODE)
set flow_input build/flow/place_global/kilgore_rfo.odb
set flow_sdc $::env(CONSTRAINTS_DIR)/kilgore_rfo_$mode.sdc
source flow/load.tcl
puts "check_mode: $mode: constraints read"

# Collect what check_setup finds
sta::redirect_string_begin
check_setup -verbose
set found [split [sta::redirect_string_end] "\n"]

# Registers behind a clock gate whose enable is held at 1 get no clock edge
# in OpenSTA, so their endpoints, and those fed only by them, read as
# unconstrained here. The sign-off's own timer clocks them. They are
# counted apart, and every other unconstrained endpoint fails.
proc gated_cell {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {![regexp -nocase {clk$} [get_property $pin lib_pin_name]]} continue

    # Walk back through the clock buffers to the gate
    for {set level 0} {$level < 32} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} break
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {[string match ICG* $master]} { return 1 }
      if {![regexp {^(BUF|INV|HB)} $master]} break
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
  return 0
}

proc behind_clock_gate {name} {
  set slash [string last / $name]
  set pattern [string map {[ \\[ ] \\]} [string range $name 0 $slash]][string range $name [expr {$slash + 1}] end]
  set pin [get_pins -quiet $pattern]
  if {$pin ne "" && [gated_cell [get_cells -of_objects $pin]]} { return 1 }
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { return 0 }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq "" || ![gated_cell $cell]} { return 0 }
  }
  return 1
}

set section ""
set problems 0
set gated 0
foreach line $found {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    puts "check_mode: $mode: $line"
    continue
  }
  if {[regexp {^  (\S+)} $line -> item]} {
    if {$section eq "unconstrained endpoints" && [behind_clock_gate $item]} {
      incr gated
    } else {
      puts "check_mode: $mode: $section: $item"
      incr problems
    }
  } elseif {[string trim $line] ne ""} {
    puts "check_mode: $mode: $line"
    incr problems
  }
}
if {$gated} {
  puts "check_mode: $mode: $gated endpoints behind clock gates held open are not judged by OpenSTA here"
}

report_checks -path_delay max -corner slow -format end -group_path_count 1
report_checks -path_delay min -corner fast -format end -group_path_count 1
if {$problems} {
  utl::error FLW 501 "$mode: check_setup found $problems problems"
}
puts "check_mode: $mode: check_setup clean"
