# kilgore_rfo global placement and scan stitching

set flow_input build/flow/scan/kilgore_rfo.odb
source flow/load.tcl

# Buffer the ports, so each has a cell of its own beside its pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Place for wire length alone, then put the pins where the logic wants them
global_placement -skip_io -density 0.60 -pad_left 1 -pad_right 1
source flow/pins.tcl

# Place again. Timing-driven placement repairs the whole netlist twice and
# took 20 minutes here, so timing is left to the repair after placement.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Stitch the chains by location
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db build/flow/place_global/kilgore_rfo.odb
