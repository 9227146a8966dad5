# Probe of the useful-skew step (useful_skew.tcl) on a database that the tree stage wrote: setup and hold before and
# after the step, with the tree stage's constraints (scan_en free), both corners and placement parasitics, and the
# five worst paths after it. Nothing is written back. Run from the top of a checkout by
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow FLOW_VARIANT=skewprobe \
#     NUM_CORES=2 run RUN_SCRIPT=$PWD/flow/skew_probe.tcl PIMC_REPORT_DB=<4_1_cts.odb>
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMC_REPORT_DB)
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  error "skew probe: $::env(PIMC_REPORT_DB) has no clock tree"
}
set ::clock_tree_built 1
read_sdc $::env(PIMC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "before the step:"
report_wns
report_tns
report_worst_slack -min
source [file join [file dirname [info script]] useful_skew.tcl]
pimc_useful_skew
puts "after the step:"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
