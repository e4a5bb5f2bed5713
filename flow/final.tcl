# kilgore_rfo filler and final views

set ::clock_tree_built 1
set flow_input build/flow/eco_patch/kilgore_rfo.odb
source flow/load.tcl

# Fill every gap in the rows, decap first
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database, its DEF for streaming, and the netlist
write_db build/flow/final/kilgore_rfo.odb
write_def build/flow/final/kilgore_rfo.def
write_verilog build/flow/final/kilgore_rfo.v
report_design_area
