# Release 1.2: spares and their tie nets marked dont_touch in the final database

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/kilgore_rfo.odb
set block [ord::get_db_block]

# Mark them only now: the route stage cuts the pins of every held net, and
# a dont_touch cell's pins cannot be cut (ODB-0370, run spares_r02)
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_[a-z0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_\d+_low$} [$net getName]]} {
    $net setDoNotTouch 1
    incr nets
  }
}
if {!$cells || !$nets} {
  utl::error FLW 1207 "the database holds $cells spares and $nets tie nets"
}
puts "spares: $cells spares and $nets tie nets marked dont_touch"
write_db $eco_dir/kilgore_rfo.odb
