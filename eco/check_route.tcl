# Release 1.1 ECO: the router's checker on a round's routed database
#
# The router holds the start wires as fixed special wiring, and does not
# check the corner spacing between such a wire and one that it routes (run
# eco_r10: 85 corner spacing violations; in run eco_r11, holding the held
# vias' metal as plain rectangles too made it 160). This session reads the
# round's database, where every wire is regular again, runs the router's
# checker over the area of the nets that the round routed, and lists the
# held net of every marker that touches one of them, so that the next round
# routes that net again among the wires of this one; a marker between two
# nets of the round, which the router left, sends both. Markers that touch
# no net of the round were there before it, since the round changed no
# other wire.
#
# Inputs: ECO_CHECK_DB (the routed database), ECO_CHECK_REROUTED (the nets
# that the round routed), ECO_CHECK_DIR (output folder). Writes
# check_drc.rpt, markers.txt (each marker that touches a rerouted net) and
# release.txt (the nets that the next round routes again); release.txt is
# empty when no marker touches a rerouted net.

set db_file $::env(ECO_CHECK_DB)
set rerouted_file $::env(ECO_CHECK_REROUTED)
set out_dir $::env(ECO_CHECK_DIR)
set started [clock seconds]
file mkdir $out_dir
read_db $db_file
set block [ord::get_db_block]

proc say {line} {
  puts "eco check: $line"
}

set rerouted [dict create]
set file [open $rerouted_file]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1140 "the routed database has no net $name"
  }
  dict set rerouted $name $net
}
close $file
if {![dict size $rerouted]} {
  utl::error FLW 1141 "no rerouted nets are listed in $rerouted_file"
}

# The area: every pin of the rerouted nets, with a margin for detours
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set x1 {}
dict for {name net} $rerouted {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
}
set die [$block getDieArea]
set area [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
  [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
say "checking [dict size $rerouted] rerouted nets in the area $area (database units)"

set report $out_dir/check_drc.rpt
file delete $report
drt::check_drc -box $area -output_file $report
if {![file exists $report]} {
  utl::error FLW 1142 "the router's checker wrote no report $report"
}

# Each marker: its type, its sources and its box
set file [open $report]
set text [read $file]
close $file
set total 0
set touching 0
set release [dict create]
set listing [open $out_dir/markers.txt w]
foreach {all type srcs box layer} [regexp -all -inline -line \
    {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)} $text] {
  incr total
  set nets {}
  foreach src [split [string trim $srcs] " "] {
    if {[string match net:* $src]} {
      lappend nets [string range $src 4 end]
    }
  }
  set hit 0
  foreach name $nets {
    if {[dict exists $rerouted $name]} { set hit 1 }
  }
  if {!$hit} { continue }
  incr touching
  puts $listing "$type/$layer: $nets at $box"
  # The held side of the marker is routed again; a marker between nets
  # of this round alone, which the router left, sends them all again
  set held {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1143 "a marker names the unknown net $name"
    }
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $rerouted $name]} { lappend held $name }
  }
  if {![llength $held]} {
    foreach name $nets {
      if {[dict exists $rerouted $name]} { lappend held $name }
    }
  }
  foreach name $held {
    dict set release $name 1
  }
}
close $listing
set count [llength [regexp -all -inline -line {^violation type} $text]]
if {$count != $total} {
  utl::error FLW 1144 "parsed $total of the $count markers in $report"
}
set file [open $out_dir/release.txt w]
foreach name [dict keys $release] {
  puts $file $name
}
close $file
say "$total markers in the area, $touching touch a rerouted net, [dict size $release] nets to route again, in [expr {[clock seconds] - $started}] s"
