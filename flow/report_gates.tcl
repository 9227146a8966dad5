source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMC_REPORT_DB)

# functional mode as sign-off reads it, scan_en held low, clocks propagated
unset -nocomplain ::env(PIMC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PIMC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "report gates: clock [get_name $clock] is ideal"
  }
}

set out_dir $::env(PIMC_REPORT_OUT)
file mkdir $out_dir
set block [ord::get_db_block]

# register clock pins by their database name
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [[sta::sta_to_db_pin $pin] getName /] $pin
}

# registers behind one gate, through the buffers and inverters of its tree
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[dict exists $::register_clock_pins [$iterm getName /]]} {
        lappend found [dict get $::register_clock_pins [$iterm getName /]]
      }
    }
  }
  return $found
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc gate_pin {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# tree and repair cells
set tree_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {![regexp {^sg13g2_(buf|inv)_} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_buffers
    }
  }
}
if {$tree_buffers == 0} {
  error "report gates: no buffer drives a clock net, so the tree is missing"
}

# gates
set gate_file [open $out_dir/gates.txt w]
puts $gate_file [format "%-56s %9s %9s %9s %9s %6s" gate clock_pin registers early enable count]
set early_values {}
set enable_worst Inf
set enable_failing 0
set gate_count 0
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  incr gate_count
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set registers [gate_registers $inst]
  if {[llength $registers] == 0} {
    error "report gates: $name drives no register"
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [arrival $pin]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set clock_pin [arrival [gate_pin $cell CLK]]
  set early [expr {$mean - $clock_pin}]
  set enable [get_property [gate_pin $cell GATE] slack_max]
  lappend early_values $early
  set enable_worst [expr {min($enable_worst, $enable)}]
  if {$enable < 0} {
    incr enable_failing
  }
  puts $gate_file [format "%-56s %9.3f %9.3f %9.3f %9.3f %6d" $name $clock_pin $mean $early $enable \
    [llength $registers]]
}
close $gate_file
if {$gate_count == 0} {
  error "report gates: no sg13g2_slgcp_1 in the design"
}

set early_sum 0.0
foreach value $early_values {
  set early_sum [expr {$early_sum + $value}]
}
set early_mean [expr {$early_sum / $gate_count}]
set early_worst [tcl::mathfunc::max {*}$early_values]

# failing endpoints by kind
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set kinds [dict create enable 0 file 0 sram 0 other 0]
foreach path $failing {
  set end [get_full_name [$path pin]]
  if {[string match */GATE $end] && [get_property [[$path pin] instance] ref_name] eq "sg13g2_slgcp_1"} {
    dict incr kinds enable
  } elseif {[string match u_cov_file/* $end]} {
    dict incr kinds file
  } elseif {[string match */u_macro/* $end]} {
    dict incr kinds sram
  } else {
    dict incr kinds other
  }
}

# file writes
set file_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_cov_file/* [get_full_name $pin]]} {
    lappend file_ends $pin
  }
}
set file_path [lindex [find_timing_paths -path_delay max -to $file_ends -group_path_count 1] 0]
set file_slack [get_property $file_path slack]

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out_dir/worst.txt
report_checks -path_delay max -to $file_ends -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $out_dir/file_write.txt
report_checks -path_delay max -path_group clk -group_path_count 40 -format end > $out_dir/ends.txt

set summary [open $out_dir/summary.txt w]
foreach {label value} [list \
  database $::env(PIMC_REPORT_DB) \
  corner $::env(CORNERS) \
  gates $gate_count \
  early_mean_ns [format %.3f $early_mean] \
  early_worst_ns [format %.3f $early_worst] \
  enable_worst_ns [format %.3f $enable_worst] \
  enable_failing $enable_failing \
  wns_ns [format %.3f [sta::format_time [sta::worst_slack_cmd max] 6]] \
  tns_ns [format %.2f [sta::format_time [sta::total_negative_slack_cmd max] 6]] \
  failing_endpoints [llength $failing] \
  failing_enable [dict get $kinds enable] \
  failing_file [dict get $kinds file] \
  failing_sram [dict get $kinds sram] \
  failing_other [dict get $kinds other] \
  file_write_worst_ns [format %.3f $file_slack] \
  hold_ns [format %.3f [sta::format_time [sta::worst_slack_cmd min] 6]] \
  hold_buffers $hold_buffers \
  tree_buffers $tree_buffers] {
  puts $summary [format "%-20s %s" $label $value]
  puts [format "report gates: %-20s %s" $label $value]
}
close $summary
