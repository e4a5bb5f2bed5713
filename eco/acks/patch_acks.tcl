# Release 1.1.2: acks with an ID of 64 or more queued as opcode 3

set ::clock_tree_built 1
set flow_input $::env(ACKS_START)
set eco_dir $::env(ECO_DIR)
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]

proc say {line} {
  puts "acks: $line"
}

# Cell and net names of the database escape their brackets
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc must_find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1401 "the start database has no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1402 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc is_flop {inst} {
  [$inst getMaster] isSequential
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

# What a gate input feeds inside the ingress unit: the flops that end its
# cone there and the nets on which the cone leaves the unit
proc ingress_cone {inst} {
  set ends {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[is_flop $current]} {
      lappend ends [$current getName]
      continue
    }
    set net [output_net $current]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set next [$iterm getInst]
      if {![string match u_mesh_in/* [$next getName]]} {
        lappend ends "net:[$net getName]"
        continue
      }
      lappend queue $next
    }
  }
  lsort -unique $ends
}

# Sort a load into the ack path (the ack buffer and the ack kind that
# leaves for the issue stage), the request path (the request and snoop
# buffers and the lookup that bypasses them) or the scan chain
proc load_path {iterm} {
  set inst [$iterm getInst]
  if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  set ack 0
  set request 0
  set other {}
  foreach end [ingress_cone $inst] {
    if {[string match {u_mesh_in/ack_store*} $end] || [string match {net:ack_kind*} $end]} {
      incr ack
    } elseif {[string match {u_mesh_in/buffer*} $end] || [string match {net:*lookup*} $end]} {
      incr request
    } else {
      lappend other $end
    }
  }
  if {[llength $other] || ($ack && $request) || (!$ack && !$request)} {
    utl::error FLW 1403 "[$inst getName] feeds neither the ack path nor the request path alone: $ack ack, $request request, [join $other { }]"
  }
  expr {$ack ? "ack" : "request"}
}

# The registered flit: opcode and the ID's top two bits
set opcode_flops {}
foreach bit {0 1} {
  lappend opcode_flops [must_find_inst "u_mesh_in/flit_opcode\[$bit\]\$_SDFF_PN0_"]
}
set id_high_n {}
foreach bit {6 7} {
  lappend id_high_n [pin_net [must_find_inst "u_mesh_in/flit_transaction\[$bit\]\$_SDFF_PN0_"] QN]
}

# The pins of a net's tree of buffers and inverters that take the ack
# path, each with the polarity that it sees (1 where it sees the flop's
# QN). A buffer or inverter whose loads all take the ack path is taken
# whole, so that no cell is left driving nothing.
proc split_loads {net polarity} {
  set ack {}
  set request 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      if {[load_path $iterm] eq "ack"} {
        lappend ack [list $iterm $polarity]
      } else {
        incr request
      }
      continue
    }
    set inverted [string match INV* [[$inst getMaster] getName]]
    lassign [split_loads [output_net $inst] [expr {$inverted ? !$polarity : $polarity}]] below below_request
    if {!$below_request} {
      lappend ack [list $iterm $polarity]
    } else {
      set ack [concat $ack $below]
      incr request $below_request
    }
  }
  list $ack $request
}

# Loads of each opcode bit on the ack path
set ack_loads [dict create]
foreach bit {0 1} flop $opcode_flops {
  lassign [split_loads [pin_net $flop QN] 1] loads request_count
  if {![llength $loads]} {
    utl::error FLW 1404 "opcode bit $bit reaches no ack path load"
  }
  dict set ack_loads $bit $loads
  foreach item $loads {
    lassign $item iterm polarity
    say "opcode bit $bit, polarity $polarity: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  say "opcode bit $bit: [llength $loads] ack path pins moved, $request_count request path and scan loads kept"
}

# Time the ack path through the moved pins on placement estimates, before
# and after the change; sign-off times the routed wires
proc report_ack_paths {when} {
  global ack_loads
  set through {}
  foreach item [concat {*}[dict values $ack_loads]] {
    set iterm [lindex $item 0]
    lappend through [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -through $through]
    foreach path $paths {
      say [format "%s, worst %s on the ack path at the %s corner: %.1f ps (estimate) to %s" $when \
        [dict get {max setup min hold} $kind] $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_ack_paths before

# Remove the fill, and open the incremental global route before any edit
remove_fillers
global_route -start_incremental

set changed_nets [dict create]
set new_insts {}
proc changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

# Gate each opcode bit with the ID's top bits: the ack path takes
# (opcode | ID[7] | ID[6]) where it saw the opcode, and its inverse where
# it saw the flop's QN
proc new_gate {master_name name inputs} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1405 "could not create $name of $master_name"
  }
  set net [odb::dbNet_create $block "${name}_net"]
  foreach pin {A B C} input $inputs {
    [$inst findITerm $pin] connect $input
    changed $input
  }
  [$inst findITerm Y] connect $net
  changed $net
  lappend new_insts $inst
  return $net
}
foreach bit {0 1} flop $opcode_flops {
  set opcode_n [pin_net $flop QN]
  set gated [dict create]
  foreach item [dict get $ack_loads $bit] {
    lassign $item iterm polarity
    if {![dict exists $gated $polarity]} {
      set master [expr {$polarity ? "AND3x1_ASAP7_75t_L" : "NAND3x1_ASAP7_75t_L"}]
      set name [expr {$polarity ? "u_mesh_in/eco_ack_kind${bit}_n" : "u_mesh_in/eco_ack_kind${bit}"}]
      dict set gated $polarity [new_gate $master $name [concat [list $opcode_n] $id_high_n]]
    }
    changed [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $gated $polarity]
  }
}
say "created [llength $new_insts] cells; [dict size $changed_nets] nets changed"

# Start each cell at the mean of the cells on its nets, then legalise the
# new cells alone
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
  $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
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
foreach inst $new_insts {
  lassign [centre $inst] x y
  say [format "%s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 1406 "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
report_ack_paths after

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

# Write the lists of new cells and changed nets, and the database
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
say "[llength $new_insts] cells added, [dict size $changed_nets] nets changed, in [expr {[clock seconds] - $started}] s"
write_db $eco_dir/placed.odb
