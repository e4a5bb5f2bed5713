# kilgore_rfo clock tree

set flow_input build/flow/place/kilgore_rfo.odb
source flow/load.tcl
set block [ord::get_db_block]

# Estimate the tree's wires on M5, where it is routed. The platform's
# clock figure (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the net. The tree builder would put them on
# a macro tree of their own, clocked well ahead of the registers, so they are
# hung on the register tree's leaves once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::info FLW 701 "[expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Build the tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Take the non-default rule off the tracker's gated trees. Each of its 24
# clock gates drives 47 registers spread over the whole tracker, so the 24
# gated roots, at double spacing, cross where the router left most of its
# markers in run signoff_r02.
set gated 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![string match *field_clk [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr gated
}
utl::info FLW 704 "non-default rule taken off $gated nets of the gated trees"

# Find the leaf buffers of the ungated tree with their places
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $inst $x $y]
}
if {![llength $leaves]} {
  utl::error FLW 702 "the tree has no leaf buffer on the ungated clock"
}

# Give each macro clock pin a buffer of its own beside it, driven from the
# net that feeds the nearest leaf buffer. The pin loads 25 fF, as much as
# fifty flops, so on a leaf net, or behind a leaf-sized buffer, it would
# arrive far behind the registers.
set db [ord::get_db]
set macro_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach {iterm net_name} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 703 [format "%s/%s on %s from %s, whose leaf lies %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [$parent_net getName] [expr {$best_distance / double($dbu)}]]
  incr count
}

# Legalise the tree's buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Read the constraints again, so the port budgets count from the built
# tree's mean arrival, then repair setup and hold against them
set ::clock_tree_built 1
read_sdc $flow_sdc
# Give every input the shift mode's minimum delay of 0 as well, so hold
# repair covers all three modes. The reference pin must stay the one that
# the constraints chose, so the delay is added to theirs.
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [all_inputs -no_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Clock the port registers and the macros near the mean
source flow/port_clocks.tcl
estimate_parasitics -placement
source flow/macro_clocks.tcl
estimate_parasitics -placement
repair_design -slew_margin 10 -verbose
repair_timing -setup -repair_tns 100 -verbose
# Cap the hold buffers at 1% of the cells. With the fitted wire estimates the
# repair met all but a few scan hops into the tracker's gated registers with
# its first 713 buffers, then added 4,000 more there without moving their
# slack (run cts_r02). What is left goes to the later stages.
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 706 "hold repair stopped at its buffer cap: $message"
}
detailed_placement
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

estimate_parasitics -placement
write_db build/flow/cts/kilgore_rfo.odb

report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency
set reports build/flow/cts
source flow/report_timing.tcl
