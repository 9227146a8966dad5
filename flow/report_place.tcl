source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

# functional mode as sign-off reads it, with scan_en held low
unset -nocomplain ::env(PIMC_SCAN_EN_FREE)
read_sdc $::env(PIMC_SDC)
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# worst slack through each read port of the register file
foreach port {0 1 2 3} {
  set nets [get_nets -quiet "read_data${port}*"]
  if {[llength $nets] == 0} {
    error "no nets for read port $port"
  }
  set loads [get_pins -of_objects $nets -filter "direction == input"]
  set path [find_timing_paths -through $loads -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    error "no timed path through read port $port"
  }
  puts [format "read port R%d worst setup slack %.3f ns" $port [get_property $path slack]]
}

report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
