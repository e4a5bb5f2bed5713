# kilgore_rfo abstract

source flow/views/load.tcl

# Write the abstract, each occupied layer as one obstruction
set lef $views_dir/kilgore_rfo.lef
write_abstract_lef -bloat_occupied_layers $lef
check_output $lef
