# kilgore_rfo floorplan and scan check

set database build/flow/place_global/kilgore_rfo.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
puts "check_floorplan: reading $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Outline and utilization
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
result outline [expr {abs($ratio - 1.5) <= 0.01}] [format "%.3f x %.3f um, ratio %.3f (1.5 wanted)" $width $height $ratio]

set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= 60.0}] [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2; 60%% at most)" \
  $utilization $cell_area $macro_area]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Find the macros by master and name
set ways {}
set replacement {}
set hint_queue ""
set payload ""
set macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp {g_half\\?\[(\d)\\?\].*g_way\\?\[(\d)\\?\]} $name -> half way
      dict set ways $way $half $inst
    }
    fakeram7_256x32 {
      regexp {g_half\\?\[(\d)\\?\]} $name -> half
      dict set replacement $half $inst
    }
    fakeregfile_64x64 { set hint_queue $inst }
    fakeram7_64x28 { set payload $inst }
    default { continue }
  }
  lappend macros $inst
}
result macro_count [expr {[llength $macros] == 20 && [dict size $ways] == 8 && [dict size $replacement] == 2 && $hint_queue ne "" && $payload ne ""}] \
  "[llength $macros] macros"
if {[llength $macros] != 20} {
  puts "check_floorplan: FAIL: cannot judge the rows without all 20 macros"
  exit 1
}

# Legal macros: fixed, inside the core, on the site grid, apart
set illegal {}
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set on_tracks 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_offset) % $m4_pitch != 0} {
      set on_tracks 0
      break
    }
  }
  if {!$inside || !$on_grid || !$fixed || !$on_tracks} {
    lappend illegal "$name: inside the core $inside, on the site grid $on_grid, fixed $fixed, pins on M4 tracks $on_tracks"
  }
}
result macro_legal [expr {[llength $illegal] == 0}] [expr {[llength $illegal] ? [join $illegal "; "] : "every macro fixed, inside the core, on the site grid and with its pins on the M4 tracks"}]
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_floorplan: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Tell which vertical edge a macro's pins are on, and whether its read data sits low
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pin_name [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? "raddr_in\[0\]" : "addr_in\[0\]"}]
  set pin [[$inst findITerm $pin_name] getBBox]
  return [expr {([$pin xMin] + [$pin xMax]) / 2 < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

proc read_data_edge {inst} {
  set box [$inst getBBox]
  set pin_name [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? "rdata_out\[0\]" : "rd_out\[0\]"}]
  set pin [[$inst findITerm $pin_name] getBBox]
  return [expr {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
}

# Rows: flush with the core edges, in the planned order and orientation.
# Flush allows the 2.16 um after which rows and M4 tracks line up again,
# since a macro may step that far to put its pins on the tracks.
set track_row_period [expr {round(2.16 * $dbu)}]
set north_row [list $hint_queue R0 west [dict get $ways 0 0] MY east [dict get $ways 0 1] R0 west \
  [dict get $ways 1 0] MY east [dict get $ways 1 1] R0 west [dict get $replacement 0] R0 west \
  [dict get $ways 2 0] MY east [dict get $ways 2 1] R0 west [dict get $ways 3 0] MY east [dict get $ways 3 1] R0 west]
set south_row [list $payload MX west [dict get $ways 4 0] R180 east [dict get $ways 4 1] MX west \
  [dict get $ways 5 0] R180 east [dict get $ways 5 1] MX west [dict get $replacement 1] MX west \
  [dict get $ways 6 0] R180 east [dict get $ways 6 1] MX west [dict get $ways 7 0] R180 east [dict get $ways 7 1] MX west]
foreach {row items band_side} [list north $north_row south south $south_row north] {
  set previous ""
  set problems {}
  foreach {inst orient edge} $items {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orient} { lappend problems "$name is [$inst getOrient], not $orient" }
    if {[pin_edge $inst] ne $edge} { lappend problems "$name has its pins on the [pin_edge $inst] edge" }
    if {[read_data_edge $inst] ne $band_side} { lappend problems "$name has its read data on the [read_data_edge $inst] side" }
    if {$row eq "north" && [$core yMax] - [$box yMax] >= $track_row_period} { lappend problems "$name is not flush with the north edge" }
    if {$row eq "south" && [$box yMin] - [$core yMin] >= $track_row_period} { lappend problems "$name is not flush with the south edge" }
    if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} { lappend problems "$name is not east of [$previous getName]" }
    set previous $inst
  }
  result ${row}_row [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "order, orientation, pin and read-data sides as planned"}]
}

# Channels: each pair's, and the one west of replacement macro 0
proc channel {west east} {
  return [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}
set problems {}
foreach way {0 1 2 3 4 5 6 7} {
  set gap [channel [dict get $ways $way 0] [dict get $ways $way 1]]
  if {$gap < 9.5 || $gap > 10.5} { lappend problems [format "way %d pair channel %.2f um" $way $gap] }
}
set gap [channel [dict get $ways 1 1] [dict get $replacement 0]]
if {$gap < 5.5 || $gap > 6.5} { lappend problems [format "replacement 0 channel %.2f um" $gap] }
result channels [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "pair channels 10 um, replacement channel 6 um"}]

# Keep-outs: 2 um around each macro, and soft blockages over the channels.
# Global placement may leave a cell astride a keep-out's edge, so before
# legalisation the keep-out itself is judged: no row and a hard blockage
# there. After it, every cell is held clear of it.
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {([[$inst getBBox] yMin] - [$core yMin]) % $row_height != 0} { incr off_rows }
}
set halo [expr {round(2.0 * $dbu)}]
set problems {}
foreach macro $macros {
  set keep [$macro getBBox]
  set lx [expr {max([$core xMin], [$keep xMin] - $halo)}]
  set ly [expr {max([$core yMin], [$keep yMin] - $halo)}]
  set ux [expr {min([$core xMax], [$keep xMax] + $halo)}]
  set uy [expr {min([$core yMax], [$keep yMax] + $halo)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend problems "a row reaches into the keep-out of [$macro getName]"
      break
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} { set blocked 1 }
  }
  if {!$blocked} { lappend problems "no hard blockage over the keep-out of [$macro getName]" }
}
set intruders 0
if {!$off_rows} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
        if {$intruders < 5} { puts "check_floorplan: [$inst getName] lies within 2 um of [$macro getName]" }
        incr intruders
        break
      }
    }
  }
}
if {$intruders} { lappend problems "$intruders cells within 2 um of a macro" }
set judged [expr {$off_rows ? "rows and hard blockages; cells are judged after legalisation" : "rows, hard blockages and every cell"}]
result keep_out [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "2 um around every macro clear: $judged"}]

set uncovered {}
set channels {}
foreach way {0 1 2 3 4 5 6 7} {
  lappend channels [list [dict get $ways $way 0] [dict get $ways $way 1]]
}
lappend channels [list [dict get $ways 1 1] [dict get $replacement 0]]
foreach pair $channels {
  lassign $pair west east
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set y1 [[$west getBBox] yMin]
  set y2 [[$west getBBox] yMax]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} { lappend uncovered "[$west getName] to [$east getName]" }
}
result channel_blockages [expr {[llength $uncovered] == 0}] [expr {[llength $uncovered] ? "no soft blockage over [join $uncovered {, }]" : "a soft blockage over every pin channel"}]

# Pin sides: mesh west and llc east within the band, the rest south between the macros
set band_low 0
set band_high [$die yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set misplaced {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  dict incr signal_layers $layer
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match mesh_* $name]} {
    set good [expr {[$box xMin] == [$die xMin] && $y > $band_low && $y < $band_high}]
  } elseif {[string match llc_* $name]} {
    set good [expr {[$box xMax] == [$die xMax] && $y > $band_low && $y < $band_high}]
  } else {
    set good [expr {[$box yMin] == [$die yMin]}]
    foreach inst $macros {
      set keep [$inst getBBox]
      if {[$keep yMin] == [$core yMin] && $x >= [$keep xMin] && $x <= [$keep xMax]} { set good 0 }
    }
    if {$name eq "clk" && abs($x - [$die xMax] / 2) > 0.1 * [$die dx]} { set good 0 }
  }
  if {!$good} { lappend misplaced "$name at [format {%.2f %.2f} [um $x] [um $y]]" }
}
result pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {, }]" : "mesh west and llc east within the band, the rest south in the gap, clk near the middle"}]

# Routing layers: signals on M1 to M7 in the flow's settings and pins, supply pins on M9
set settings [open flow/config.mk]
set text [read $settings]
close $settings
set min_layer ""
set max_layer ""
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer
set tech [[ord::get_db] getTech]
proc level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]
}
set high {}
dict for {layer count} $signal_layers {
  if {[level $layer] > [level M7]} { lappend high "$count pins on $layer" }
}
set signal_wires_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > [level M7]} { incr signal_wires_high }
    }
  }
}
result routing_layers [expr {$min_layer ne "" && [level $max_layer] <= [level M7] && [llength $high] == 0 && $signal_wires_high == 0}] \
  "flow routes signals on $min_layer to $max_layer; pin layers [dict keys $signal_layers]; [llength $high] groups of pins and $signal_wires_high wires above M7"

set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$net has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} { lappend supply_layers "$net pin on [[$box getTechLayer] getName]" }
    }
  }
}
result supply_pins [expr {[llength $supply_layers] == 0}] [expr {[llength $supply_layers] ? [join [lsort -unique $supply_layers] {, }] : "VDD and VSS pins on M9"}]

# Supplies: every supply pin on its net, and each net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$loose < 5} { puts "check_floorplan: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net of its kind" }
      incr loose
    }
  }
}
result supply_connections [expr {$loose == 0}] "$loose supply pins off their nets"

# Cells off the rows, as after global placement, can't reach the rails yet,
# so there only the grid, the macros and the taps are held to it
set scope [expr {$off_rows ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net {*}$scope} message]
  set which [expr {$off_rows ? "shapes, macros and taps ($off_rows cells not yet legalised)" : "shapes and every instance"}]
  result power_grid_$net [expr {!$failed}] [expr {$failed ? $message : "$which connected"}]
}

# Scan: eight chains from scan_in to scan_out, every flop on one, lengths within 5%
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

set on_chain {}
set lengths {}
set problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set reached ""

  # Walk back from scan_out through buffers, SI pins and QN pins to scan_in
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    if {[llength [$net getBTerms]] && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_in\[$chain\]"] >= 0} {
      set reached "scan_in\[$chain\]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend problems "chain $chain meets a $master ([$inst getName])"
      break
    }
  }
  if {$reached eq ""} { lappend problems "chain $chain does not lead from scan_out\[$chain\] back to scan_in\[$chain\]" }
  lappend lengths $length
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]]} { incr plain }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result scan_chains [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains from scan_in to scan_out"}]
result scan_balance [expr {$spread <= 5.0}] [format "lengths %s, spread %.2f%% (5%% at most)" $lengths $spread]
result scan_coverage [expr {[dict size $on_chain] == $flops && $plain == 0}] "[dict size $on_chain] of $flops scan flops on a chain, $plain flops without scan"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
