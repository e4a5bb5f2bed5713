# Deliberately wrong: the 300th flop of chain 2 and the 700th of chain 6 take each
# other's scan input, so the two chains cross
# expect with its own database: scan_out[2] is fed from scan_in[6]
# expect with the good database: FAIL 2 of 8 chains did not shift as traced
set first [[chain_flop 2 299] findITerm SI]
set second [[chain_flop 6 699] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
