# Deliberately wrong: the tracker payload macro's VDD pin taken off the supply net
# expect: supply_connections
[[find_macro fakeram7_64x28 {.}] findITerm VDD] disconnect
