# Release 1.1 ECO: route of the changed nets among the held start wires

set ::clock_tree_built 1
set place_dir $::env(ECO_PLACE_DIR)
set eco_dir $::env(ECO_DIR)
# The first round starts from the placed database and routes the changed
# nets and the start nets that cross the new cells; a later round starts
# from the previous round's routed database and routes again the nets that
# the router's checker listed there (eco/route_rounds.sh)
set flow_input $place_dir/placed.odb
set changed_file $place_dir/changed_nets.txt
set hold_file $place_dir/hold.tcl
set release_file ""
if {[info exists ::env(ECO_ROUTE_INPUT)]} {
  set flow_input $::env(ECO_ROUTE_INPUT)
  set changed_file $::env(ECO_ROUTE_CHANGED)
  set hold_file $::env(ECO_ROUTE_HOLD)
  set release_file $::env(ECO_ROUTE_RELEASE)
}
source flow/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]

proc say {line} {
  puts "eco: $line"
}

# Read the nets that the patch changed
set changed {}
set file [open $changed_file]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1121 "the placed database has no net $name"
  }
  lappend changed $net
}
close $file
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
if {$guided != [llength $changed]} {
  utl::error FLW 1122 "$guided nets have guides, but [llength $changed] changed"
}

# A copy of the placed database keeps the start wires as they are; the
# routed wires of the changed nets are copied into it at the end
set kept_db [odb::dbDatabase_create]
odb::read_db $kept_db $flow_input
set kept_block [[$kept_db getChip] getBlock]
set kept_tech [$kept_db getTech]

# Hold every other routed net: its wires become fixed special wiring in
# this session's database, so that the router can neither move nor rip
# them, and its pins are cut from it there, since the router stops with
# DRT-0300 after its last pass on pins of special nets, which it gives no
# access point. In run eco_r04 the router ripped start nets to mend its markers.
# The nets whose wires on M1 or M2 cross the new cells are released instead and routed again within guides
# drawn over their old wires, because in run eco_r05 the router left
# shorts at the new cells' pins among the held wires there.
set shapes {}
proc h {name} {
  global hold_name hold_shapes
  set hold_name $name
  set hold_shapes {}
}
proc r {layer x1 y1 x2 y2} {
  global hold_shapes
  lappend hold_shapes [list r $layer $x1 $y1 $x2 $y2]
}
proc v {name x y} {
  global hold_shapes
  lappend hold_shapes [list v $name $x $y]
}
proc e {} {
  global shapes hold_name hold_shapes
  dict set shapes $hold_name $hold_shapes
}
source $hold_file

# Zones around the new cells
set halo 0
set zones {}
set file [open $place_dir/new_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1137 "the placed database has no new cell $name"
  }
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
close $file
proc in_zone {x1 y1 x2 y2} {
  global zones
  foreach zone $zones {
    lassign $zone zx1 zy1 zx2 zy2
    if {$x1 < $zx2 && $x2 > $zx1 && $y1 < $zy2 && $y2 > $zy1} { return 1 }
  }
  return 0
}
set released {}
if {$release_file eq ""} {
  dict for {name net_shapes} $shapes {
    foreach shape $net_shapes {
      lassign $shape kind layer x1 y1 x2 y2
      if {$kind eq "r" && $layer in {M1 M2} && [in_zone $x1 $y1 $x2 $y2]} {
        lappend released $name
        break
      }
    }
  }
  say "[llength $released] start nets cross the new cells and are routed again"
} else {
  set file [open $release_file]
  foreach name [split [string trim [read $file]] \n] {
    if {![dict exists $shapes $name]} {
      utl::error FLW 1138 "the net $name that the checker listed has no held wires"
    }
    lappend released $name
  }
  close $file
  if {![llength $released]} {
    utl::error FLW 1139 "$release_file lists no net to route again"
  }
  say "[llength $released] nets of the checker's markers are routed again"
}

# Guides over a released net's old wires, snapped to the global route's cells
set grid_x [lindex [[$block getGCellGrid] getGridX] 1]
set grid_y [lindex [[$block getGCellGrid] getGridY] 1]
# A later round widens each guide by ECO_GUIDE_MARGIN cells on every side,
# since both nets of a marker then share the room of their old wires
set guide_margin 0
if {[info exists ::env(ECO_GUIDE_MARGIN)]} { set guide_margin $::env(ECO_GUIDE_MARGIN) }
set die_box [$block getDieArea]
proc snap_guide {net layer x1 y1 x2 y2} {
  global grid_x grid_y tech guide_margin die_box
  set gx1 [expr {max([$die_box xMin], ($x1 / $grid_x - $guide_margin) * $grid_x)}]
  set gy1 [expr {max([$die_box yMin], ($y1 / $grid_y - $guide_margin) * $grid_y)}]
  set gx2 [expr {min([$die_box xMax], (($x2 + $grid_x - 1) / $grid_x + $guide_margin) * $grid_x)}]
  set gy2 [expr {min([$die_box yMax], (($y2 + $grid_y - 1) / $grid_y + $guide_margin) * $grid_y)}]
  if {$layer eq "M1"} { set layer M2 }
  set guide_layer [$tech findLayer $layer]
  odb::dbGuide_create $net $guide_layer $guide_layer [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0
}
set via_layers {}
proc via_layers {name} {
  global tech block via_layers
  if {![dict exists $via_layers $name]} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [$block findVia $name] }
    if {$via eq "NULL"} {
      utl::error FLW 1129 "no via $name"
    }
    dict set via_layers $name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [dict get $via_layers $name]
}
set rerouted $changed
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1128 "the placed database has no net $name"
  }
  foreach shape [dict get $shapes $name] {
    if {[lindex $shape 0] eq "r"} {
      lassign $shape kind layer x1 y1 x2 y2
      snap_guide $net $layer $x1 $y1 $x2 $y2
    } else {
      lassign $shape kind via x y
      foreach layer [via_layers $via] {
        snap_guide $net $layer $x $y [expr {$x + 1}] [expr {$y + 1}]
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  dict unset shapes $name
  lappend rerouted $net
}

# Hold the rest
set vias {}
proc find_via {name} {
  global tech block vias
  if {![dict exists $vias $name]} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [$block findVia $name] }
    dict set vias $name $via
  }
  return [dict get $vias $name]
}
set held 0
dict for {name net_shapes} $shapes {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1128 "the placed database has no net $name to hold"
  }
  set swire [odb::dbSWire_create $net FIXED]
  foreach shape $net_shapes {
    if {[lindex $shape 0] eq "r"} {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    } else {
      lassign $shape kind via x y
      odb::dbSBox_create $swire [find_via $via] $x $y NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  incr held
}
unset shapes
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr regular }
}
say "held $held nets as fixed wiring; $regular regular nets keep a wire"
if {$regular} {
  utl::error FLW 1130 "$regular regular nets still carry wires"
}

# Route the guided nets alone
# A round that ends with markers leaves them to the next: the router's
# checker lists both nets of each (eco/check_route.tcl), and the next round
# routes them again. Passes beyond 20 only moved the same few markers in
# run eco_r11.
detailed_route -output_drc $eco_dir/route_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1 -droute_end_iter 20
set markers [llength [regexp -all -inline -line {^violation type} [read [open $eco_dir/route_drc.rpt]]]]
say "detailed routing ended with $markers markers in [expr {[clock seconds] - $started}] s"
if {$markers} {
  say "$markers markers are left to the checker and the next round"
}
foreach net $rerouted {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    utl::error FLW 1127 "the changed net [$net getName] is left unrouted"
  }
}

# Copy each routed wire into the kept database, through the DEF of this
# session as a DEF reader would rebuild it
set file [open $eco_dir/rerouted_nets.txt w]
foreach net $rerouted {
  puts $file [$net getName]
}
close $file
write_def $eco_dir/routed_held.def
exec python3 eco/copy_wires.py $eco_dir/routed_held.def $eco_dir/rerouted_nets.txt $eco_dir/copy_wires.tcl >@ stdout 2>@ stderr

source eco/wire_encoder.tcl
set copied 0
source $eco_dir/copy_wires.tcl

# Each copy must have the length of the routed wire
foreach net $rerouted {
  set copy [[$kept_block findNet [$net getName]] getWire]
  if {$copy eq "NULL" || [$copy length] != [[$net getWire] length]} {
    utl::error FLW 1136 "the copy of [$net getName] differs from its routed wire"
  }
}
say "copied the wires of $copied nets into the kept database: [llength $changed] changed, [llength $released] released"
foreach net [$kept_block getNets] {
  $net clearGuides
}
odb::write_db $kept_db $eco_dir/routed.odb
say "routed database written in [expr {[clock seconds] - $started}] s"
