# Deliberately wrong: the hint queue moved 1 nm off the placement-site grid
# expect: macro_legal
set inst [find_macro fakeregfile_64x64 {.}]
set box [$inst getBBox]
$inst setLocation [expr {[$box xMin] + 1}] [$box yMin]
