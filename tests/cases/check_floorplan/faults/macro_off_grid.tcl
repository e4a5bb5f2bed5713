# Deliberately wrong: the hint queue moved 1 nm off the placement-site grid
# expect: macro_legal
shift [find_macro fakeregfile_64x64 {.}] 1 0
