# Deliberately wrong: replacement macro 1 moved 5 um east, onto its neighbour
# expect: macro_overlap
shift [find_macro fakeram7_256x32 {g_half\\?\[1\\?\]}] 5000 0
