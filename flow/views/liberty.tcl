# kilgore_rfo timing model at one corner

set views_corner $::env(VIEWS_CORNER)
source flow/views/load.tcl

# Read the parasitics, the constraints, then the parasitics again, because
# a port load that is set after the SPEF is timed wrongly until it is read again
set spef $views_dir/kilgore_rfo_$views_corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_dir/model_sdc/kilgore_rfo_func.sdc
read_spef $spef

# Write the model before anything else is timed. Written after the clock
# arrival had been measured, its arcs came out 5% longer, as if derated.
set lib $views_dir/kilgore_rfo_$views_corner.lib
write_timing_model -library_name kilgore_rfo_$views_corner -cell_name kilgore_rfo $lib
check_output $lib

# Declare the supplies as supply pins. The writer gives them as plain inputs.
set file [open $lib]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 932 "$lib has no nominal voltage"
}
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
  if {![regsub $pattern $text $supply text]} {
    utl::error FLW 933 "$lib has no plain pin $name to declare as a supply"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
regsub {comment\s*:\s*"";} $text "comment : \"Written by write_timing_model from $views_odb, with supply pins declared by flow/views/liberty.tcl\";" text
set file [open $lib w]
puts -nonewline $file $text
close $file

