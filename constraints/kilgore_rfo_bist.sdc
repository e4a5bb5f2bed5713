# kilgore_rfo memory BIST mode

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the collar muxes on the controller's address, data and operation
set_case_analysis 1 [get_ports bist_mode]
# Hold scan off while the march runs
set_case_analysis 0 [get_ports scan_en]
# Hold scan capture protection off, so the march can write the macros
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kilgore_rfo_common.sdc]
source [file join [file dirname [info script]] kilgore_rfo_at_speed.sdc]
