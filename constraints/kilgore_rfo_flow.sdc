# kilgore_rfo implementation constraints

# The flow times func, bist and scan paths together, so scan_en, test_mode
# and bist_mode stay free and shift paths get hold repair as well.
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ORFS reads a copy of this file from its results folder, so the shared
# files are found through CONSTRAINTS_DIR.
source $::env(CONSTRAINTS_DIR)/kilgore_rfo_common.sdc
source $::env(CONSTRAINTS_DIR)/kilgore_rfo_at_speed.sdc

# Time scan_en as the shift mode does, at the 100 MHz shift rate with the
# shift mode's 40% input delay, since the functional and BIST modes hold it
# low and it changes only while the clock runs at that rate. Its paths get
# eight functional periods less that delay, and hold stays at the launching
# edge.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
