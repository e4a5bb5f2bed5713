# Deliberately wrong: one scan flop's SI cut from the chain and left on a net of its own
# expect: scan_chains
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [odb::dbNet_create $block cut_scan_link]
    break
  }
}
