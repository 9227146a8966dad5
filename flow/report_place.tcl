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
# A port whose data reaches no timed endpoint is reported as such rather than as a slack.
foreach port {0 1 2 3} {
  set nets [get_nets -quiet "read_data${port}*"]
  if {[llength $nets] != 32} {
    error "read port $port: [llength $nets] data nets found, 32 expected"
  }
  set drivers [get_pins -of_objects $nets -filter "direction == output"]
  set path [find_timing_paths -through $drivers -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "read port R$port: no timed path"
  } else {
    puts [format "read port R%d worst setup slack %.3f ns, %s to %s" $port [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3
