# kilgore_rfo functional mode

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan and the BIST collars off, as in normal operation
set_case_analysis 0 [get_ports scan_en]
# Hold scan capture protection off, so the macros' write enables are live
set_case_analysis 0 [get_ports test_mode]
# Hold the collar muxes on the functional inputs
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] kilgore_rfo_common.sdc]
source [file join [file dirname [info script]] kilgore_rfo_at_speed.sdc]
