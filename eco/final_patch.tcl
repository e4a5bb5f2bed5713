# Release 1.1 ECO: fill and the final database

set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set flow_input $::env(ECO_ROUTE_DIR)/routed.odb
source flow/load.tcl

# Fill every gap in the rows, decap first, as the flow does
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
if {![design_is_routed]} {
  utl::error FLW 1141 "nets are left unrouted"
}

# Write the database, its DEF for streaming, and the netlist
write_db $eco_dir/kilgore_rfo.odb
write_def $eco_dir/kilgore_rfo.def
write_verilog $eco_dir/kilgore_rfo.v
report_design_area
