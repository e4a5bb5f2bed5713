# Release 1.1 ECO: procedures that rebuild a net's wire in the database
# held in kept_db, kept_block and kept_tech from the steps that
# eco/copy_wires.py writes (w: a net and its rule, p: a path on a layer,
# x: a point, t: a via, q: a patch rectangle, z: the end of the net), as a
# DEF reader would rebuild it. Sourced by eco/route_patch.tcl and
# eco/mend_corners.tcl.

set kept_vias {}
proc kept_via {name} {
  global kept_tech kept_block kept_vias
  if {![dict exists $kept_vias $name]} {
    set via [$kept_tech findVia $name]
    set kind tech
    if {$via eq "NULL"} {
      set via [$kept_block findVia $name]
      set kind block
    }
    if {$via eq "NULL"} {
      utl::error FLW 1132 "the kept database has no via $name"
    }
    dict set kept_vias $name [list $kind $via]
  }
  return [dict get $kept_vias $name]
}
proc w {name rule} {
  global kept_block copy_net copy_encoder copy_rule
  set copy_net [$kept_block findNet $name]
  if {$copy_net eq "NULL"} {
    utl::error FLW 1133 "the kept database has no net $name"
  }
  if {[$copy_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$copy_net getWire]
  }
  set copy_rule ""
  if {$rule ne "-"} {
    set copy_rule [$kept_block findNonDefaultRule $rule]
    if {$copy_rule eq "NULL"} {
      utl::error FLW 1134 "the kept database has no rule $rule"
    }
  }
  set copy_encoder [odb::dbWireEncoder]
  $copy_encoder begin [odb::dbWire_create $copy_net]
}
proc p {layer tapered} {
  global kept_tech copy_encoder copy_rule
  set tech_layer [$kept_tech findLayer $layer]
  if {$copy_rule ne "" && !$tapered} {
    $copy_encoder newPath $tech_layer ROUTED [$copy_rule getLayerRule $tech_layer]
  } else {
    $copy_encoder newPath $tech_layer ROUTED
  }
}
proc x {args} {
  global copy_encoder
  $copy_encoder addPoint {*}$args
}
proc t {name} {
  global copy_encoder
  lassign [kept_via $name] kind via
  if {$kind eq "tech"} {
    $copy_encoder addTechVia $via
  } else {
    $copy_encoder addVia $via
  }
}
proc q {dx1 dy1 dx2 dy2} {
  global copy_encoder
  $copy_encoder addRect $dx1 $dy1 $dx2 $dy2
}
proc z {} {
  global copy_encoder copied
  $copy_encoder end
  incr copied
}
