# kilgore_rfo port electrical and derates

# Drive every input, the clock included, from the fabric's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load the ports
set_load 8 [get_ports {mesh_in_valid mesh_in_flit[*] mesh_in_credit[*] mesh_out_valid mesh_out_flit[*] mesh_out_credit[*]}]
set_load 5 [get_ports {clk rst_n llc_* ahb_* scan_* test_mode bist_*}]

# Derate cells and wires for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, since their only view is the typical one
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
