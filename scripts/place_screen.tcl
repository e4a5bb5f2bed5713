# Density screen over the tracker's line array

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the middle and the rows of the entries' line registers as the
# placement left them
set line_registers 0
set line_x 0.0
set line_low [$die yMax]
set line_high 0
foreach inst [$block getInsts] {
  if {![string match {u_tracker/g_entry*line_q*} [$inst getName]]} continue
  set box [$inst getBBox]
  set line_x [expr {$line_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set line_low [expr {min($line_low, [$box yMin])}]
  set line_high [expr {max($line_high, [$box yMax])}]
  incr line_registers
}
if {!$line_registers} {
  utl::error FLW 411 "no tracker line register found for the density screen"
}
set line_x [expr {$line_x / $line_registers / $dbu}]

# Screen the middle of the array. Every bit of the line lookup, the three
# 24-to-1 selects of the entries' lines and their broadcasts cross the array
# from west to east, so its horizontal layers were full in the middle (run
# grt_r01) while its cells were no denser than elsewhere. The screen stops
# at the array's rows, because over the whole band it pushed the macro
# address logic away and cost those paths 66 ps.
set screen_width 40.0
set screen_density 50
set x1 [expr {$line_x - $screen_width / 2}]
set x2 [expr {$line_x + $screen_width / 2}]
set y1 [expr {$line_low / double($dbu)}]
set y2 [expr {$line_high / double($dbu)}]
create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $screen_density
set screen ""
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $screen_density} {
    set screen $blockage
  }
}
utl::info FLW 412 [format "density screen of %d%% at x %.1f-%.1f um, y %.1f-%.1f um, around %d line registers" \
  $screen_density $x1 $x2 $y1 $y2 $line_registers]

# Spread the array from where it lies, then take the screen away again.
# Detailed placement counts a cell on a partial blockage as outside the rows
# (DPL-0004), so the later stages must not see it.
global_placement -skip_initial_place -density 0.60 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $screen
