# worst setup paths of one database, for comparing the flow's parasitics with sign-off's
#   PIMC_PATHS_ODB     database under the results folder
#   PIMC_PATHS_SOURCE  grt (global-route estimate) or the path of an extracted SPEF
#   PIMC_PATHS_ENDS    endpoint list: read when it exists, else written from this database's worst paths
#   PIMC_PATHS_OUT     report
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PIMC_PATHS_ODB) 5_1_grt.sdc

unset -nocomplain ::env(PIMC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PIMC_SDC)
set_propagated_clock [all_clocks]
if {$::env(PIMC_PATHS_SOURCE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  source [file join [file dirname [info script]] read_spef.tcl]
  pimc_read_spef $::env(PIMC_PATHS_SOURCE)
}
puts "worst setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"

set ends_file $::env(PIMC_PATHS_ENDS)
if {![file exists $ends_file]} {
  set out [open $ends_file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 160 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    puts $out [get_full_name [$path pin]]
  }
  close $out
}
set in [open $ends_file]
set ends [split [string trim [read $in]] "\n"]
close $in

set report $::env(PIMC_PATHS_OUT)
file delete $report
foreach pin $ends {
  report_checks -to [get_pins $pin] -corner slow -path_delay max -fields {cap slew net} -digits 4 \
    -format full_clock_expanded >> $report
}
