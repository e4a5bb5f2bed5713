# kilgore_rfo pin and macro placement

source flow/views/load.tcl
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# List every signal pin with its edge, layer and centre
set pins $views_dir/kilgore_rfo_pins.tsv
set file [open $pins w]
puts $file "# kilgore_rfo pins, written by flow/views/placement.tcl (make views) from $views_odb"
puts $file "# die [um [$die dx]] x [um [$die dy]] um, lower left at 0 0"
puts $file "pin\tdirection\tedge\tlayer\tx_um\ty_um"
set edges {}
foreach bterm [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + $dbu} {
        set edge west
      } elseif {$x >= [$die xMax] - $dbu} {
        set edge east
      } elseif {$y <= [$die yMin] + $dbu} {
        set edge south
      } elseif {$y >= [$die yMax] - $dbu} {
        set edge north
      } else {
        utl::error FLW 961 "[$bterm getName] lies inside the die"
      }
      dict incr edges $edge
      puts $file [join [list [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] [um $x] [um $y]] \t]
    }
  }
}
close $file
dict for {edge count} $edges { utl::info FLW 962 "$count pins on the $edge edge" }
check_output $pins

# List the macros with their orientation and lower-left corner
set macros $views_dir/kilgore_rfo_macros.tsv
set file [open $macros w]
puts $file "# kilgore_rfo macros, written by flow/views/placement.tcl (make views) from $views_odb"
puts $file "instance\tmacro\torientation\tx_um\ty_um\twidth_um\theight_um"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] [$master getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]] \t]
  incr count
}
close $file
utl::info FLW 963 "$count macros"
check_output $macros
