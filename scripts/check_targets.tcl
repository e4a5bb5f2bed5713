# kilgore_rfo targets beyond sign-off

set database build/flow/final/kilgore_rfo.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
set out build/checks/check_targets
if {[info exists ::env(CHECK_OUT)]} {
  set out $::env(CHECK_OUT)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set parasitics extract
if {[info exists ::env(CHECK_PARASITICS)]} {
  set parasitics $::env(CHECK_PARASITICS)
}
set signoff_spef build/signoff/kilgore_rfo/parasitics
set sdc constraints/kilgore_rfo_func.sdc
set failures 0
file mkdir $out

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "check_targets: PASS $name: $detail"
  } else {
    puts "check_targets: FAIL $name: $detail"
    incr failures
  }
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "min %.1f, max %.1f, mean %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Clock figures at one corner, in a session of their own
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set process [dict get {slow SS fast FF} $corner]

  # Read the corner's Liberty, the macros' typical views and the design
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  set macro_cells {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}
  foreach macro $macro_cells {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $database
  set block [ord::get_db_block]
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match *_ASAP7_75t_R $master]} {
      puts "check_targets: FAIL $corner: $master is an RVT cell, whose Liberty the flow does not read"
      exit 1
    }
  }

  # Read the parasitics before the SDC, whose port delays count from the
  # mean clock arrival that they set
  set spef $::env(CHECK_SPEF)
  if {$spef eq "estimate"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "check_targets: $corner: parasitics estimated from placement, not extracted"
  } else {
    read_spef $spef
    puts "check_targets: $corner: parasitics read from $spef"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Take a clock pin's insertion delay as the midpoint of its early and
  # late rising arrival, as the port delays do
  set unclocked {}
  proc latency {pin} {
    global unclocked
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unclocked [get_full_name $pin]
      return ""
    }
    return [expr {($late + $early) / 2.0}]
  }

  # Sort the clock pins into registers and macros. The timer takes only
  # the read clock of the hint queue's macro as a register clock, so every
  # macro pin named as a clock is taken here, its write clock too.
  set registers {}
  set macros {}
  set macro_instances {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[[[$pin instance] cell] name] in $macro_cells} {
      dict set macro_instances $instance 1
      foreach macro_pin [get_pins -of_objects [$pin instance]] {
        if {[string match *clk [$macro_pin port_name]]} {
          dict set macros [get_full_name $macro_pin] $macro_pin
        }
      }
    } else {
      dict set registers $instance $pin
    }
  }

  # Find the port registers: a D input reached from an input port, or an
  # output that reaches an output port, with no other register between
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
  }
  set port_registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || $name in $supplies} continue
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $registers $instance] && [get_property $pin lib_pin_name] eq "D"} {
          dict lappend port_registers $instance $name
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $registers $instance]} {
          dict lappend port_registers $instance $name
        }
      }
    }
  }

  # Measure every clock pin
  set table [open $out/clock_$corner.tsv w]
  puts $table "kind\tclock pin\tinsertion delay (ps)"
  set register_delays {}
  set port_delays {}
  set macro_delays {}
  dict for {instance pin} $registers {
    set delay [latency $pin]
    if {$delay eq ""} continue
    lappend register_delays $delay
    set kind register
    if {[dict exists $port_registers $instance]} {
      lappend port_delays [list "$instance ([join [lsort -unique [dict get $port_registers $instance]] {, }])" $delay]
      set kind port_register
    }
    puts $table "$kind\t[get_full_name $pin]\t[format %.2f $delay]"
  }
  dict for {name pin} $macros {
    set delay [latency $pin]
    if {$delay eq ""} continue
    lappend macro_delays [list $name $delay]
    puts $table "macro\t$name\t[format %.2f $delay]"
  }
  close $table

  result clocked_$corner [expr {[llength $unclocked] == 0 && [llength $register_delays] && [llength $port_delays] && [dict size $macro_instances] == 20}] \
    "[llength $register_delays] registers, [llength $port_delays] of them port registers, and [llength $macro_delays] clock pins of [dict size $macro_instances] macros with a clock arrival, [llength $unclocked] clock pins without one[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 4] {, }]" : ""}]"
  if {![llength $register_delays] || ![llength $port_delays] || ![llength $macro_delays]} {
    puts "check_targets: FAIL $corner: no clock figures to judge"
    exit 1
  }

  # Judge port registers and macros against the mean register arrival
  set mean [expr {[tcl::mathop::+ {*}$register_delays] / [llength $register_delays]}]
  puts "check_targets: $corner: registers: [summary $register_delays], skew [format %.1f [expr {[tcl::mathfunc::max {*}$register_delays] - [tcl::mathfunc::min {*}$register_delays]}]] ps"
  foreach {kind delays} [list port_registers $port_delays macros $macro_delays] {
    set values [lmap item $delays {lindex $item 1}]
    set off {}
    foreach item $delays {
      lassign $item instance delay
      if {abs($delay - $mean) > 30.0} { lappend off [list [expr {abs($delay - $mean)}] $instance $delay] }
    }
    set off [lsort -real -decreasing -index 0 $off]
    set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
    puts "check_targets: $corner: [string map {_ " "} $kind]: [summary $values]"
    set detail [format "%d of %d within 30 ps of the mean register arrival %.1f ps, worst %.1f ps off" \
      [expr {[llength $values] - [llength $off]}] [llength $values] $mean $worst]
    foreach item [lrange $off 0 4] {
      append detail [format "; %s at %.1f ps" [lindex $item 1] [lindex $item 2]]
    }
    result ${kind}_$corner [expr {[llength $off] == 0}] $detail
  }
  exit [expr {$failures ? 1 : 0}]
}

# Read the design
if {![file readable $database]} {
  puts "check_targets: FAIL cannot read $database"
  exit 1
}
puts "check_targets: reading $database"
read_db $database
set block [ord::get_db_block]

# Utilisation: cells, taps and macros over the core, fill and decap aside
set cell_area 0.0
set macro_area 0.0
set standard 0
set slvt 0
set slvt_area 0.0
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr standard
  set standard_area [expr {$standard_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilisation [expr {$utilisation <= 55.0}] [format "%.2f%% of the %.0f um2 core (cells and taps %.0f um2, macros %.0f um2; 55%% at most)" \
  $utilisation $core_area $cell_area $macro_area]

# SLVT share of the standard cells, taps, fill and decap aside
set share [expr {$standard ? 100.0 * $slvt / $standard : 100.0}]
result slvt_share [expr {$standard && $share <= 25.0}] [format "%d of %d standard cells are SLVT, %.2f%% (%.2f%% of their area; 25%% at most)" \
  $slvt $standard $share [expr {$standard_area > 0 ? 100.0 * $slvt_area / $standard_area : 0}]]

# Scan: eight chains within 5% of each other, every flop on one
source [file join [file dirname [info script]] scan_shift chains.tcl]
set chains [trace_scan_chains $block 8 problems]
set lengths {}
set on_chain {}
dict for {chain info} $chains {
  lappend lengths [dict get $info length]
  foreach flop [dict get $info flops] {
    dict incr on_chain $flop
  }
}
set flops 0
set missing 0
set plain 0
set twice 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
      incr twice
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
result scan_chains [expr {[llength $problems] == 0 && [llength $lengths] == 8}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains traced from scan_in to scan_out"}]
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  result scan_balance [expr {[llength $lengths] == 8 && $spread <= 5.0}] \
    [format "lengths %s, the longest %.2f%% over the shortest (5%% at most)" [join $lengths {, }] $spread]
} else {
  result scan_balance 0 "no chain could be traced"
}
result scan_coverage [expr {$flops > 0 && $missing == 0 && $twice == 0 && $plain == 0}] \
  "[expr {$flops - $missing}] of $flops scan flops on a chain, $twice on two chains, $plain flops without scan"

# Parasitics for the clock figures: sign-off's own SPEF of this layout if
# it is newer than the database, else an extraction of the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { incr routed }
}
set spefs {}
set measure_clock [expr {![info exists ::env(CHECK_CLOCK)] || $::env(CHECK_CLOCK) ne "0"}]
foreach corner {slow fast} {
  set file $signoff_spef/$corner.spef
  if {[file normalize $database] eq [file normalize build/flow/final/kilgore_rfo.odb] &&
      [file readable $file] && [file mtime $file] >= [file mtime $database]} {
    dict set spefs $corner $file
  }
}
if {!$measure_clock} {
  result clock 0 "clock figures not measured, as CHECK_CLOCK=0 asks"
  set spefs {}
} elseif {[dict size $spefs] == 2} {
  puts "check_targets: clock figures from sign-off's parasitics in $signoff_spef"
} elseif {$parasitics eq "estimate"} {
  puts "check_targets: clock figures from placement estimates, not extracted parasitics, as CHECK_PARASITICS asks"
  dict set spefs slow estimate
  dict set spefs fast estimate
} elseif {$routed == 0} {
  result parasitics 0 "no sign-off SPEF of this layout, and $database has no routing to extract"
} else {
  puts "check_targets: no sign-off SPEF of this layout, extracting $routed routed nets with rcx_patterns.rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file delete $out/extracted.spef
  write_spef $out/extracted.spef
  if {[file exists $out/extracted.spef] && [file size $out/extracted.spef] > 0} {
    dict set spefs slow $out/extracted.spef
    dict set spefs fast $out/extracted.spef
  } else {
    result parasitics 0 "the extraction wrote no SPEF"
  }
}

# Clock figures, each corner in a session of its own
dict for {corner spef} $spefs {
  puts "check_targets: timing the clock at the $corner corner"
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_SPEF) $spef
  set ::env(CHECK_ODB) $database
  set failed [catch {exec timeout 1200 openroad -no_init -threads 2 -exit [info script] 2>@1} output]
  set log [open $out/clock_$corner.log w]
  puts $log $output
  close $log
  set judged 0
  set missed 0
  foreach line [split $output "\n"] {
    if {[string match "check_targets: *" $line]} { puts $line }
    if {[regexp {^check_targets: FAIL } $line]} { incr missed }
    if {[regexp {^check_targets: (PASS|FAIL) macros_} $line]} { incr judged }
  }
  incr failures $missed
  if {$failed && $missed == 0} {
    result clock_$corner 0 "the $corner session stopped without a verdict (see $out/clock_$corner.log)"
  } elseif {!$failed && !$judged} {
    result clock_$corner 0 "the $corner session ended without judging the macros (see $out/clock_$corner.log)"
  }
}
unset -nocomplain ::env(CHECK_CORNER)

if {$failures} {
  puts "check_targets: FAIL $failures checks failed"
  exit 1
}
puts "check_targets: PASS every target met"
