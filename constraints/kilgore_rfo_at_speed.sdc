# kilgore_rfo port budgets at 800 MHz

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, mesh stop
set_input_delay {*}$outside -max 810 [get_ports {mesh_in_valid mesh_in_flit[*] mesh_out_credit[*]}]
set_input_delay {*}$outside -min 50 [get_ports {mesh_in_valid mesh_in_flit[*] mesh_out_credit[*]}]
set_output_delay {*}$outside -max 810 [get_ports {mesh_in_credit[*] mesh_out_valid mesh_out_flit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mesh_in_credit[*] mesh_out_valid mesh_out_flit[*]}]

# East edge, LLC pipeline
set_input_delay {*}$outside -max 500 [get_ports {llc_req_valid llc_req_data[*] llc_res_ready}]
set_input_delay {*}$outside -min 50 [get_ports {llc_req_valid llc_req_data[*] llc_res_ready}]
set_output_delay {*}$outside -max 500 [get_ports {llc_req_ready llc_res_valid llc_res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {llc_req_ready llc_res_valid llc_res_data[*]}]

# South edge, AHB-Lite and reset
set ahb_inputs [get_ports {rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max 560 $ahb_inputs
set_input_delay {*}$outside -min 50 $ahb_inputs
set_output_delay {*}$outside -max 560 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# South edge, scan and BIST at 40% of the period
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode scan_in[*] bist_mode bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*] bist_mode bist_start}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*] bist_done bist_fail}]
