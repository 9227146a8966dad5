set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_DIR)/pimc.v
link_design pimc
read_spef $::env(HANDOFF_DIR)/pimc_$corner.spef

# func and shift are the handed-off modes, views is the functional mode as the timing views were written
set ::clock_tree_built 1
if {$mode eq "views"} {
  read_sdc $::env(HANDOFF_WORK)/pimc_func_views.sdc
} else {
  read_sdc $::env(HANDOFF_DIR)/pimc_$mode.sdc
}

# Every driver with a load must have its parasitics. The tree's dummy loads and unused inputs drive none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if {[string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "unannotated drivers with loads: [llength $unannotated] [lrange $unannotated 0 9]"

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_tns -digits 3

set figures [open $::env(HANDOFF_WORK)/block_${mode}_$corner.tsv w]
puts $figures "worst\tsetup\t[format %.3f [worst_slack -max]]"
puts $figures "worst\thold\t[format %.3f [worst_slack -min]]"
puts $figures "total\tsetup\t[format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "parasitics\tunannotated\t[llength $unannotated]"
puts $figures "clock\tmean_arrival\t[format %.3f [mean_clock_arrival clk]]"

# worst path through each port, with the arrival at an input or the required time at an output, from which
# the readback of the views sets its port delays
if {$mode ne "shift"} {
  set srams [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] { get_full_name $cell }]
  set through_sram 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set points [get_property $path points]
      foreach point $points {
        if {[file dirname [get_full_name [get_property $point pin]]] in $srams} {
          incr through_sram
          break
        }
      }
      set budget [expr {$input ? [get_property [lindex $points 0] arrival] : [get_property [lindex $points end] required]}]
      puts $figures [format "%s\t%s\t%.3f\t%.4f" $name $check [get_property $path slack] $budget]
    }
  }
  puts $figures "ports\tthrough_sram\t$through_sram"
}
close $figures

if {[llength $unannotated]} {
  exit 1
}
