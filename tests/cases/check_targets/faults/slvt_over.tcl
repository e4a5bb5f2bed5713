# Deliberately wrong: LVT cells swapped for their SLVT twins until 30% of the standard cells are SLVT
# expect: slvt_share
set db [ord::get_db]
set standard {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  lappend standard $inst
  if {[string match *_SL $name]} { incr slvt }
}
set wanted [expr {int(0.30 * [llength $standard])}]
foreach inst $standard {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr slvt
}
utl::info FLW 990 "$slvt of [llength $standard] standard cells now SLVT"
