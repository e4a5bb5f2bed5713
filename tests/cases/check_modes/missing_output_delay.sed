# Deliberately wrong: the LLC outputs lose their output delays
# file: kilgore_rfo_at_speed.sdc
# mode: func
# expect: unconstrained endpoints: llc_res_data
/^set_output_delay .*llc_req_ready llc_res_valid llc_res_data/d
