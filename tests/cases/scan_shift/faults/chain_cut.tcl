# Deliberately wrong: chain 5 cut at its 500th flop, whose SI is left on a net with no driver
# expect with its own database: chain 5: net cut_scan_link has 0 drivers
# expect with the good database: FAIL 1 of 8 chains did not shift as traced
set flop [chain_flop 5 499]
set si [$flop findITerm SI]
$si disconnect
$si connect [odb::dbNet_create $block cut_scan_link]
