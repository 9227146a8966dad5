# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(PIMC_SDC)
# long and wide clock nets that the tree builder leaves (clock_fix.tcl)
source [file join [file dirname [info script]] clock_fix.tcl]
pimc_clock_fix
if {[info exists ::env(PIMC_GATE_FIX)] && $::env(PIMC_GATE_FIX) in {delay clone_short_delay}} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  pimc_delay_gates
}
estimate_parasitics -placement
if {[info exists ::env(PIMC_SNAPSHOT)]} {
  write_db $::env(RESULTS_DIR)/4_1_before_repair.odb
}
repair_timing_helper -setup
if {[info exists ::env(PIMC_SNAPSHOT)]} {
  write_db $::env(RESULTS_DIR)/4_1_after_setup.odb
}
repair_timing_helper -hold

# the fence is lifted before the repair's buffers are legalized (fence.tcl)
pimc_lift_fence
detailed_placement
check_placement -verbose
if {[info exists ::env(PIMC_REPAIR_AGAIN)]} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement
  check_placement -verbose
}
