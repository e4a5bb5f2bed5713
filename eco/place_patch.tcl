# Release 1.1 ECO: patch cells placed into release 1.0's final database

set ::clock_tree_built 1
set flow_input $::env(ECO_START)
set patch_netlist $::env(ECO_PATCH_NETLIST)
set eco_dir $::env(ECO_DIR)
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]

proc say {line} {
  puts "eco: $line"
}

# Cell and net names of the database escape their brackets
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc must_find_inst {name} {
  set name [escaped $name]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "the start database has no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1102 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Nets reached from a net through buffers and inverters, each with its
# polarity (1 where it carries the value of the first net)
proc buffer_tree {net} {
  set found [dict create [$net getName] [list $net 1]]
  set queue [list [list $net 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current polarity
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next_polarity $polarity
      } elseif {[string match INV* $master]} {
        set next_polarity [expr {!$polarity}]
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $found [$output getName]]} continue
      dict set found [$output getName] [list $output $next_polarity]
      lappend queue [list $output $next_polarity]
    }
  }
  return $found
}

# The net of a tree with the wanted polarity, loads under the prefix and
# its driver nearest to a place
proc nearest_tree_net {tree polarity prefix place} {
  set best ""
  set best_distance 0
  dict for {name item} $tree {
    lassign $item net net_polarity
    if {$net_polarity != $polarity} continue
    set used 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match $prefix [[$iterm getInst] getName]]} { set used 1 }
    }
    set driver [driver_of $net]
    if {!$used || $driver eq ""} continue
    set d [distance [centre $driver] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 1103 "no net of polarity $polarity reaches cells $prefix"
  }
  return $best
}

# The net that an input port's buffers hand to the logic
proc port_logic_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1104 "the start database has no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set next ""
    set other 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set other 1
      }
    }
    if {$other || $next eq ""} { return $net }
    set net $next
  }
}

# Read the patch netlist
set file [open $patch_netlist]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text "" text
set cells {}
set aliases {}
foreach {match master name body} [regexp -all -inline {(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);} $text] {
  if {$master in {module input output wire}} continue
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    lappend pins $pin [string trim $net]
  }
  lappend cells [list [string trimleft $name \\] $master $pins]
}
foreach {match left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
  lappend aliases $left $right
}
set instance_count [regexp -all {\);} $text]
if {[llength $cells] + 1 != $instance_count} {
  utl::error FLW 1105 "read [llength $cells] cells from $patch_netlist, but it holds [expr {$instance_count - 1}]"
}
say "read [llength $cells] cells and [expr {[llength $aliases] / 2}] aliases from $patch_netlist"

# Anchors of the change in the start database
set rs_release [must_find_inst {u_resolve/rs_release$_SDFF_PN0_}]
set release_count [must_find_inst {u_regs/release_count[0]$_SDFF_PN0_}]
set write_pending [must_find_inst {u_regs/write_pending$_SDFF_PN0_}]
set init_flop [must_find_inst {u_filter/init_done$_SDFFE_PN0P_}]
set reset_flop [must_find_inst {reset_n$_DFF_P_}]
set regs_place [centre $release_count]
set resolve_place [centre $rs_release]

# Nets of the start database for the patch's inputs
set reset_tree [buffer_tree [pin_net $reset_flop QN]]
set init_tree [buffer_tree [pin_net $init_flop QN]]
set inputs [dict create \
  reset_resolve [nearest_tree_net $reset_tree 0 u_resolve/* $resolve_place] \
  reset_regs [nearest_tree_net $reset_tree 0 u_regs/* $regs_place] \
  init_done [nearest_tree_net $init_tree 0 u_regs/* $regs_place] \
  release_next [pin_net $rs_release D] \
  write_pending_n [pin_net $write_pending QN] \
  hsel [port_logic_net ahb_hsel] \
  hready [port_logic_net ahb_hready] \
  htrans_1 [port_logic_net {ahb_htrans[1]}] \
  hwrite [port_logic_net ahb_hwrite]]
foreach bit {0 1 2} {
  dict set inputs "op_n\[$bit\]" [pin_net [must_find_inst "u_resolve/dc_op\[[expr {66 + $bit}]\]\$_SDFF_PN0_"] QN]
}
foreach bit {0 1 2 3 4 5} {
  dict set inputs "write_offset_n\[$bit\]" [pin_net [must_find_inst "u_regs/write_offset\[$bit\]\$_SDFF_PN0_"] QN]
  dict set inputs "read_offset\[$bit\]" [port_logic_net "ahb_haddr\[[expr {$bit + 2}]\]"]
}
set read_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [must_find_inst "u_regs/ahb_hrdata\[$bit\]\$_SDFFE_PN0P_"]
  lappend read_flops $flop
  dict set inputs "hrdata_next_old\[$bit\]" [pin_net $flop D]
}
dict for {port net} $inputs {
  say "input $port: [$net getName]"
}

# Ports connected after placement: clocks, scan enables and scan inputs
proc deferred {net} {
  regexp {^(clk_resolve|clk_regs|scan_en_resolve|scan_en_regs|scan_chain_in\[\d+\])$} $net
}

# Resolve the aliases of the patch netlist
proc resolve_alias {name} {
  global alias_of
  set seen 0
  while {[info exists alias_of($name)] && $seen < 100} {
    set name $alias_of($name)
    incr seen
  }
  return $name
}
foreach {left right} $aliases {
  set alias_of($left) $right
}

# Remove the fill, and open the incremental global route before any edit
remove_fillers
global_route -start_incremental

# Name the patch cells as the resynthesised RTL names its registers
proc patch_name {name} {
  if {$name eq "rs_expiry"} {
    return "u_resolve/rs_expiry\$_SDFF_PP0_"
  }
  if {$name eq "c5_expiry"} {
    return "u_resolve/expiry_sent\$_SDFF_PN0_"
  }
  if {[regexp {^g_count\[(\d+)\]\.count_flop$} $name -> bit]} {
    return [escaped "u_regs/expiry_count\[$bit\]\$_SDFF_PN0_"]
  }
  regsub -all {[^A-Za-z0-9]} $name "" tag
  return "u_regs/eco_expiries_$tag"
}

# Create the cells and their nets
set new_insts {}
set deferred_pins {}
set new_nets {}
set changed_nets [dict create]
set flops {}
set output_nets {}
foreach cell $cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1106 "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master [patch_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1107 "could not create [patch_name $name]"
  }
  lappend new_insts $inst
  if {[string match SDFH* $master_name]} { lappend flops $inst }
  foreach {pin net_name} $pins {
    set net_name [resolve_alias $net_name]
    if {[deferred $net_name]} {
      dict set deferred_pins $inst $pin $net_name
      continue
    }
    if {[dict exists $inputs $net_name]} {
      set net [dict get $inputs $net_name]
    } else {
      regsub -all {[^A-Za-z0-9]} $net_name "_" tag
      set full "u_regs/eco_expiries_net$tag"
      if {[regexp {^hrdata_next\[(\d+)\]$} $net_name -> bit]} {
        set full [escaped "u_regs/eco_hrdata_next\[$bit\]"]
        dict set output_nets $bit $full
      }
      set net [$block findNet $full]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $full]
        lappend new_nets $net
      }
    }
    [$inst findITerm $pin] connect $net
    dict set changed_nets [$net getName] $net
  }
}
if {[dict size $output_nets] != 16} {
  utl::error FLW 1108 "the patch drives [dict size $output_nets] read data bits, expected 16"
}

# Feed each read data flop from the patch
set bit 0
foreach flop $read_flops {
  set iterm [$flop findITerm D]
  $iterm disconnect
  $iterm connect [$block findNet [dict get $output_nets $bit]]
  incr bit
}
say "created [llength $new_insts] cells ([llength $flops] flops) and [llength $new_nets] nets"

# Start each cell at the mean of the start cells that it connects to, then
# legalise the new cells alone
foreach inst $new_insts {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $new_insts $other_inst] >= 0} continue
      lassign [centre $other_inst] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  dict set start_place $inst [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : $regs_place}]
}
foreach round {1 2 3} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_insts $other_inst] >= 0} {
          lassign [dict get $start_place $other_inst] ox oy
        } else {
          lassign [centre $other_inst] ox oy
        }
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr count
      }
    }
    if {$count} {
      dict set start_place $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $start_place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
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
say "placed the new cells, [llength $locked] start cells locked"

# Whether a clock net reaches clk through buffers alone, with no clock gate
proc free_running {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Clock and scan enable of each new flop from its nearest start flop on
# the free-running tree
set start_flops {}
set free_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  if {![dict exists $free_clocks [$clock getName]]} {
    dict set free_clocks [$clock getName] [free_running $clock]
  }
  if {[dict get $free_clocks [$clock getName]]} {
    lappend start_flops $inst
  }
}
say "[llength $start_flops] start flops on [llength [lsearch -all [dict values $free_clocks] 1]] free-running clock nets"
if {![llength $start_flops]} {
  utl::error FLW 1111 "no start flop is clocked without a clock gate"
}
proc nearest_start_flop {inst} {
  global start_flops
  set best ""
  set best_distance 0
  foreach other $start_flops {
    set d [distance [centre $other] [centre $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}
foreach flop $flops {
  set neighbour [nearest_start_flop $flop]
  foreach pin {CLK SE} {
    set net [pin_net $neighbour $pin]
    [$flop findITerm $pin] connect $net
    dict set changed_nets [$net getName] $net
  }
  say "[$flop getName]: clock [[pin_net $flop CLK] getName] and scan enable [[pin_net $flop SE] getName] from [$neighbour getName]"
}

# Clock a new flop from the leaf of the start flop that launches its
# shortest path, where that flop runs free, so that hold on that path does
# not rest on the skew between two leaves
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach flop $flops {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins "[$flop getName]/D"] -corner fast] 0]
  if {$path eq ""} continue
  set launch_name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set launch [$block findInst [escaped $launch_name]]
  if {$launch eq "NULL" || [lsearch -exact $start_flops $launch] < 0} continue
  set clock [pin_net $launch CLK]
  if {$clock ne [pin_net $flop CLK]} {
    set iterm [$flop findITerm CLK]
    $iterm disconnect
    $iterm connect $clock
    dict set changed_nets [$clock getName] $clock
    say "[$flop getName]: clock [$clock getName] from its launching flop $launch_name"
  }
}

# Stitch each group of new flops into the chain at the start flop nearest
# to it, in a nearest-neighbour walk. The groups are even, so every chain
# keeps its output polarity.
proc chain_next {flop} {
  set net [pin_net $flop QN]
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  return ""
}
foreach group [list \
    [lmap flop $flops {if {[string match u_resolve/* [$flop getName]]} {set flop} else continue}] \
    [lmap flop $flops {if {[string match u_regs/* [$flop getName]]} {set flop} else continue}]] {
  if {[llength $group] % 2} {
    utl::error FLW 1109 "an odd group of [llength $group] new flops would invert its chain's output"
  }
  set best ""
  set best_distance 0
  foreach other $start_flops {
    if {[chain_next $other] eq ""} continue
    set d [distance [centre $other] [centre [lindex $group 0]]]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  set next_si [chain_next $best]
  set order {}
  set left $group
  set current $best
  while {[llength $left]} {
    set pick ""
    set pick_distance 0
    foreach flop $left {
      set d [distance [centre $flop] [centre $current]]
      if {$pick eq "" || $d < $pick_distance} {
        set pick $flop
        set pick_distance $d
      }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set current $pick
  }
  $next_si disconnect
  set previous $best
  foreach flop $order {
    set net [pin_net $previous QN]
    [$flop findITerm SI] connect $net
    dict set changed_nets [$net getName] $net
    set previous $flop
  }
  set net [pin_net $previous QN]
  $next_si connect $net
  dict set changed_nets [$net getName] $net
  say "stitched [llength $order] flops after [$best getName], before [[$next_si getInst] getName]"
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 1110 "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}

# Repair hold at the new flops' inputs on the placement estimate at the
# fast corner, with the flow's 20 ps margin. Buffers go on the new cells'
# own input pins, so that no start path is slowed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_margin 20
set hold_buffers {}
foreach flop $flops {
  foreach pin_name {D SI} {
    set pin [get_pins "[$flop getName]/$pin_name"]
    for {set round 0} {$round < 6} {incr round} {
      set path [lindex [find_timing_paths -path_delay min -to $pin -corner fast] 0]
      if {$path eq ""} break
      set slack [get_property $path slack]
      if {$slack >= $hold_margin} break
      set boundary ""
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "input"} continue
        set inst [$block findInst [escaped [get_full_name [get_cells -of_objects $point_pin]]]]
        if {$inst ne "NULL" && [lsearch -exact $new_insts $inst] >= 0} {
          set boundary $point_pin
          set boundary_iterm [$inst findITerm [get_property $point_pin lib_pin_name]]
          break
        }
      }
      if {$boundary eq ""} {
        utl::warn FLW 1112 [format "hold of %.1f ps at %s has no new cell input to delay" $slack [get_full_name $pin]]
        break
      }
      set old_net [$boundary_iterm getNet]
      set name u_regs/eco_expiries_hold_[llength $hold_buffers]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $boundary_iterm disconnect
      [$buffer findITerm A] connect $old_net
      [$buffer findITerm Y] connect $new_net
      $boundary_iterm connect $new_net
      $buffer setLocation {*}[[$boundary_iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      lappend hold_buffers $buffer
      lappend new_insts $buffer
      dict set changed_nets [$old_net getName] $old_net
      dict set changed_nets [$new_net getName] $new_net
      say [format "hold %.1f ps at %s: %s before %s" $slack [get_full_name $pin] $name [get_full_name $boundary]]
      estimate_parasitics -placement
    }
  }
}
if {[llength $hold_buffers]} {
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $hold_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  estimate_parasitics -placement
}
foreach flop $flops {
  foreach pin_name {D SI} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins "[$flop getName]/$pin_name"] -corner fast] 0]
    if {$path ne ""} {
      say [format "hold at %s/%s: %.1f ps (estimate)" [$flop getName] $pin_name [get_property $path slack]]
    }
  }
}
say "[llength $hold_buffers] hold buffers"

# Take the wires off every changed net and keep the guides of those nets
# alone, so that the detailed router routes them among the start wires
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]]} {
    $net clearGuides
  }
}
global_route -end_incremental -verbose
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
say "$guided nets have guides, [dict size $changed_nets] changed"

# Write the lists of new cells and changed nets, and the placed database
set file [open $eco_dir/new_cells.txt w]
foreach inst $new_insts {
  puts $file [$inst getName]
}
close $file
set file [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $file $name
}
close $file
say "[dict size $changed_nets] nets changed, in [expr {[clock seconds] - $started}] s"
write_db $eco_dir/placed.odb
