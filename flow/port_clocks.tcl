# kilgore_rfo port registers onto leaves near the mean clock arrival

# Port budgets count from the registers' mean clock arrival, so every
# register on a port path must be clocked close to it. A leaf beside the
# macros runs late, and a chain end that drives scan_out can sit there, so
# such registers move to the nearest leaf whose registers arrive near the
# mean.
set block [ord::get_db_block]
set window 20e-12
set leaf_window 8e-12

# Collect each register's arrival at the slow corner, macros left out
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set total 0.0
dict for {pin corners} $arrivals {
  set total [expr {$total + [dict get $corners slow]}]
}
set mean [expr {$total / [dict size $arrivals]}]

# Average the arrivals of the registers on each ungated leaf net
set leaf_sum {}
set leaf_count {}
set pin_of {}
dict for {pin corners} $arrivals {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict set pin_of $iterm $pin
  dict incr leaf_count $net
  set sum [expr {[dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] : 0.0}]
  dict set leaf_sum $net [expr {$sum + [dict get $corners slow]}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {![dict exists $leaf_count $net]} continue
  set average [expr {[dict get $leaf_sum $net] / [dict get $leaf_count $net]}]
  if {abs($average - $mean) > $leaf_window} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $net $x $y]
}

# Find the port registers: every register that an input reaches, or that
# reaches an output, through at most three other cells. The test pins that
# every mode but shift holds still are left out.
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk scan_en test_mode bist_mode}} continue
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            dict set port_registers $inst 1
          } else {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            dict set port_registers $inst 1
          } else {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
          }
        }
      }
    }
    set nets $next
  }
}

# Move each port register that arrives outside the window
set moved 0
set examined 0
foreach inst [dict keys $port_registers] {
  set iterm [$inst findITerm CLK]
  if {![dict exists $pin_of $iterm]} continue
  set pin [dict get $pin_of $iterm]
  incr examined
  set offset [expr {[dict get [dict get $arrivals $pin] slow] - $mean}]
  if {abs($offset) <= $window} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 711 "no leaf net arrives within [expr {$leaf_window * 1e12}] ps of the mean"
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  utl::info FLW 712 [format "%s: %+.1f ps from the mean, moved to %s, %.1f um away" [$inst getName] \
    [expr {$offset * 1e12}] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 713 [format "%d port registers, %d moved; mean arrival %.1f ps at the slow corner, %d leaves near it" \
  $examined $moved [expr {$mean * 1e12}] [llength $leaves]]
