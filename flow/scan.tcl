# kilgore_rfo scan flop swap

set flow_input build/flow/power/kilgore_rfo.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find scan_en, and tie every scan input low until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# Swap each flop for the scan flop of the same drive and Vt. The masters'
# pins differ, so swapMaster refuses them: build the new flop beside the old.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      utl::error FLW 301 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
utl::info FLW 302 "swapped $swapped flops for scan flops"

write_db build/flow/scan/kilgore_rfo.odb
