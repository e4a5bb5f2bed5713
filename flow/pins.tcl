# kilgore_rfo pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the band between the macro rows and the south pin gap
set band_low 0
set band_high [$die yMax]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
    lappend macros $inst
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {g_half\\?\[1\\?\]} [$inst getName]]} {
    set gap_end [$box xMin]
  }
}
set gap_start 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] <= $gap_end} {
    set gap_start [expr {max($gap_start, [$box xMax])}]
  }
}
set band_low [expr {$band_low / double($dbu) + 2.0}]
set band_high [expr {$band_high / double($dbu) - 2.0}]
set gap_start [expr {$gap_start / double($dbu) + 1.0}]
set gap_end [expr {$gap_end / double($dbu) - 1.0}]

# Sort the ports by edge
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match mesh_* $name]} {
    lappend west $name
  } elseif {[string match llc_* $name]} {
    lappend east $name
  } elseif {$name ne "clk"} {
    lappend south $name
  }
}

# Put the clock in the middle of the south gap
set middle [expr {round(($gap_start + $gap_end) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $middle 0.042] -pin_size {0.024 0.084}

set_io_pin_constraint -pin_names $west -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $south -region bottom:$gap_start-$gap_end
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
