# Deliberately wrong: mesh_in_valid moved from the west edge to the east edge
# expect: pin_sides
set pin [lindex [[$block findBTerm mesh_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set right [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$right - $width}] [$box yMin] $right [expr {[$box yMin] + $height}]
