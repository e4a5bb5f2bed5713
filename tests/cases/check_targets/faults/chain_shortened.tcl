# Deliberately wrong: chain 3 skips 100 of its flops, which are left off every chain
# expect: scan_balance
set flops [dict get $chains 3 flops]
set before [$block findInst [lindex $flops 399]]
set after [$block findInst [lindex $flops 500]]
set si [$after findITerm SI]
$si disconnect
$si connect [[$before findITerm QN] getNet]
