# kilgore_rfo macro clock buffers onto the tree point that matches the registers

# A macro clock buffer fed from the net above the nearest leaf arrived 22 ps
# after the mean register on average (run signoff_r02), since the buffer
# drives the macro's 25 fF pin. Each buffer is fed instead from the branch of
# the register tree, and given the size, whose arrival lands nearest a point
# 12 ps after the mean at both corners. The late side of the 30 ps window is
# taken because the paths into the macros (address, data, enables) are the
# tightest, while their read data have over 300 ps to spare.
set block [ord::get_db_block]
set macro_lateness 12e-12

proc clock_arrival_at {pin_name corner} {
  # Bring the arrivals up to date after a change
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $pin_name] 0]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    utl::error FLW 721 "no clock arrival at $pin_name"
  }
  return [dict get $found clk $corner]
}

proc mean_register_arrival {corner} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  dict for {pin corners} $arrivals {
    set total [expr {$total + [dict get $corners $corner]}]
  }
  return [expr {$total / [dict size $arrivals]}]
}

proc macro_offsets {label} {
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    set mean [mean_register_arrival $corner]
    set worst 0.0
    set outside 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_macro_* [$inst getName]]} continue
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set offset [expr {[clock_arrival_at [$iterm getName /] $corner] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > 30e-12} { incr outside }
      }
    }
    utl::info FLW 722 [format "%s, %s: mean register arrival %.1f ps, macro clock pins up to %+.1f ps from it, %d beyond 30 ps" \
      $label $corner [expr {$mean * 1e12}] [expr {$worst * 1e12}] $outside]
  }
}

macro_offsets "macro clocks from the nearest leaf's net"

# Branches of the register tree above the leaves, with their arrival
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_*clk_regs $name] || [string match clkbuf_leaf_* $name]} continue
  set output [$inst findITerm Y]
  lassign [$inst getLocation] x y
  lappend branches [list [$output getNet] [clock_arrival_at [$output getName /] slow] $x $y]
}

# Each macro clock buffer may stay on its net or move to one of the two
# nearest branches that arrive at least 10 ps earlier. The buffer's size
# sets the rest, since one level of the tree is about as long as the window.
set options {}
set buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  set parent [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set macro_pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} { set macro_pin $iterm }
  }
  if {$driver eq "" || $macro_pin eq ""} {
    utl::error FLW 723 "[$inst getName] has no driver or no macro pin"
  }
  set parent_arrival [clock_arrival_at [$driver getName /] slow]
  lassign [$inst getLocation] x y
  set earlier {}
  foreach branch $branches {
    lassign $branch net branch_arrival branch_x branch_y
    if {$branch_arrival > $parent_arrival - 10e-12} continue
    lappend earlier [list [expr {abs($branch_x - $x) + abs($branch_y - $y)}] $net]
  }
  set nets [list $parent]
  foreach pair [lrange [lsort -integer -index 0 $earlier] 0 1] {
    lappend nets [lindex $pair 1]
  }
  dict set options $inst $nets
  dict set buffers $inst [$macro_pin getName /]
}

# Try every pairing of branch and size on all buffers at once, and keep for
# each buffer the one whose worse corner lands nearest the mean
set sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set means [dict create slow [mean_register_arrival slow] fast [mean_register_arrival fast]]
set best {}
set db [ord::get_db]
foreach choice {0 1 2} {
  foreach size $sizes {
    set master [$db findMaster $size]
    dict for {inst nets} $options {
      set net [lindex $nets $choice]
      if {$net eq ""} continue
      set input [$inst findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      $inst swapMaster $master
    }
    estimate_parasitics -placement
    dict for {inst nets} $options {
      if {[lindex $nets $choice] eq ""} continue
      set miss 0.0
      foreach corner {slow fast} {
        if {[catch {clock_arrival_at [dict get $buffers $inst] $corner} arrival]} {
          utl::warn FLW 726 "[$inst getName] as $size on [[lindex $nets $choice] getName]: no clock arrival at $corner"
          set miss 1.0
          break
        }
        set miss [expr {max($miss, abs($arrival - [dict get $means $corner] - $macro_lateness))}]
      }
      if {![dict exists $best $inst] || $miss < [lindex [dict get $best $inst] 0]} {
        dict set best $inst [list $miss $choice $size]
      }
    }
  }
}

# Apply each buffer's best pairing
dict for {inst pick} $best {
  lassign $pick miss choice size
  set net [lindex [dict get $options $inst] $choice]
  set input [$inst findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $inst swapMaster [$db findMaster $size]
  utl::info FLW 724 [format "%s: %s on %s, expected %.1f ps from its aim at the worse corner" \
    [$inst getName] $size [$net getName] [expr {$miss * 1e12}]]
}

estimate_parasitics -placement
macro_offsets "macro clocks fed by arrival"
