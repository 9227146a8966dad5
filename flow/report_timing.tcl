source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PIMC_REPORT_DB) $::env(PIMC_REPORT_SDC)

# functional mode as sign-off reads it, with scan_en held low
unset ::env(PIMC_SCAN_EN_FREE)
read_sdc $::env(PIMC_SDC)
estimate_parasitics -placement

# setup is worst at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
