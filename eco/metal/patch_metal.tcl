# Release 1.2.1: EXPIRIES_SAT and the new ID from release 1.2's spare gates

set ::clock_tree_built 1
set flow_input $::env(METAL_START)
set eco_dir $::env(ECO_DIR)
source flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]

proc say {line} {
  puts "metal: $line"
}

# Cell and net names of the database escape their brackets
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc must_find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 1301 "the start database has no net $name"
  }
  return $net
}

proc must_find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1302 "the start database has no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    lassign $place px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

proc net_place {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [centre [$iterm getInst]]
  }
  mean $places
}

# Logic nets of release 1.1's patch: the EXPIRIES counter's next value (the
# D input of each counter flop), the read-data flops' inputs, and the
# decodes of a read transfer, of the STATUS offset and of an ID read
set count_next {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [must_find_inst "u_regs/expiry_count\[$bit\]\$_SDFF_PN0_"]
  lappend count_next [[$flop findITerm D] getNet]
}
set status_flop [must_find_inst {u_regs/ahb_hrdata[4]$_SDFFE_PN0P_}]
set id_flop [must_find_inst {u_regs/ahb_hrdata[0]$_SDFFE_PN0P_}]
set status_data [[$status_flop findITerm D] getNet]
set id_data [[$id_flop findITerm D] getNet]
set read_transfer [must_find_net {u_regs/eco_expiries_net_023_}]
set read_status [[[must_find_inst {u_regs/_2681_}] findITerm Y] getNet]
set read_id [must_find_net {u_regs/eco_expiries_net_058_}]
set reset_done [must_find_net {u_regs/_1341_}]
foreach {what net} [list "read-data bit 4" $status_data "read-data bit 0" $id_data "read transfer" $read_transfer \
    "STATUS decode" $read_status "ID decode" $read_id "registered reset, high outside reset" $reset_done] {
  say "$what: [$net getName]"
}

# Time the two read-data flops on placement estimates, before and after the
# change; sign-off times the routed wires
proc report_read_flops {when} {
  global status_flop id_flop
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach {what flop} [list "STATUS bit 4" $status_flop "ID bit 0" $id_flop] {
    set pin [get_pins "[$flop getName]/D"]
    foreach {kind corner} {max slow min fast} {
      set path [lindex [find_timing_paths -path_delay $kind -to $pin -corner $corner] 0]
      if {$path ne ""} {
        say [format "%s, %s %s at the %s corner: %.1f ps (estimate) from %s" $when $what \
          [dict get {max setup min hold} $kind] $corner [get_property $path slack] \
          [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}
report_read_flops before

# Spare gates by kind, each with its group's tie net
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> column row kind]} continue
  dict lappend spares $kind $inst
}
if {![dict size $spares]} {
  utl::error FLW 1303 "the start database holds no spare gates"
}
set used {}

# Take the free spare of a kind nearest to a place
proc take_spare {kind place} {
  global spares used
  set best ""
  set best_distance 0
  lassign $place x y
  foreach inst [dict get $spares $kind] {
    if {[lsearch -exact $used $inst] >= 0} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1304 "no free spare $kind is left"
  }
  lappend used $best
  say [format "%s for the fix, %.1f um from its place" [$best getName] \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# Open the incremental global route before any edit
global_route -start_incremental

# Move a spare input from its tie net to a logic net
set changed_nets [dict create]
proc hook {inst pin net} {
  global changed_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] $net
}

proc new_net {name} {
  global changed_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set changed_nets $name $net
  return $net
}

# Clear dont_touch on every spare and tie net: it blocks every
# reconnection, and the route stage cuts the pins of the held nets, the
# other tie nets among them. The final stage marks them again.
foreach kind [dict keys $spares] {
  foreach inst [dict get $spares $kind] {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_\d+_low$} [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Saturation: four NAND4 over the counter's next value and a NOR4 over them
set quarters {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set inputs [lrange $count_next [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]
  set gate [take_spare nand4 [mean [lmap net $inputs {net_place $net}]]]
  foreach pin {A B C D} net $inputs {
    hook $gate $pin $net
  }
  set output [new_net u_regs/metal_saturated_quarter_n\[$quarter\]]
  hook $gate Y $output
  lappend quarters [list $gate $output]
}
set sat_gate [take_spare nor4 [mean [concat [lmap item $quarters {centre [lindex $item 0]}] [list [centre $status_flop]]]]]
foreach pin {A B C D} item $quarters {
  hook $sat_gate $pin [lindex $item 1]
}
set saturated [new_net u_regs/metal_saturated]
hook $sat_gate Y $saturated

# STATUS[4]: D4 = D4 | (read transfer & STATUS decode & saturated)
set term_gate [take_spare nand3 [mean [list [centre $sat_gate] [centre $status_flop] [net_place $read_status]]]]
hook $term_gate A $read_transfer
hook $term_gate B $read_status
hook $term_gate C $saturated
set term_n [new_net u_regs/metal_status_term_n]
hook $term_gate Y $term_n
set status_inverter [take_spare inv2 [centre $status_flop]]
hook $status_inverter A $status_data
set status_data_n [new_net u_regs/metal_status_data_n]
hook $status_inverter Y $status_data_n
set status_merge [take_spare nand2 [centre $status_flop]]
hook $status_merge A $term_n
hook $status_merge B $status_data_n
set status_next [new_net u_regs/metal_hrdata_next\[4\]]
hook $status_merge Y $status_next
hook $status_flop D $status_next

# ID bit 0: D0 = D0 | (ID read & out of reset). The ID decode is not
# gated by the synchronous reset, which the read-data flop's own input
# logic applies (run metal_r01: the equivalence check failed without it)
set id_gate [take_spare aoi21 [centre $id_flop]]
hook $id_gate A1 $read_id
hook $id_gate A2 $reset_done
hook $id_gate B $id_data
set id_next_n [new_net u_regs/metal_hrdata_next_n\[0\]]
hook $id_gate Y $id_next_n
set id_inverter [take_spare inv2 [centre $id_flop]]
hook $id_inverter A $id_next_n
set id_next [new_net u_regs/metal_hrdata_next\[0\]]
hook $id_inverter Y $id_next
hook $id_flop D $id_next

foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 1305 "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
say "[llength $used] spare gates used, [dict size $changed_nets] nets changed"

# Time the read-data flops again, on the same estimates
report_read_flops after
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

# Write the lists of the used spares and changed nets, and the database
set file [open $eco_dir/new_cells.txt w]
foreach inst $used {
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
