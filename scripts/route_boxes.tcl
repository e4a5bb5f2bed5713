# Die, macro and pin boxes of a database
#
# Usage: ROUTE_ODB=DB ROUTE_BOXES=TSV openroad -no_init -exit scripts/route_boxes.tcl

read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set out [open $::env(ROUTE_BOXES) w]

# Write the die with the database units
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t[$block getDbUnitsPerMicron]"

# Write the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]\t[$inst getOrient]"
  }
}

# Write the pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$bterm getName]"
    }
  }
}
close $out
