# kilgore_rfo constraints after the clock tree

# Read the constraints again, so the port budgets count from the built
# tree's mean arrival, then repair against them
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/kilgore_rfo_flow.sdc
estimate_parasitics -placement
repair_timing_helper -setup -hold
detailed_placement
