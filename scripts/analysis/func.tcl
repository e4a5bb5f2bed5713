# Functional paths of the known risks

source [file join [file dirname [info script]] session.tcl]

set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2000.0}]

# Find the edges of the two macro rows
set north_edge 1e9
set south_edge -1e9
foreach macro $macros {
  set box [[sta::sta_to_db_inst $macro] getBBox]
  if {[$box yMin] / 1000.0 > $die_middle} {
    set north_edge [expr {min($north_edge, [$box yMin] / 1000.0)}]
  } else {
    set south_edge [expr {max($south_edge, [$box yMax] / 1000.0)}]
  }
}
utl::info FLW 970 "macro rows end at y = $south_edge um (south) and $north_edge um (north)"

# Eight-way read: each filter macro through ECC and compare to its way's RD registers
set report [open_report eight_way.txt]
emit $report "# logic band between the macro rows: y = $south_edge to $north_edge um"
emit $report [format "%-14s %8s %5s %7s %-18s %-18s %s" macro slack_ps cells wire_um read_pin_um register_um register]
set way_paths {}
foreach macro $macros {
  if {![regexp {g_half\[(\d)\]\.g_way\[(\d)\]} [get_full_name $macro] -> half way]} continue
  set rd_registers [registers_matching "^u_filter/dc_(raw|syndrome|raw_equal|sharers_any|difference|others|raw_sharer)\\\[$way\\\]"]
  set path [worst_path "way $way, half $half" -through [macro_pins $macro read] -to [data_pins $rd_registers]]
  dict set way_paths $half $way $path
  emit $report [format "%-14s %8s %5d %7s %-18s %-18s %s" "way $way, half $half" [dict get $path slack] [dict get $path cells] \
    [dict get $path wire] [join [dict get $path start_xy] ,] [join [dict get $path end_xy] ,] [file dirname [dict get $path end]]]
}

# Where each way's RD registers sit against its macro pair
emit $report ""
set lk_registers [registers_matching {^u_issue/rd_op\[}]
emit $report [format "%-6s %9s %10s %14s %14s %10s  %s" way registers select_ps centroid_um x_span_um pair_x_um "centroid from the pair (um)"]
for {set way 0} {$way < 8} {incr way} {
  set rd_registers [registers_matching "^u_filter/dc_(raw|syndrome|raw_equal|sharers_any|difference|others|raw_sharer)\\\[$way\\\]"]
  set select [worst_path "way $way select" -from $lk_registers -to [data_pins $rd_registers]]
  set xs {}
  set ys {}
  foreach cell $rd_registers {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set count [llength $xs]
  set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set pins_x [expr {([lindex [dict get $way_paths 0 $way start_xy] 0] + [lindex [dict get $way_paths 1 $way start_xy] 0]) / 2}]
  set pins_y [expr {([lindex [dict get $way_paths 0 $way start_xy] 1] + [lindex [dict get $way_paths 1 $way start_xy] 1]) / 2}]
  set row [expr {$way < 4 ? "north" : "south"}]
  set into_band [expr {$way < 4 ? $north_edge - $y : $y - $south_edge}]
  emit $report [format "%-6d %9d %10s %14s %14s %10.1f  %.1f east, %.1f into the band from the %s row" $way $count \
    [dict get $select slack] [format "%.1f,%.1f" $x $y] [format "%.1f-%.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
    $pins_x [expr {$x - $pins_x}] $into_band $row]
}
emit $report "# select: worst path from the LK register, through the set-half select of the read data, to the way's RD registers"
close $report

# Classify cells and follow nets, for the traces of the west pins
proc is_buffer {cell} {
  regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]
}

proc is_register {cell} {
  regexp {^(SDF|DFF)} [get_property $cell ref_name]
}

proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    if {$net eq "NULL"} { return "" }
    return [get_nets -quiet [$net getName]]
  }
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "NULL" ? "" : $net}
}

proc driver_of {pin} {
  set net [net_of $pin]
  if {$net eq ""} { return "" }
  lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

proc loads_of {pin} {
  set net [net_of $pin]
  if {$net eq ""} { return {} }
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# A gate whose other inputs come, through buffers, from the registered reset
proc is_reset_gate {cell through} {
  if {[is_buffer $cell] || [is_register $cell]} { return 0 }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {$input eq $through} continue
    set driver [driver_of $input]
    while {$driver ne "" && [is_buffer [get_cells -of_objects $driver]]} {
      set driver [driver_of [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]]
    }
    if {$driver eq "" || ![string match {reset_n*} [get_full_name [get_cells -of_objects $driver]]]} { return 0 }
  }
  return 1
}

# Walk forward from an input through buffers and reset gates to the registers it reaches at D
proc trace_forward {pin} {
  set registers {}
  set logic {}
  set resets 0
  set buffers 0
  set front [loads_of $pin]
  while {[llength $front]} {
    set next {}
    foreach load $front {
      if {[$load is_top_level_port]} continue
      set cell [get_cells -of_objects $load]
      set name [get_property $load lib_pin_name]
      if {[is_register $cell]} {
        if {$name eq "D"} { lappend registers $cell } else { lappend logic [get_full_name $load] }
      } elseif {[is_buffer $cell]} {
        incr buffers
        lappend next {*}[loads_of [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]
      } elseif {[is_reset_gate $cell $load]} {
        incr resets
        lappend next {*}[loads_of [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]
      } else {
        lappend logic [get_full_name $cell]
      }
    }
    set front $next
  }
  return [dict create registers [lsort -unique $registers] logic $logic buffers $buffers resets $resets]
}

# Walk back from an output through buffers to the register that drives it
proc trace_backward {pin} {
  set buffers 0
  set driver [driver_of $pin]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    if {[is_register $cell]} {
      return [dict create register $cell logic {} buffers $buffers]
    }
    if {[string match TIE* [get_property $cell ref_name]]} {
      return [dict create register "" logic {} buffers $buffers]
    }
    if {![is_buffer $cell]} {
      return [dict create register "" logic [get_full_name $cell] buffers $buffers]
    }
    incr buffers
    set driver [driver_of [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
  return [dict create register "" logic {} buffers $buffers]
}

proc register_xy {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# West interface: worst paths against the 810 ps budgets, and the register stages at the pins
set report [open_report west.txt]
set west_inputs [get_ports {mesh_in_valid mesh_in_flit[*] mesh_out_credit[*]}]
set west_outputs [get_ports {mesh_in_credit[*] mesh_out_valid mesh_out_flit[*]}]
emit $report [format "%-7s %8s %8s %7s %9s  %s" side slack_ps delay_ps wire_um pin_reg_um "start -> end"]
foreach {side selection} [list input [list -from $west_inputs] output [list -to $west_outputs]] {
  set path [worst_path "west $side" {*}$selection]
  emit $report [format "%-7s %8s %8s %7s %9.1f  %s -> %s" $side [dict get $path slack] [dict get $path delay] [dict get $path wire] \
    [distance [dict get $path start_xy] [dict get $path end_xy]] [dict get $path start] [dict get $path end]]
  emit $report "        cells: [join [dict get $path kinds] {, }]"
}

# Trace every west pin to its first register
emit $report ""
emit $report [format "%-18s %5s %7s %7s %9s %9s %8s %s" ports pins traced unread reg_stages max_bufs resets "farthest register (um)"]
foreach {label names direction} {
  mesh_in_valid {mesh_in_valid} in
  mesh_in_flit {mesh_in_flit[*]} in
  mesh_out_credit {mesh_out_credit[*]} in
  mesh_in_credit {mesh_in_credit[*]} out
  mesh_out_valid {mesh_out_valid} out
  mesh_out_flit {mesh_out_flit[*]} out
} {
  set ports [get_ports $names]
  set traced 0
  set unread 0
  set stages {}
  set most_buffers 0
  set resets 0
  set farthest 0.0
  set problems {}
  foreach port [lmap port $ports {sta::get_port_pin $port}] {
    set port_xy [pin_xy $port]
    if {$direction eq "in"} {
      set walk [trace_forward $port]
      if {![llength [dict get $walk registers]] && ![llength [dict get $walk logic]]} {
        incr unread
        continue
      }
      if {[llength [dict get $walk logic]]} {
        lappend problems "[get_full_name $port] reaches logic before a register: [lindex [dict get $walk logic] 0]"
        continue
      }
      incr traced
      set most_buffers [expr {max($most_buffers, [dict get $walk buffers])}]
      incr resets [expr {[dict get $walk resets] > 0}]
      # Count registers that feed only further registers
      set depth 1
      set front [dict get $walk registers]
      foreach register $front {
        set farthest [expr {max($farthest, [distance $port_xy [register_xy $register]])}]
      }
      while {1} {
        set next {}
        set pure 1
        foreach register $front {
          set output [lindex [get_pins -of_objects $register -filter "direction == output"] 0]
          set onward [trace_forward $output]
          set onward_logic [lsearch -all -inline -not -regexp [dict get $onward logic] {/(SI|SE)$}]
          if {[llength $onward_logic] || ![llength [dict get $onward registers]]} { set pure 0; break }
          lappend next {*}[dict get $onward registers]
        }
        if {!$pure} break
        incr depth
        set front $next
      }
      lappend stages $depth
    } else {
      set walk [trace_backward $port]
      if {[dict get $walk register] eq ""} {
        if {[llength [dict get $walk logic]]} {
          lappend problems "[get_full_name $port] is driven by logic: [dict get $walk logic]"
        } else {
          incr unread
        }
        continue
      }
      incr traced
      set most_buffers [expr {max($most_buffers, [dict get $walk buffers])}]
      set register [dict get $walk register]
      set farthest [expr {max($farthest, [distance $port_xy [register_xy $register]])}]
      lappend stages 1
    }
  }
  set stage_text [expr {[llength $stages] ? "[tcl::mathfunc::min {*}$stages]-[tcl::mathfunc::max {*}$stages]" : "-"}]
  emit $report [format "%-18s %5d %7d %7d %9s %9d %8d %.1f" $label [llength $ports] $traced $unread $stage_text $most_buffers $resets $farthest]
  foreach problem $problems {
    emit $report "  $problem"
  }
}
emit $report "# reg_stages counts registers before the first logic gate; resets counts pins that pass the synchronous reset gate"
emit $report "# unread pins are inputs that the design leaves unread and outputs tied off"
close $report

# Collars in functional mode: every path into and out of each macro
set collar_cells {}
foreach macro $macros {
  lappend collar_cells {*}[collar_registers $macro]
}
set functional_registers {}
set collar_names {}
foreach cell $collar_cells {
  dict set collar_names [get_full_name $cell] 1
}
foreach cell [all_registers -cells] {
  if {![dict exists $collar_names [get_full_name $cell]]} {
    lappend functional_registers $cell
  }
}
set functional_ends [data_pins $functional_registers]

set report [open_report collars_func.txt]
emit $report [format "%-18s %9s %9s %9s %9s %9s  %s" macro address data enable write read "worst input start"]
foreach macro $macros {
  set slacks {}
  set worst ""
  foreach kind {address data enable write} {
    set path [worst_path "[macro_label $macro] $kind" -to [macro_pins $macro $kind]]
    lappend slacks [dict get $path slack]
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  set path [worst_path "[macro_label $macro] read" -through [macro_pins $macro read] -to $functional_ends]
  lappend slacks [dict get $path slack]
  emit $report [format "%-18s %9s %9s %9s %9s %9s  %s -> %s" [macro_label $macro] {*}$slacks [dict get $worst start] [dict get $worst end]]
}
emit $report "# setup slack in ps; read is the macro's read data to functional registers, outside the collars"
close $report

# Tracker match in RD and the rule 1 compare in DC
set report [open_report tracker.txt]
set match_registers [registers_matching {^u_tracker/(act_select|held_ways)\[}]
set entry_line_registers [registers_matching {^u_tracker/g_entry\[\d+\]\.line_q\[}]
set ahead_registers [registers_matching {^u_resolve/ahead_(line|victim_line)\[}]
emit $report "# [llength $match_registers] match registers, [llength $entry_line_registers] entry line flops, [llength $ahead_registers] line flops of the operation ahead"
emit $report [format "%-30s %8s %8s %5s %7s %s" path slack_ps delay_ps cells wire_um "start -> end"]
foreach {label selection} [list \
  "lookup line (LK) to match" [list -from $lk_registers -to [data_pins $match_registers]] \
  "entry lines to match" [list -from $entry_line_registers -to [data_pins $match_registers]] \
  "line of the op ahead (rule 1)" [list -from $ahead_registers]] {
  set path [worst_path $label {*}$selection]
  emit $report [format "%-30s %8s %8s %5d %7s %s -> %s" $label [dict get $path slack] [dict get $path delay] [dict get $path cells] \
    [dict get $path wire] [dict get $path start] [dict get $path end]]
}
emit $report "# delay: from the launching register's output to the capturing register's input"
close $report

# Latency: the register stages of an uncontended request from west pins to east pins
set flit_registers [registers_matching {^u_mesh_in/flit_}]
set rd_registers [registers_matching {^(u_filter/dc_|u_resolve/dc_|u_tracker/(act_select|held_ways)\[)}]
set rs_registers [registers_matching {^u_resolve/rs_result_data\[}]
set east_registers [registers_matching {^u_llc_if/llc_res_data\[}]
set filter_macros [get_cells -filter "ref_name =~ fakeram*256x*" u_filter/*]
set filter_inputs {}
set filter_reads {}
foreach macro $filter_macros {
  lappend filter_inputs {*}[macro_pins $macro address] {*}[macro_pins $macro enable]
  lappend filter_reads {*}[macro_pins $macro read]
}

set report [open_report latency.txt]
emit $report [format "%-5s %-5s %-30s %8s %5s %7s %s" cycle stage hop slack_ps cells wire_um "worst start -> end"]
foreach {cycle stage label selection} [list \
  0 IN "pins to IN register" [list -from [get_ports {mesh_in_flit[*]}] -to [data_pins $flit_registers]] \
  1 IS "IN to filter macro address" [list -from $flit_registers -to $filter_inputs] \
  1 IS "IN to LK register" [list -from $flit_registers -to [data_pins $lk_registers]] \
  2 RD "macro read to RD registers" [list -through $filter_reads -to [data_pins $rd_registers]] \
  2 RD "LK to RD registers" [list -from $lk_registers -to [data_pins $rd_registers]] \
  3 DC "RD to RS result register" [list -from $rd_registers -to [data_pins $rs_registers]] \
  4 RS "RS to east output register" [list -from $rs_registers -to [data_pins $east_registers]] \
  5 - "east output register to pins" [list -from $east_registers -to [get_ports {llc_res_data[*]}]]] {
  set path [worst_path $label {*}$selection]
  emit $report [format "%-5s %-5s %-30s %8s %5d %7s %s -> %s" $cycle $stage $label [dict get $path slack] [dict get $path cells] \
    [dict get $path wire] [dict get $path start] [dict get $path end]]
}
emit $report "# register counts: IN [llength $flit_registers], LK [llength $lk_registers], RD [llength $rd_registers], RS result [llength $rs_registers], east output [llength $east_registers]"
close $report
