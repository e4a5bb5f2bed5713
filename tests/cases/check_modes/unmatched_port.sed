# Deliberately wrong: the case analysis names scan_enable, which is no port
# file: kilgore_rfo_func.sdc
# mode: func
# expect: a constraint matches nothing
s/set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_enable]/
