# Scan chains and clock gates of a database

source scripts/scan_shift/chains.tcl

set analysis_odb $::env(ANALYSIS_ODB)
set analysis_out $::env(ANALYSIS_OUT)
set shift_log $::env(ANALYSIS_SHIFT_LOG)
file mkdir $analysis_out

read_db $analysis_odb
set block [ord::get_db_block]
set chains [trace_scan_chains $block 8 problems]
foreach problem $problems {
  utl::warn FLW 990 $problem
}
if {[llength $problems] || [dict size $chains] != 8} {
  utl::error FLW 991 "the eight chains could not be traced from scan_in to scan_out"
}

set report [open $analysis_out/scan.txt w]
proc emit {file line} {
  puts $line
  puts $file $line
}
emit $report "# $analysis_odb"

# Count the scan flops
set scan_flops 0
set other_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr other_flops
  }
}

# Name a flop's unit by the first level of its name
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

emit $report [format "%-5s %-12s %-13s %6s %10s %-9s %7s %5s  %s" chain scan_in scan_out flops inversions polarity collars runs "units in shift order (flops)"]
set lengths {}
set on_chains 0
dict for {chain info} $chains {
  set flops [dict get $info flops]
  set length [llength $flops]
  lappend lengths $length
  incr on_chains $length
  set inversions [dict get $info inversions]
  set counts {}
  set runs 0
  set previous ""
  set collars 0
  foreach flop $flops {
    set unit [unit_of $flop]
    dict incr counts $unit
    if {$unit ne $previous} {
      incr runs
      set previous $unit
    }
    if {[string match */u_collar/* $flop]} {
      incr collars
    }
  }
  set order [join [lmap {unit count} $counts {format "%s %d" $unit $count}] ", "]
  emit $report [format "%-5d %-12s %-13s %6d %10d %-9s %7d %5d  %s" $chain [dict get $info scan_in] "scan_out\[$chain\]" $length $inversions \
    [expr {$inversions % 2 ? "inverted" : "true"}] $collars $runs $order]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
emit $report [format "# %d of %d scan flops on the chains, %d flops without scan; lengths %d to %d (%.2f%% apart)" \
  $on_chains $scan_flops $other_flops $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]

# Trace each clock gate's test enable back through buffers
emit $report ""
set gates 0
set from_scan_en 0
set others {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  set source ""
  while {$net ne "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      set source [lindex $ports 0]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      set source [$cell getName]
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$source eq "scan_en"} {
    incr from_scan_en
  } else {
    lappend others "[$inst getName] SE from [expr {$source eq "" ? "nothing" : $source}]"
  }
}
emit $report "clock gates: $gates, test enable from scan_en through buffers: $from_scan_en"
foreach other $others {
  emit $report "  $other"
}

# Quote the shift simulation, when it has run
emit $report ""
if {[file readable $shift_log]} {
  set file [open $shift_log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^scan_shift: (chain \d+: \d+ flops, +(not )?inverting|PASS|FAIL)} $line]} {
      emit $report $line
    }
  }
  close $file
} else {
  emit $report "scan shift simulation: not run ($shift_log is missing)"
}
close $report
