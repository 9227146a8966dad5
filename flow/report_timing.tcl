source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PIMC_REPORT_DB).odb $::env(PIMC_REPORT_DB).sdc

# functional mode as sign-off reads it, with scan_en held low
unset ::env(PIMC_SCAN_EN_FREE)
read_sdc $::env(PIMC_SDC)
estimate_parasitics -placement

report_worst_slack -max -corner slow
report_tns -max -corner slow
report_worst_slack -min -corner fast
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
