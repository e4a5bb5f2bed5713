# kilgore_rfo wire estimate correlation

set stage $::env(CORRELATE_STAGE)
set build [expr {[info exists ::env(CORRELATE_BUILD)] ? $::env(CORRELATE_BUILD) : "build/flow"}]
set out [expr {[info exists ::env(CORRELATE_OUT)] ? $::env(CORRELATE_OUT) : "build/correlate"}]
set path_count [expr {[info exists ::env(CORRELATE_PATHS)] ? $::env(CORRELATE_PATHS) : 100}]
file mkdir $out
set start_time [clock seconds]

# Report progress with the session's elapsed time
proc progress {message} {
  global start_time
  utl::info FLW 950 [format "%4d s  %s" [expr {[clock seconds] - $start_time}] $message]
}

# Convert the timer's own seconds
proc picoseconds {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Find a pin or a port's pin by name
proc timing_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [sta::find_pin $name]
}

# Find the clock arrival at the register that drives a pin
proc launch_clock {pin} {
  set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_register_clock == 1"]
  if {![llength $clock_pins]} {
    return -
  }
  format %.3f [get_property [lindex $clock_pins 0] arrival_max_rise]
}

# List a path and each of its points as pin, transition and arrival
proc path_lines {label path_end} {
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set lines [list [list path $label [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] \
    [format %.3f [get_property $path_end slack]] [format %.3f $launch] \
    [picoseconds [$path_end target_clk_delay]] [picoseconds [$path_end margin]] \
    [picoseconds [$path_end data_arrival_time]] [picoseconds [$path_end data_required_time]] \
    [format %.3f [get_property $path_end slack]]]]
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL"} {
      set net_name [[$bterm getNet] getName]
    } else {
      set net_name [get_full_name [get_nets -of_objects $pin]]
    }
    lappend lines [list point $name [$point edge] [format %.3f [get_property $point arrival]] \
      [get_property $pin direction] $net_name]
  }
  return $lines
}

# Report the slow corner's setup slack
proc worst_setup {label} {
  utl::info FLW 951 [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
}

# Read the stage's database with the flow's libraries and constraints
set ::clock_tree_built 1
if {$stage eq "routed"} {
  set flow_input $build/route/kilgore_rfo.odb
} else {
  set flow_input $build/grt/kilgore_rfo.odb
}
source flow/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
progress "read $flow_input"

if {$stage eq "routed"} {

  # Read the extraction of the routed database
  read_spef -corner slow $build/eco/routed.spef
  progress "read $build/eco/routed.spef"
  worst_setup extracted

  # Record the worst setup paths, one an endpoint
  set path_ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]
  set records {}
  set index 0
  foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
    lappend records [path_lines $index $path_end]
    incr index
  }

  # Add the launching register's clock arrival. A pin's arrival is asked
  # only once every path is listed, because the query frees the paths.
  set channel [open $out/paths_extracted.txt w]
  foreach lines $records {
    set first_pin [timing_pin [lindex $lines 1 1]]
    puts $channel [concat [lindex $lines 0] [list [launch_clock $first_pin]]]
    foreach line [lrange $lines 1 end] {
      puts $channel $line
    }
  }
  close $channel
  progress "$index paths written to $out/paths_extracted.txt"

  # Measure every routed net by layer from its wire
  set dbu [$block getDbUnitsPerMicron]
  set hot_box [list [expr {100 * $dbu}] [expr {90 * $dbu}] [expr {110 * $dbu}] [expr {105 * $dbu}]]
  lassign $hot_box hot_x0 hot_y0 hot_x1 hot_y1
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
  set channel [open $out/nets_routed.tsv w]
  puts $channel [join [concat net type pins hpwl hot_spot macro_pins $layers $cuts] "\t"]
  set decoder [odb::dbWireDecoder]
  set measured 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Bound the pins
    set xs {}
    set ys {}
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        regsub {\[.*} [[$iterm getMTerm] getName] {} pin_name
        if {$pin_name ni $macro_pins} {
          lappend macro_pins $pin_name
        }
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pins [llength $xs]
    set hpwl 0.0
    if {$pins > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    }

    # Walk the wire and add up each layer's segments and vias
    array unset length
    array unset vias
    set hot 0
    set previous {}
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        lassign $point x y
        if {[llength $previous]} {
          lassign $previous px py
          set layer [[$decoder getLayer] getName]
          set length($layer) [expr {[expr {[info exists length($layer)] ? $length($layer) : 0}] + abs($x - $px) + abs($y - $py)}]
          if {!$hot && max($x, $px) >= $hot_x0 && min($x, $px) <= $hot_x1 && max($y, $py) >= $hot_y0 && min($y, $py) <= $hot_y1} {
            set hot 1
          }
        }
        set previous [list $x $y]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set cut [[$via getBottomLayer] getName]
        regsub {^M} $cut V cut
        incr vias($cut)
      }
    }
    if {![llength $macro_pins]} {
      set macro_pins -
    }
    set row [list [$net getName] $type $pins [format %.3f $hpwl] $hot [join $macro_pins ,]]
    foreach layer $layers {
      lappend row [format %.3f [expr {[info exists length($layer)] ? double($length($layer)) / $dbu : 0}]]
    }
    foreach cut $cuts {
      lappend row [expr {[info exists vias($cut)] ? $vias($cut) : 0}]
    }
    puts $channel [join $row "\t"]
    incr measured
  }
  close $channel
  progress "$measured routed nets measured in $out/nets_routed.tsv"

} else {

  # Take the paths that the extracted run chose
  set paths {}
  set channel [open $out/paths_extracted.txt]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "path"} {
      lappend paths [list [lindex $line 1] {}]
    } else {
      lset paths end 1 [concat [lindex $paths end 1] [list [lrange $line 1 2]]]
    }
  }
  close $channel

  # Time the same pin sequence again from the graph's arc delays. A search
  # through every pin of a path took about 12 s a path. The launch is the
  # clock pin's or input's own arrival, and the required time is that of
  # the endpoint's worst path.
  proc retime {channel paths} {
    set missing 0
    foreach record $paths {
      if {[catch {retime_path $channel $record} message]} {
        incr missing
        puts $channel [list missing [lindex $record 0]]
        utl::warn FLW 952 "path [lindex $record 0] not timed again: $message"
      }
    }
    return $missing
  }

  proc retime_path {channel record} {
    lassign $record label points
    lassign [lindex $points 0] pin edge
    set direction [expr {$edge eq "^" ? "rise" : "fall"}]
    set arrival [get_property [timing_pin $pin] arrival_max_$direction]
    set launch $arrival
    set timed [list [list $pin $edge $arrival]]
    foreach point [lrange $points 1 end] {
      lassign $point next_pin next_edge
      set direction [expr {$next_edge eq "^" ? "rise" : "fall"}]
      set from [timing_pin $pin]
      set to [timing_pin $next_pin]
      set edges [get_timing_edges -from $from -to $to]
      set delay {}
      foreach timing_edge $edges {
        set value [get_property $timing_edge delay_max_$direction]
        if {$delay eq "" || $value > $delay} {
          set delay $value
        }
      }
      if {$delay eq ""} break

      # Apply the constraints' late derates, which the arc delays leave
      # out: 10% on the macros and 5% on every other cell and net
      set derate 1.05
      set cell [get_cells -quiet -of_objects $to]
      if {[llength $cell] && [get_cells -quiet -of_objects $from] eq $cell
          && [string match fake* [get_property $cell ref_name]]} {
        set derate 1.10
      }
      set arrival [expr {$arrival + $derate * $delay}]
      lappend timed [list $next_pin $next_edge $arrival]
      set pin $next_pin
    }
    set worst [lindex [find_timing_paths -to [timing_pin $pin] -path_delay max -corner slow] 0]
    if {[llength $timed] != [llength $points] || $worst eq ""} {
      error "no arc or path at $pin"
    }
    set required [expr {[$worst data_required_time] * 1e12}]
    puts $channel [list path $label [lindex $points 0 0] $pin [format %.3f [expr {$required - $arrival}]] \
      [format %.3f $launch] [picoseconds [$worst target_clk_delay]] [picoseconds [$worst margin]] \
      [format %.3f $arrival] [format %.3f $required] [format %.3f [get_property $worst slack]] \
      [launch_clock [timing_pin [lindex $points 0 0]]]]
    foreach point $timed {
      puts $channel [list point {*}[lrange $point 0 1] [format %.3f [lindex $point 2]]]
    }
  }

  # Check the arc sum against a search through every pin on a few paths
  proc check_retime {paths count} {
    foreach record [lrange $paths 0 [expr {$count - 1}]] {
      lassign $record label points
      set arguments [list -from [lindex $points 0 0]]
      foreach point [lrange $points 1 end-1] {
        lassign $point pin edge
        lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $pin
      }
      lassign [lindex $points end] pin edge
      lappend arguments [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] $pin
      set path_end [lindex [find_timing_paths {*}$arguments -path_delay max -corner slow] 0]
      if {$path_end eq ""} continue
      utl::info FLW 954 [format "path %d searched: arrival %.1f ps, slack %.1f ps" $label \
        [expr {[$path_end data_arrival_time] * 1e12}] [get_property $path_end slack]]
    }
  }

  # Route globally again as the global route stage did. Guides read from
  # its file or database give no parasitics estimate (GRT-0008).
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route
  progress "routed globally"

  # Write the global route length by layer of every net. The router gives
  # one figure for each layer of the technology, cut layers included.
  set dbu [$block getDbUnitsPerMicron]
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    lappend layers [$layer getName]
  }
  set channel [open $out/nets_global_route.tsv w]
  puts $channel [join [concat net $layers] "\t"]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[catch {grt::route_layer_lengths $net} lengths]} {
      utl::error FLW 953 "no global route lengths for [$net getName]: $lengths"
    }
    set row [list [$net getName]]
    foreach length $lengths {
      lappend row [format %.3f [expr {double($length) / $dbu}]]
    }
    puts $channel [join $row "\t"]
  }
  close $channel
  progress "global route lengths written to $out/nets_global_route.tsv"

  # Time the global route estimate
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
  progress "estimated from the global route"
  worst_setup "global route estimate"
  set channel [open $out/paths_global_route.txt w]
  set missing [retime $channel $paths]
  close $channel
  progress "[llength $paths] paths timed again on the global route estimate, $missing not found"
  check_retime $paths 3

  # Time the placement estimate, with the clock wires on M5 as the clock
  # tree stage had them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/placement.spef
  progress "estimated from placement"
  worst_setup "placement estimate"
  set channel [open $out/paths_placement.txt w]
  set missing [retime $channel $paths]
  close $channel
  progress "[llength $paths] paths timed again on the placement estimate, $missing not found"
  check_retime $paths 3

  # Estimate again with the figures that scripts/correlate.py fitted
  if {[file exists $out/fitted_rc.tcl]} {
    source $out/fitted_rc.tcl
    estimate_parasitics -global_routing
    worst_setup "global route estimate, fitted figures"
    set channel [open $out/paths_global_route_fitted.txt w]
    retime $channel $paths
    close $channel
    estimate_parasitics -placement
    worst_setup "placement estimate, fitted figures"
    set channel [open $out/paths_placement_fitted.txt w]
    retime $channel $paths
    close $channel
    progress "paths timed again with the fitted figures"
  }
}

progress "done"
