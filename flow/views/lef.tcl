# kilgore_rfo abstract

source flow/views/load.tcl

# Write the abstract, each occupied layer as one obstruction
set lef $views_dir/kilgore_rfo.lef
write_abstract_lef -bloat_occupied_layers $lef

# Name the generator in a comment at the top
set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts $file "# kilgore_rfo abstract, written by write_abstract_lef in flow/views/lef.tcl (make views) from $views_odb"
puts -nonewline $file $text
close $file
check_output $lef
