source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# functional mode as sign-off reads it, with the tree built and scan_en held low
unset -nocomplain ::env(PIMC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PIMC_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] read_spef.tcl]
if {[file exists $spef]} {
  pimc_read_spef $spef
} else {
  puts "parasitics: no 6_final.spef, estimated from the global route"
  estimate_parasitics -global_routing
}
set corner [lindex $::env(CORNERS) 0]
puts "corner: $corner"

# utilization over the core less the keep-out and the SRAMs with their halos, fill excluded
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMax] - [$core xMin]) / $units}]
set core_y [expr {double([$core yMax] - [$core yMin]) / $units}]
set die [$block getDieArea]
set die_x [expr {double([$die xMax] - [$die xMin]) / $units}]
set die_y [expr {double([$die yMax] - [$die yMin]) / $units}]
set keepout_x [expr {([$core xMax] - max([$core xMin], [$die xMax] - $::env(PIMC_KEEPOUT_WIDTH) * ([$die xMax] - [$die xMin]))) / $units}]
set keepout_y [expr {([$core yMax] - max([$core yMin], [$die yMax] - $::env(PIMC_KEEPOUT_HEIGHT) * ([$die yMax] - [$die yMin]))) / $units}]
set blocked [expr {$keepout_x * $keepout_y}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  if {[$master isBlock]} {
    set blocked [expr {$blocked + ($width + 2 * $::env(PIMC_HALO)) * ($height + 2 * $::env(PIMC_HALO))}]
  } elseif {[$master getType] eq "CORE" && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
  }
}
puts [format "utilization: %.1f%% (%d cells, %.0f um2 over %.0f um2; core %.2f x %.2f um, die %.2f x %.2f um)" \
  [expr {100.0 * $cell_area / ($core_x * $core_y - $blocked)}] $cells $cell_area [expr {$core_x * $core_y - $blocked}] \
  $core_x $core_y $die_x $die_y]

# the share of the core that the engine spans, and the cells named under its units that lie outside its region
source [file join [file dirname [info script]] fence.tcl]
proc pimc_span {insts} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}
set engine [pimc_engine_cells]
set named {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_cov_file|u_mac0|u_mac1)[./]} [$inst getName]]} {
    lappend named $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "engine span: %.1f%% of the core (%d engine cells, %d of them outside the region)" \
  [expr {100.0 * [pimc_span $engine] / $core_area}] [llength $engine] [llength [pimc_engine_outside]]]
puts [format "span of the cells named under u_cov_file, u_mac0 and u_mac1: %.1f%% of the core (%d cells)" \
  [expr {100.0 * [pimc_span $named] / $core_area}] [llength $named]]

# clock insertion delay and skew over every register and SRAM clock pin
report_clock_latency -clock clk -digits 3

# worst setup slack through each read port of the register file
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
    puts [format "read port R%d: worst setup slack %.3f ns, %s to %s" $port [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
