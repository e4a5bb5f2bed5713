# Scan chain trace

# Walk each chain back from scan_out through buffers, inverters and scan
# flops (SI to QN) to the scan_in port that feeds it. Returns a dict keyed
# by chain with scan_in, length, inversions and flops, and sets the caller's
# variable named by problems_name to the list of breaks found.
proc trace_scan_chains {block chains problems_name} {
  upvar 1 $problems_name problems
  set problems {}
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_out\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set flops {}
    set inversions 0
    set source ""
    set seen {}
    while {1} {
      if {[dict exists $seen [$net getName]]} {
        lappend problems "chain $chain loops at net [$net getName]"
        break
      }
      dict set seen [$net getName] 1
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      set inputs [lsearch -all -inline -glob $ports {scan_in\[*}]
      if {[llength $inputs]} {
        set source [lindex $inputs 0]
        break
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
      }
      if {[llength $drivers] != 1} {
        lappend problems "chain $chain: net [$net getName] has [llength $drivers] drivers and no scan_in port"
        break
      }
      set driver [lindex $drivers 0]
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
        lappend flops [$inst getName]
        incr inversions
        set next [$inst findITerm SI]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [$inst findITerm A]
      } elseif {[string match INV* $master]} {
        incr inversions
        set next [$inst findITerm A]
      } else {
        lappend problems "chain $chain meets [$inst getName] ($master) at net [$net getName]"
        break
      }
      set net [$next getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain: [$inst getName] has its input [[$next getMTerm] getName] unconnected"
        break
      }
    }
    if {$source eq ""} continue
    if {$source ne "scan_in\[$chain\]"} {
      lappend problems "scan_out\[$chain\] is fed from $source"
    }

    # Flops were met from the output back, so reverse them into shift order
    dict set result $chain [dict create scan_in $source length [llength $flops] inversions $inversions \
      flops [lreverse $flops]]
  }
  return $result
}
