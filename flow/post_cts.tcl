# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(PIMC_SDC)
# long and wide clock nets that the tree builder leaves (clock_fix.tcl)
source [file join [file dirname [info script]] clock_fix.tcl]
pimc_clock_fix
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

# registers that end the remaining failing paths take their clock later where their own paths leave room
# (useful_skew.tcl)
source [file join [file dirname [info script]] useful_skew.tcl]
pimc_useful_skew

# setup repair again on the legal placement, with hold for the scan data pins that the useful skew leaves short
# The repair strings chains of up to 24 sg13g2_buf_1 on one spot, which legalization spreads, and the paths through
# them came out 0.35 ns slower than the repair had left them (run cg2; 0.44 ns in run cg1).
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
