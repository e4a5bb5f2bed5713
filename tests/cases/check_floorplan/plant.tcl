# Plant one deliberate fault in a copy of a design

read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { return $inst }
  }
  error "no $master matching $pattern"
}

# Turn a macro in place, keeping its lower-left corner
proc turn {inst orient} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Move a macro by dx and dy in database units
proc shift {inst dx dy} {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
  $inst setPlacementStatus $status
}

source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUT)
