# Release 1.2: spare gates placed into release 1.1's final database

set ::clock_tree_built 1
set flow_input $::env(SPARES_START)
set eco_dir $::env(ECO_DIR)
set pitch_um $::env(SPARES_PITCH)
set tight_file $::env(SPARES_TIGHT)
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]

proc say {line} {
  puts "spares: $line"
}

# Take out the fill, and open the incremental global route before any edit
remove_fillers
global_route -start_incremental

# Write the core, rows, blockages and cells for the planner
set file [open $eco_dir/geometry.txt w]
set core [$block getCoreArea]
puts $file "dbu $dbu"
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $file "row $x $y [$row getSiteCount] [$site getWidth] [$site getHeight] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$blockage isSoft] ? "soft" : "hard"}]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [[$inst getMaster] getType]
  puts $file "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind"
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    puts $file "halo [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
  }
}
close $file

# Write the masters' widths, then plan the groups over the start wires
set kinds {
  inv2 INVx2_ASAP7_75t_L
  inv4 INVx4_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  nand3 NAND3x1_ASAP7_75t_L
  nor3 NOR3x1_ASAP7_75t_L
  nand4 NAND4xp75_ASAP7_75t_L
  nor4 NOR4xp75_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}
set file [open $eco_dir/kinds.txt w]
foreach {kind master_name} $kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1201 "no cell $master_name in the libraries"
  }
  puts $file "$kind $master_name [$master getWidth]"
}
close $file
write_def $eco_dir/start.def
exec python3 eco/spares/plan_spares.py $platform/lef/asap7_tech_1x_201209.lef $eco_dir/geometry.txt $eco_dir/kinds.txt $eco_dir/start.def \
  $tight_file $pitch_um $eco_dir/plan.txt >@ stdout 2>@ stderr

# Create the groups: every input on the group's tie cell, outputs open
set new_insts {}
set tie_nets [dict create]
set planned [dict create]
set file [open $eco_dir/plan.txt]
foreach line [split [string trim [read $file]] \n] {
  if {[string match #* $line]} continue
  lassign $line name master_name x y orient group
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1202 "could not create $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  dict set planned $name [list $x $y]
  if {![dict exists $tie_nets $group]} {
    # The net takes "low", since the tie cell already has the name ${group}_tie
    dict set tie_nets $group [odb::dbNet_create $block ${group}_low]
  }
}
close $file
foreach inst $new_insts {
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
  set net [dict get $tie_nets $group]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set is_tie [string match *TIELO* [[$inst getMaster] getName]]
    if {$is_tie && [$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {!$is_tie && [$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}
global_connect
say "created [llength $new_insts] cells in [dict size $tie_nets] groups"

# Legalise with every start cell locked; the planned places are legal, so
# no spare may move
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst $new_insts {
  if {[$inst getLocation] ne [dict get $planned [$inst getName]]} {
    incr moved
    say "[$inst getName] moved from [dict get $planned [$inst getName]] to [$inst getLocation]"
  }
}
if {$moved} {
  utl::error FLW 1203 "$moved spares left their planned places"
}
say "placed the spares, [llength $locked] start cells locked"

# Guide the tie nets alone, so that the detailed router routes them among the start wires
foreach net [$block getNets] {
  if {![dict exists $tie_nets [regsub {_low$} [$net getName] ""]] || ![string match spare_*_low [$net getName]]} {
    $net clearGuides
  }
}
global_route -end_incremental -verbose
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
if {$guided != [dict size $tie_nets]} {
  utl::error FLW 1204 "$guided nets have guides, but [dict size $tie_nets] tie nets were created"
}

# Write the lists of new cells and changed nets, and the placed database
set file [open $eco_dir/new_cells.txt w]
foreach inst $new_insts {
  puts $file [$inst getName]
}
close $file
set file [open $eco_dir/changed_nets.txt w]
foreach name [lsort [lmap net [dict values $tie_nets] {$net getName}]] {
  puts $file $name
}
close $file
say "[dict size $tie_nets] tie nets to route, in [expr {[clock seconds] - $started}] s"
write_db $eco_dir/placed.odb
