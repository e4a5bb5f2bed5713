# Deliberately wrong: six buffers in front of the hint queue macro's read clock pin, so it reads late
# expect: macros_slow
# naming: u_hint_queue
set db [ord::get_db]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { set macro $inst }
}
set pin [$macro findITerm rclk]
set previous [$pin getNet]
$pin disconnect
set box [$pin getBBox]
for {set i 0} {$i < 6} {incr i} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] late_clock_buffer_$i]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block late_clock_$i]
  [$buffer findITerm Y] connect $previous
}
$pin connect $previous
