# kilgore_rfo detailed placement and timing repair

set flow_input build/flow/place_global/kilgore_rfo.odb
source flow/load.tcl

# Repair slew, capacitance and long wires
estimate_parasitics -placement
repair_design -verbose

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup as the flow does after placement, then legalise again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Swap cells with slack to spare back to LVT, to stay under the SLVT share
repair_timing -recover_power 100 -verbose

# Repair slew again, because power recovery downsizes buffers on paths with
# slack to spare and ignores their slew. It left the scan enable chain of
# BUFx2 at about 430 ps on 7,350 pins at the slow corner.
estimate_parasitics -placement
repair_design -slew_margin 10 -verbose
detailed_placement
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

estimate_parasitics -placement
write_db build/flow/place/kilgore_rfo.odb

source flow/report_timing.tcl
