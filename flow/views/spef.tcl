# kilgore_rfo parasitics at one corner

set views_corner $::env(VIEWS_CORNER)
source flow/views/load.tcl
set spef $views_dir/kilgore_rfo_$views_corner.spef

# Count the routed signal nets
set routed 0
set signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  incr signals
  if {[$net getWire] ne "NULL"} { incr routed }
}
utl::info FLW 921 "$routed of $signals signal nets are routed"

# Extract the routed wires. The kit has one rule set, so both corners get
# the same resistance and capacitance.
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  if {!$routed} {
    utl::error FLW 922 "$views_odb has no detailed routing to extract"
  }
  define_process_corner -ext_model_index 0 $views_corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
  # Estimate from placement only where asked, for a database that is not yet
  # routed, with the clock wires on M5 as the clock tree stage has them
  utl::warn FLW 923 "parasitics estimated from placement, not extracted"
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/kilgore_rfo_func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
} else {
  utl::error FLW 924 "VIEWS_PARASITICS is $::env(VIEWS_PARASITICS), not extract or estimate"
}
check_output $spef
