# Deliberately wrong: the hint queue moved up one row, which is on the site
# grid but puts its pins between the M4 tracks
# expect: macro_legal
shift [find_macro fakeregfile_64x64 {.}] 0 [expr {round(0.270 * [[ord::get_db_block] getDbUnitsPerMicron])}]
