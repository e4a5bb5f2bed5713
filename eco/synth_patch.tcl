# Release 1.1 patch logic synthesis

yosys -import
set libs $::env(PATCH_LIBS)
set output $::env(PATCH_NETLIST)

# Read the patch with the scan flop as a black box
foreach lib $libs {
  read_liberty -lib $lib
}
read_verilog -sv eco/patch_logic.v
hierarchy -top rfo_patch_expiries
synth -top rfo_patch_expiries -flatten
opt_clean -purge

# Map the logic at the slow corner, LVT, with the flow's excluded cells
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL} {
  lappend liberty_args -dont_use $pattern
}
abc {*}$liberty_args -D 1250
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
stat {*}$stat_args
check -assert
write_verilog -noattr -noexpr $output
