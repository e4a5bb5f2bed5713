# Deliberately wrong: way 0's set half 1 turned to MY, so its pins face away from the channel
# expect: north_row
turn [find_macro fakeram_256x64 {g_half\\?\[1\\?\].*g_way\\?\[0\\?\]}] MY
