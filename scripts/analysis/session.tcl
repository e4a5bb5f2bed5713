# Analysis session at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set analysis_odb $::env(ANALYSIS_ODB)
set analysis_spef $::env(ANALYSIS_SPEF)
set analysis_mode $::env(ANALYSIS_MODE)
set analysis_out $::env(ANALYSIS_OUT)
set analysis_sdc $::env(CONSTRAINTS_DIR)/kilgore_rfo_$analysis_mode.sdc

foreach path [list $analysis_odb $analysis_spef $analysis_sdc] {
  if {![file readable $path]} {
    utl::error FLW 960 "cannot read $path"
  }
}
file mkdir $analysis_out

# Read the slow corner only, as the flow reads it
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the database, its wires and the mode
utl::info FLW 961 "reading $analysis_odb"
read_db $analysis_odb
set block [ord::get_db_block]
utl::info FLW 962 "reading $analysis_spef"
read_spef $analysis_spef
set ::clock_tree_built 1
read_sdc $analysis_sdc

# Check that every driver with a load has parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getITermCount] > 0} {
      incr unannotated
    }
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated} {
  utl::error FLW 963 "$unannotated loaded drivers have no parasitics in $analysis_spef"
}

set worst_setup [sta::worst_slack_cmd max]
utl::info FLW 964 [format "%s mode, SS, worst setup slack %.1f ps" $analysis_mode [expr {$worst_setup * 1e12}]]

# Write a report with the session's header
proc open_report {name} {
  global analysis_out analysis_odb analysis_spef analysis_mode
  set file [open $analysis_out/$name w]
  puts $file "# $analysis_odb, $analysis_mode mode, SS, parasitics $analysis_spef"
  puts $file "# macro timing rests on the abstract typical views derated by 10%, so these are estimates"
  return $file
}

proc emit {file line} {
  puts $line
  puts $file $line
}

# Slacks come in the libraries' unit, ps
proc ps {time} {
  format %.1f $time
}

# Locate a pin or port, in um
proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Summarise a path with its slack, ends, cells and the Manhattan length of its hops
proc path_summary {path} {
  set points [get_property $path points]
  set wire 0.0
  set previous ""
  set cells 0
  foreach point $points {
    set pin [get_property $point pin]
    set xy [pin_xy $pin]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
    }
    set previous $xy
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  set start [get_property [lindex $points 0] pin]
  set end [get_property $path endpoint]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set kinds {}
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend kinds [regsub {_ASAP7_75t_\w+$} [get_property [get_cells -of_objects $pin] ref_name] ""]
    }
  }
  # The launching register or macro has an output on the path too
  if {![$start is_top_level_port]} {
    incr cells -1
  }
  return [dict create slack [ps [get_property $path slack]] start [get_full_name $start] end [get_full_name $end] \
    cells $cells wire [format %.1f $wire] start_xy [pin_xy $start] end_xy [pin_xy $end] delay [ps $delay] kinds $kinds]
}

# Find the worst setup path of a selection, and stop when there is none
proc worst_path {label args} {
  set paths [find_timing_paths {*}$args -path_delay max]
  if {![llength $paths]} {
    utl::error FLW 965 "no path for $label"
  }
  return [path_summary [lindex $paths 0]]
}

# Find the registers whose name matches a regular expression
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc data_pins {cells} {
  get_pins -of_objects $cells -filter "direction == input && is_clock == 0"
}

# Find the macros and the collar registers of each
set macros [get_cells -filter "ref_name =~ fake*" *]
if {[llength $macros] != 20} {
  utl::error FLW 966 "expected 20 macros, found [llength $macros]"
}

proc collar_registers {macro} {
  set wrapper [file dirname [get_full_name $macro]]
  registers_matching "^[string map {[ {\[} ] {\]} . {\.}} $wrapper]/u_collar/"
}

proc macro_label {macro} {
  set name [get_full_name $macro]
  if {[regexp {g_half\[(\d)\]\.g_way\[(\d)\]} $name -> half way]} {
    return "way $way, half $half"
  }
  if {[regexp {g_half\[(\d)\]\.u_replacement} $name -> half]} {
    return "replacement $half"
  }
  if {[string match u_hint_queue* $name]} {
    return "hint queue"
  }
  return "tracker payload"
}

# Find a macro's pins by kind, on the single-port and on the 1R1W masters
proc macro_pins {macro kind} {
  set pattern [dict get {
    address {^(addr_in|raddr_in|waddr_in)\[}
    data {^(wd_in|wdata_in)\[}
    enable {^(ce_in|ren_in)$}
    write {^(we_in|wen_in)$}
    read {^(rd_out|rdata_out)\[}
  } $kind]
  set found {}
  foreach pin [get_pins -of_objects $macro] {
    if {[regexp $pattern [get_property $pin lib_pin_name]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    utl::error FLW 967 "[get_full_name $macro] has no $kind pins"
  }
  return $found
}
