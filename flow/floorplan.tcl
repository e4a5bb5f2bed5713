# kilgore_rfo floorplan

set flow_input build/flow/synth/kilgore_rfo.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Find the macros by master and instance name
set ways {}
set replacement {}
set hint_queue {}
set payload {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeram_256x64 {
      if {![regexp {g_half\\?\[(\d)\\?\].*g_way\\?\[(\d)\\?\]} $name -> half way]} {
        utl::error FLW 101 "filter macro $name has no set half and way in its name"
      }
      dict set ways $way $half $inst
    }
    fakeram7_256x32 {
      if {![regexp {g_half\\?\[(\d)\\?\]} $name -> half]} {
        utl::error FLW 102 "replacement macro $name has no set half in its name"
      }
      dict set replacement $half $inst
    }
    fakeregfile_64x64 { lappend hint_queue $inst }
    fakeram7_64x28 { lappend payload $inst }
  }
}
set found [expr {[llength [concat {*}[dict values $ways]]] / 2}]
if {$found != 16 || [dict size $replacement] != 2 || [llength $hint_queue] != 1 || [llength $payload] != 1} {
  utl::error FLW 103 "expected 16 filter, 2 replacement, 1 hint queue and 1 payload macro; found $found, [dict size $replacement], [llength $hint_queue], [llength $payload]"
}
set hint_queue [lindex $hint_queue 0]
set payload [lindex $payload 0]

# Measure cells and macros, counting each flop at its scan twin's area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  if {[regexp {^(BUF|HB|TIE)} [$master getName]]} { incr buffers }
  if {[string match *_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# Size the outline at 54% utilization, 1.5 times as wide as it is tall
set utilization 0.54
if {[info exists ::env(FLOORPLAN_OUTLINE)] && [llength $::env(FLOORPLAN_OUTLINE)] == 2} {
  lassign $::env(FLOORPLAN_OUTLINE) width height
  set outline_source "given"
} else {
  set height [expr {sqrt(($scan_area + $macro_area) / $utilization / 1.5)}]
  set width [expr {1.5 * $height}]
  set outline_source "derived"
}
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($width / $site_width) * $site_width}]
utl::info FLW 104 [format "cells %d, %d without buffers and ties, %.1f%% SLVT; %.0f um2 (%.0f um2 with scan flops), macros %.0f um2" \
  $cell_count [expr {$cell_count - $buffers}] [expr {100.0 * $slvt / $cell_count}] $cell_area $scan_area $macro_area]
utl::info FLW 105 [format "outline %s: %.3f x %.3f um, %.1f%% utilization with scan flops" \
  $outline_source $width $height [expr {100.0 * ($scan_area + $macro_area) / ($width * $height)}]]

# Keep one row between core and die, so the edge rows' rails lie inside the die
set margin $row_height
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Split the tie cells' fanout
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Row and channel dimensions
set pair_channel 10.0
set replacement_channel 6.0
set halo 2.0

# Leave a south gap wide enough for the south pins at two M5 tracks each
set south_pins 0
foreach bterm [$block getBTerms] {
  if {![string match mesh_* [$bterm getName]] && ![string match llc_* [$bterm getName]]} {
    incr south_pins
  }
}
set south_gap [expr {$south_pins * 2 * 0.048 + 2.0}]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Tell whether an M4 track runs through the centre of every signal pin of
# a macro. The rows' 0.27 um grid and the M4 pitch of 0.048 um meet only
# every 2.16 um, so a macro on a row can have its pins off the tracks, and
# a wire on a track that misses a pin's centre by 6 nm is too close to the
# next pin (DRT-0255 in run route_r02).
proc on_tracks {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $offset) % $pitch != 0} {
      return 0
    }
  }
  return 1
}

# Place one macro with its lower-left corner at x y, stepping a row at a
# time (down for step -1, up for 1) until its pins lie on the M4 tracks
proc put {inst x y orient {step 1}} {
  global row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set tries 0
  while {![on_tracks $inst]} {
    if {[incr tries] > 8} {
      utl::error FLW 109 "no row puts the pins of [$inst getName] on the M4 tracks"
    }
    set y [expr {$y + $step * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 106 [format "%-10s %-6s at %8.3f %8.3f  %s" [[$inst getMaster] getName] $orient $x $y [$inst getName]]
}

# Lay out a row west to east: items are macros with their orientation, or
# gaps in um. A north row is given by its top edge, each macro hanging from it
# on the row grid.
proc lay_row {items x y {side south}} {
  global site_width row_height margin
  foreach {item orient} $items {
    if {$item eq "gap"} {
      set x [snap [expr {$x + $orient}] $site_width]
      continue
    }
    set bottom $y
    if {$side eq "north"} {
      set drop [expr {$y - $margin - [[$item getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set bottom [expr {$margin + floor($drop / $row_height + 1e-6) * $row_height}]
    }
    put $item $x $bottom $orient [expr {$side eq "north" ? -1 : 1}]
    set x [snap [expr {$x + [width_of $item]}] $site_width]
  }
  return $x
}

proc lay_width {items} {
  global site_width
  set x 0.0
  foreach {item orient} $items {
    if {$item eq "gap"} {
      set x [snap [expr {$x + $orient}] $site_width]
    } else {
      set x [snap [expr {$x + [width_of $item]}] $site_width]
    }
  }
  return $x
}

# North row: pins of each pair face its channel, read data faces the band
set north {}
lappend north $hint_queue R0
foreach way {0 1} {
  lappend north [dict get $ways $way 0] MY gap $pair_channel [dict get $ways $way 1] R0
}
lappend north gap $replacement_channel [dict get $replacement 0] R0
foreach way {2 3} {
  lappend north [dict get $ways $way 0] MY gap $pair_channel [dict get $ways $way 1] R0
}

# South row, mirrored about x, with the pin gap in the middle
set south_west {}
lappend south_west $payload MX
foreach way {4 5} {
  lappend south_west [dict get $ways $way 0] R180 gap $pair_channel [dict get $ways $way 1] MX
}
set south_east {}
lappend south_east [dict get $replacement 1] MX
foreach way {6 7} {
  lappend south_east [dict get $ways $way 0] R180 gap $pair_channel [dict get $ways $way 1] MX
}

set north_width [lay_width $north]
set south_width [expr {[lay_width $south_west] + [snap $south_gap $site_width] + [lay_width $south_east]}]
set north_strip [expr {($core_width - $north_width) / 2}]
set south_strip [expr {($core_width - $south_width) / 2}]
utl::info FLW 107 [format "north row %.2f um, strips %.2f um; south row %.2f um with a %.2f um pin gap, strips %.2f um" \
  $north_width $north_strip $south_width $south_gap $south_strip]
if {$south_strip < 0 || $north_strip < 0} {
  utl::error FLW 108 "the macro rows do not fit the outline: move the small macros into the strips and review the floorplan"
}

# Place the rows flush with the south and north core edges
lay_row $north [expr {$margin + [snap $north_strip $site_width]}] [expr {$height - $margin}] north
set gap_start [lay_row $south_west [expr {$margin + [snap $south_strip $site_width]}] $margin]
set gap_end [snap [expr {$gap_start + $south_gap}] $site_width]
lay_row $south_east $gap_end $margin

# Keep standard cells off the macros' edges: no rows there, and a hard
# blockage so global placement stays out too
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list [expr {max($margin, [$box xMin] / double($dbu) - $halo)}] \
    [expr {max($margin, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($width - $margin, [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($height - $margin, [$box yMax] / double($dbu) + $halo)}]]
}

# Keep placement out of the pin channels, leaving them to repair buffers
proc channel_blockage {west east} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x1 [expr {[$west_box xMax] / double($dbu)}]
  set x2 [expr {[$east_box xMin] / double($dbu)}]
  set y1 [expr {max([$west_box yMin], [$east_box yMin]) / double($dbu)}]
  set y2 [expr {min([$west_box yMax], [$east_box yMax]) / double($dbu)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
foreach way {0 1 2 3 4 5 6 7} {
  channel_blockage [dict get $ways $way 0] [dict get $ways $way 1]
}
channel_blockage [dict get $ways 1 1] [dict get $replacement 0]
channel_blockage [dict get $ways 5 1] [dict get $replacement 1]

# Pins
source flow/pins.tcl

# Record the sizes for the run records
file mkdir build/flow/floorplan
set record [open build/flow/floorplan/outline.txt w]
puts $record [format "cells %d\nlogic_cells %d\nslvt_pct %.1f" $cell_count [expr {$cell_count - $buffers}] [expr {100.0 * $slvt / $cell_count}]]
puts $record [format "cell_area_um2 %.1f\nscan_cell_area_um2 %.1f\nmacro_area_um2 %.1f" $cell_area $scan_area $macro_area]
puts $record [format "outline %s\nwidth_um %.3f\nheight_um %.3f" $outline_source $width $height]
puts $record [format "north_strip_um %.2f\nsouth_strip_um %.2f\nsouth_gap_um %.2f" $north_strip $south_strip $south_gap]
close $record

write_db build/flow/floorplan/kilgore_rfo.odb
