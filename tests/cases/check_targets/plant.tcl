# Plant one deliberate fault in a copy of a design

read_db $::env(CASE_IN)
set block [ord::get_db_block]
source scripts/scan_shift/chains.tcl
set chains [trace_scan_chains $block 8 problems]
if {[llength $problems]} {
  error "the design to break has broken chains already: [join $problems {; }]"
}

source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUT)
