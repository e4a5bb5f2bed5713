# Plant one deliberate fault in a copy of a design and write its netlist

read_db $::env(CASE_IN)
set block [ord::get_db_block]
source scripts/scan_shift/chains.tcl
set chains [trace_scan_chains $block 8 problems]
if {[llength $problems]} {
  error "the design to break has broken chains already: [join $problems {; }]"
}

# Find the scan flop at a position of a chain, counted from scan_in
proc chain_flop {chain position} {
  global block chains
  return [$block findInst [lindex [dict get $chains $chain flops] $position]]
}

source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUT)
write_verilog $::env(CASE_NETLIST)
