# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(PIMC_SDC)
estimate_parasitics -placement
repair_timing_helper

# new buffers join the engine fence inside detailed_placement (pre_cts.tcl)
detailed_placement
check_placement -verbose
