# Scan chain trace for the shift simulation

set database $::env(SCAN_ODB)
set table $::env(SCAN_TABLE)
set report build/flow/place_global/scan_chains.tsv
if {[info exists ::env(SCAN_REPORT)]} {
  set report $::env(SCAN_REPORT)
}
source [file join [file dirname [info script]] chains.tcl]

puts "scan_shift: tracing the chains in $database"
read_db $database
set block [ord::get_db_block]
set chains [trace_scan_chains $block 8 problems]

foreach problem $problems {
  puts "scan_shift: $problem"
}
if {[llength $problems] || [dict size $chains] != 8} {
  puts "scan_shift: FAIL the chains could not be traced from scan_in to scan_out"
  exit 1
}

# Write each chain's length and inversion parity for the testbench
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set on_chains 0
set file [open $table w]
puts $file "chain\tscan_in\tlength\tinversions"
dict for {chain info} $chains {
  set length [dict get $info length]
  set inversions [dict get $info inversions]
  incr on_chains $length
  puts $file "$chain\t[dict get $info scan_in]\t$length\t$inversions"
  puts "scan_shift: chain $chain: $length flops, $inversions inversions, scan_out [expr {$inversions % 2 ? "inverted" : "true"}]"
}
close $file
puts "scan_shift: $on_chains of $flops scan flops are on the chains"

# Set the stitcher's own account beside the trace
if {[file readable $report]} {
  set stitched [open $report]
  foreach line [split [read $stitched] "\n"] {
    if {![regexp {^(\d+)\t\S+\t\S+\t(\d+)\t(\d+)\t} $line -> chain length inversions]} continue
    set traced [dict get $chains $chain]
    if {$length != [dict get $traced length] || $inversions != [dict get $traced inversions]} {
      puts "scan_shift: chain $chain differs from $report: stitched $length flops and $inversions inversions"
    }
  }
  close $stitched
} else {
  puts "scan_shift: $report is missing, so the trace is not compared with the stitcher's report"
}
