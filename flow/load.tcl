# Libraries, netlist or database, and constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}
set vt_tags {L SL}

source $platform/liberty_suppressions.tcl

# Read both corners, the macros' typical views in each
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_tags {
    set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Read the stage's input
if {[file extension $flow_input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $flow_input
  link_design kilgore_rfo
} else {
  read_db $flow_input
}

if {![info exists flow_sdc]} {
  set flow_sdc $::env(CONSTRAINTS_DIR)/kilgore_rfo_flow.sdc
}
read_sdc $flow_sdc
source $platform/setRC.tcl

# Wire estimates fitted to the extraction of run route_r07 over 84,268
# signal nets. The platform's figures put M2's resistance at 1.6 times the
# extracted and every capacitance lower, so setup lost 142 ps between the
# tree and the routed wires (run correlation_r01). Vias keep the platform's
# figures, which the fit matched.
set_layer_rc -layer M2 -resistance 2.97E-02 -capacitance 1.92E-01
set_layer_rc -layer M3 -resistance 3.13E-02 -capacitance 1.61E-01
set_layer_rc -layer M4 -resistance 1.80E-02 -capacitance 2.16E-01
set_layer_rc -layer M5 -resistance 1.90E-02 -capacitance 1.58E-01
set_layer_rc -layer M6 -resistance 1.19E-02 -capacitance 1.87E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.60E-01
set_wire_rc -signal -resistance 3.23E-02 -capacitance 1.96E-01
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Keep a site free beside every cell. Detailed routing of run route_r04
# stalled on end-of-line and short violations on M2, where the pins of
# abutting cells are reached, and the padding gives the router room there.
set_placement_padding -global -left 1 -right 1
