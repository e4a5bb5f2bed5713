# Release 1.1 ECO: rebuild the wires of the nets that eco/mend_corners.py
# patched, in a copy of the routed database
#
# Inputs: ECO_MEND_DB (the routed database), ECO_MEND_STEPS (the wire
# encoder steps that eco/copy_wires.py wrote from the patched nets' DEF),
# ECO_MEND_NETS (their names), ECO_MEND_OUT (the database to write).

set kept_db [odb::dbDatabase_create]
odb::read_db $kept_db $::env(ECO_MEND_DB)
set kept_block [[$kept_db getChip] getBlock]
set kept_tech [$kept_db getTech]
source eco/wire_encoder.tcl
set copied 0
source $::env(ECO_MEND_STEPS)
set file [open $::env(ECO_MEND_NETS)]
set names [split [string trim [read $file]] \n]
close $file
if {$copied != [llength $names]} {
  utl::error FLW 1146 "rebuilt $copied wires for [llength $names] patched nets"
}
odb::write_db $kept_db $::env(ECO_MEND_OUT)
puts "eco mend: rebuilt the wires of $copied nets with their line-end patches"
