# Collar paths in BIST mode at speed

source [file join [file dirname [info script]] session.tcl]

set controller [registers_matching {^u_mbist/}]
if {![llength $controller]} {
  utl::error FLW 980 "no BIST controller registers"
}

set report [open_report collars_bist.txt]
emit $report [format "%-18s %9s %9s %9s %9s %9s %9s %9s" macro bus address data enable write read fail_bit]
foreach macro $macros {
  set collar [collar_registers $macro]
  set fail [lmap cell $collar {expr {[string match */u_collar/fail* [get_full_name $cell]] ? $cell : [continue]}}]
  if {[llength $fail] != 1} {
    utl::error FLW 981 "[macro_label $macro] has [llength $fail] fail registers"
  }
  set slacks {}
  lappend slacks [dict get [worst_path "[macro_label $macro] bus" -from $controller -to [data_pins $collar]] slack]
  foreach kind {address data enable write} {
    lappend slacks [dict get [worst_path "[macro_label $macro] $kind" -to [macro_pins $macro $kind]] slack]
  }
  lappend slacks [dict get [worst_path "[macro_label $macro] read" -through [macro_pins $macro read] -to [data_pins $collar]] slack]
  lappend slacks [dict get [worst_path "[macro_label $macro] fail bit" -from $fail -to [data_pins $controller]] slack]
  emit $report [format "%-18s %9s %9s %9s %9s %9s %9s %9s" [macro_label $macro] {*}$slacks]
}
emit $report "# setup slack in ps: controller to collar registers, collar to macro pins, macro read data to the collar compare, fail bit to the controller"
close $report
