# Deliberately wrong: replacement macro 1 moved onto its eastern neighbour
# expect: macro_overlap
set inst [find_macro fakeram7_256x32 {g_half\\?\[1\\?\]}]
set box [$inst getBBox]
$inst setLocation [expr {[$box xMin] + 5000}] [$box yMin]
