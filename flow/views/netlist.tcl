# kilgore_rfo netlists

source flow/views/load.tcl

# Find the cells that have no logic: taps, fillers and decaps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $physical [$master getName]]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { dict set physical [$master getName] 1 }
}
utl::info FLW 911 "left out of the logical netlist: [join [lsort [dict keys $physical]] {, }]"

# Write the logical netlist, and the one with supplies and every cell for LVS
set logical $views_dir/kilgore_rfo.v
write_verilog -remove_cells [dict keys $physical] $logical
check_output $logical
set supplied $views_dir/kilgore_rfo_pg.v
write_verilog -include_pwr_gnd $supplied
check_output $supplied
