# Release 1.2: nets that the spares keep clear of

set ::clock_tree_built 1
set flow_input $::env(SPARES_START)
set tight_file $::env(SPARES_TIGHT)
source flow/load.tcl

proc say {line} {
  puts "spares: $line"
}

# Nets of the paths with little slack, timed on the routed wires'
# extraction, which the spares keep clear of: a net that crosses a spare is
# routed again, and two such nets cost release 1.1's worst path 2.6 ps
# (run trace_r01). This session writes no database, since
# extract_parasitics drops the router's patches from the wires, and a
# database written after it failed the routing check with 37,662 markers
# (run spares_r01).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $tight_file].spef
read_spef [file rootname $tight_file].spef
set_propagated_clock [all_clocks]
set tight [dict create]
foreach {kind corner margin} [list max slow $::env(SPARES_SETUP_MARGIN) min fast $::env(SPARES_HOLD_MARGIN)] {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set worst ""
  set last ""
  set unread 0
  foreach path $paths {
    if {[catch {get_property $path slack} slack]} {
      incr unread
      continue
    }
    set last $slack
    if {$worst eq ""} { set worst $last }
    foreach point [get_property $path points] {
      if {[catch {get_property $point pin} pin] || [catch {get_nets -quiet -of_objects $pin} net]} {
        incr unread
        continue
      }

      # Ports give no net here
      if {$net ne "" && $net ne "NULL"} {
        dict set tight [get_full_name $net] 1
      }
    }
  }
  if {![llength $paths]} {
    utl::error FLW 1206 "no $kind path at the $corner corner has less than $margin ps of slack"
  }
  say [format "%d %s paths at the %s corner under %s ps, slack %.1f to %.1f ps, %d points unread" [llength $paths] \
    $kind $corner $margin $worst $last $unread]
  if {$unread > 0} {
    utl::error FLW 1205 "$unread points of the $kind paths could not be read"
  }
}
set file [open $tight_file w]
foreach name [lsort [dict keys $tight]] {
  puts $file $name
}
close $file
say "[dict size $tight] nets lie on those paths"

