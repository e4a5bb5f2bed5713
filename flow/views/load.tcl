# kilgore_rfo view session

set platform $::env(FLOW_HOME)/platforms/asap7
set views_odb $::env(VIEWS_ODB)
set views_dir $::env(VIEWS_DIR)

# Check that a view was written and holds something
proc check_output {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 901 "$path is missing or empty"
  }
  utl::info FLW 902 [format "%s written, %d bytes" $path [file size $path]]
}

if {![file exists $views_odb]} {
  utl::error FLW 903 "$views_odb does not exist"
}
utl::info FLW 904 "reading $views_odb"
read_db $views_odb
set block [ord::get_db_block]

# Read one corner's libraries, for the Vt flavours that the database uses.
# A session never holds both corners, so no view mixes them.
if {[info exists views_corner]} {
  set process [dict get {slow SS fast FF} $views_corner]
  set flavours {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> tag]} {
      dict set flavours [dict get {L LVT SL SLVT R RVT} $tag] 1
    }
  }
  source $platform/liberty_suppressions.tcl
  foreach flavour [dict keys $flavours] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The kit has two releases of some libraries: take the older, as the others are
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]]
      if {![llength $files]} {
        utl::error FLW 905 "no $group $flavour $process library in $platform/lib/NLDM"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  utl::info FLW 906 "read the $views_corner corner ($process) for [join [dict keys $flavours] {, }]"
}
