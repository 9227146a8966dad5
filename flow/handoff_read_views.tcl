set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_CELL_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $::env(HANDOFF_LIB)

set faults {}
set master [[ord::get_db] findMaster pimc]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# the abstract as read: keep-out free on every layer, obstructions up to TopMetal1, supplies on TopMetal1
lassign $::env(HANDOFF_KEEPOUT) keepout_width keepout_height
set keepout_x [expr {$width - round($keepout_width * $width)}]
set keepout_y [expr {$height - round($keepout_height * $height)}]
proc in_keepout {box} {
  upvar keepout_x x keepout_y y
  expr {[$box xMax] > $x && [$box yMax] > $y}
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructed $layer
  if {[in_keepout $box]} {
    lappend faults "obstruction on $layer in the keep-out"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructed $layer]} {
    lappend faults "no obstruction on $layer"
  }
}
if {[dict exists $obstructed TopMetal2]} {
  lappend faults "obstruction on TopMetal2"
}
foreach mterm [$master getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[in_keepout $box]} {
        lappend faults "pin [$mterm getName] in the keep-out"
      }
      if {$supply && $layer ne "TopMetal1"} {
        lappend faults "supply pin [$mterm getName] on $layer"
      }
      if {!$supply && [$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        lappend faults "pin [$mterm getName] off the edge"
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend faults "no supply pin $supply"
  }
}

# top with one block for each receive antenna, sharing the clock, reset, scan enable and both carriers
set shared {clk rst_n scan_en s_axis_tx0_tdata s_axis_tx0_tvalid s_axis_tx1_tdata s_axis_tx1_tvalid}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set direction [string tolower [$mterm getIoType]]
  if {![dict exists $buses $name]} {
    dict set buses $name [list $direction $index]
  } else {
    dict set buses $name [list $direction [expr {max($index, [lindex [dict get $buses $name] 1])}]]
  }
}
set antennas {0 1}
set ports {}
set declarations ""
set connections [dict create 0 {} 1 {}]
foreach name [lsort [dict keys $buses]] {
  lassign [dict get $buses $name] direction msb
  set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
  foreach antenna $antennas {
    set top [expr {$name in $shared ? $name : "ant${antenna}_$name"}]
    if {$top ni $ports} {
      lappend ports $top
      append declarations "  $direction $range$top;\n"
    }
    dict lappend connections $antenna ".$name\($top\)"
  }
}
set verilog $work/pimc_pair.v
set channel [open $verilog w]
puts $channel "module pimc_pair ([join $ports {, }]);"
puts -nonewline $channel $declarations
foreach antenna $antennas {
  puts $channel "  pimc u_ant$antenna ([join [dict get $connections $antenna] {, }]);"
}
puts $channel "endmodule"
close $channel

read_verilog $verilog
link_design pimc_pair

# both blocks in one row with 100 um channels
set channel_width 100
set block_width [expr {double($width) / $dbu}]
set block_height [expr {double($height) / $dbu}]
set die_width [expr {2 * $block_width + 3 * $channel_width}]
set die_height [expr {$block_height + 2 * $channel_width}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "10.08 11.34 [expr {$die_width - 10.08}] [expr {$die_height - 11.34}]" -site CoreSite
make_tracks
foreach antenna $antennas {
  place_macro -macro_name u_ant$antenna -location [list [expr {$channel_width + $antenna * ($block_width + $channel_width)}] \
    $channel_width] -orientation R0
}
place_pins -hor_layers Metal3 -ver_layers Metal2

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend faults "[$inst getName] not placed"
  }
  foreach other $placed {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps another block"
    }
  }
  lappend placed $box
}

# Port delays repeat the arrival and required times of the netlist timed as the views were written, so that
# a slack here differs from it only by the arcs of the view. Wires at the top are left ideal, and clk reaches
# the blocks without a driver, as it did when the views were written.
proc read_figures {file} {
  set figures {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name check slack budget
    dict set figures $name $check [list $slack $budget]
  }
  close $channel
  return $figures
}
set own [read_figures $work/block_func_$corner.tsv]
set budgets [read_figures $work/block_views_$corner.tsv]

set period $::env(HANDOFF_PERIOD)
lassign $::env(HANDOFF_UNCERTAINTY) setup_uncertainty hold_uncertainty
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# rst_n is bounded as in the block, without a hold check
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

foreach antenna $antennas {
  foreach pin [get_pins u_ant$antenna/*] {
    set name [get_property $pin lib_pin_name]
    set port [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {$name in {clk rst_n scan_en} || ![dict exists $budgets $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set_input_delay -clock clk -max [lindex [dict get $budgets $name setup] 1] $port
      set_input_delay -clock clk -min [lindex [dict get $budgets $name hold] 1] $port
    } else {
      set_output_delay -clock clk -max [expr {$period - $setup_uncertainty - [lindex [dict get $budgets $name setup] 1]}] $port
      set_output_delay -clock clk -min [expr {$hold_uncertainty - [lindex [dict get $budgets $name hold] 1]}] $port
    }
  }
}

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
check_setup -verbose -unconstrained_endpoints

proc port_slacks {} {
  upvar antennas antennas budgets budgets faults faults
  set slacks {}
  foreach antenna $antennas {
    foreach pin [get_pins u_ant$antenna/*] {
      set name [get_property $pin lib_pin_name]
      set through [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
      foreach {check side} {setup max hold min} {
        if {![dict exists $budgets $name $check]} {
          continue
        }
        set paths [find_timing_paths $through $pin -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
          lappend faults "no $check path through u_ant$antenna/$name"
          continue
        }
        dict set slacks u_ant$antenna $name $check [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $slacks
}

set views [port_slacks]
set view_worst [list [worst_slack -max] [worst_slack -min]]

# The views carry no derate, since write_timing_model sets the SDC's aside. The block's own 5% on the
# instances' arcs brings the clock-to-output paths to within about 0.1 ns of the netlist's, while the
# setup and hold checks at the inputs stay nominal.
set_timing_derate -early 0.95 -cell_delay [get_cells u_ant*]
set_timing_derate -late 1.05 -cell_delay [get_cells u_ant*]
set derated [port_slacks]
set derated_worst [list [worst_slack -max] [worst_slack -min]]

# A view of the wrong corner reads its clock-to-output 0.7 ns or more off the netlist's, and the views
# without derates read up to about 0.3 ns better than the netlist with them. rst_n is left out, since the
# views time it from the clock pin and the block ignores the clock latency on it.
set bound 0.5
set table [open $work/views_$corner.tsv w]
puts $table "instance\tpin\tcheck\tnetlist\tnetlist_views_sdc\tview\tview_derated"
set largest {0.0 0.0}
dict for {instance pins} $views {
  dict for {name checks} $pins {
    dict for {check view} $checks {
      set netlist [lindex [dict get $budgets $name $check] 0]
      set with_derate [dict get $derated $instance $name $check]
      puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $instance $name $check \
        [lindex [dict get $own $name $check] 0] $netlist $view $with_derate]
      if {$name eq "rst_n"} {
        continue
      }
      if {abs($view - $netlist) > $bound} {
        lappend faults [format "%s/%s %s slack %.3f ns through the view against %.3f ns in the netlist" \
          $instance $name $check $view $netlist]
      }
      set index 0
      foreach value [list $view $with_derate] {
        if {abs($value - $netlist) > abs([lindex $largest $index])} {
          lset largest $index [expr {$value - $netlist}]
        }
        incr index
      }
    }
  }
}
close $table
puts [format "views %s: worst setup %.3f ns, hold %.3f ns; derated %.3f ns, %.3f ns" $corner {*}$view_worst {*}$derated_worst]
puts [format "views %s: largest difference from the netlist %+.3f ns, derated %+.3f ns (rst_n aside)" $corner {*}$largest]

foreach fault [lsort -unique $faults] {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  exit 1
}
