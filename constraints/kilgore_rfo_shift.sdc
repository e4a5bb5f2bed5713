# kilgore_rfo scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the macros' write enables off, so shifting can't disturb their contents
set_case_analysis 1 [get_ports test_mode]
# Hold the collar muxes on the functional inputs
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] kilgore_rfo_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at 40% of the shift period. scan_en is left free and timed as
# an input, because it switches around every capture, and its paths to the
# scan multiplexers and the clock gates' test enables must meet setup and
# hold like any other.
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
