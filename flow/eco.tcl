# ECO after detailed routing (POST_DETAIL_ROUTE_TCL), in the router's own session.
#
# The routed nets are extracted (OpenRCX, the platform's rules), and where setup, hold, slew or capacitance still
# miss, repair_design and repair_timing work on the extracted database. Only new and resized cells are legalized
# (every other cell is locked meanwhile), the global route is updated incrementally, and the signal nets are
# routed again in detail. The database before the ECO is kept as 5_2_route_pre_eco.odb. Slack and electrical
# misses are logged before and after.

set ::clock_tree_built 1
source $::env(PIMC_SDC)
set_propagated_clock [all_clocks]

# OpenRCX drops the router's patches from the database that it extracts: run f4b's ECO extracted in the router's
# session, wrote the database after it, and sign-off's routing check then found 19,127 minimum-area faults on Metal2
# to Metal4. The extraction therefore runs in a process of its own on a copy of the database, and only its SPEF is
# read here.
source [file join [file dirname [info script]] read_spef.tcl]

proc pimc_eco_extract {name} {
  set base $::env(RESULTS_DIR)/$name
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit $base.tcl >$base.log 2>@1
  pimc_read_spef $base.spef
  file delete $base.odb $base.spef $base.tcl $base.log
}

proc pimc_eco_report {tag} {
  puts "ECO $tag: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc pimc_eco_needed {} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "ECO: $slew slew and $cap capacitance misses, setup [sta::format_time $setup 3] ns, hold [sta::format_time $hold 3] ns"
  return [expr {$slew > 0 || $cap > 0 || $setup < 0 || $hold < 0}]
}

# each instance's master
proc pimc_eco_masters {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [[$inst getMaster] getName]
  }
  return $insts
}

proc pimc_eco_lock {insts status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

proc pimc_eco_run {} {
  set block [ord::get_db_block]
  pimc_eco_extract eco_before
  pimc_eco_report before
  if {![pimc_eco_needed]} {
    puts "ECO: nothing to repair"
    return
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
  set insts_before [pimc_eco_masters]

  global_route -start_incremental
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # In run f4b the ECO's fanout repair put sg13g2_buf_1 on two nets of a clock-gate enable path that routed to
  # 0.17 and 0.19 pF (1 ns each), and the worst slack went from -1.400 to -1.538 ns though the repair's own
  # estimate was -0.018 ns. Its new buffers are at least twice as strong.
  set_dont_use [get_lib_cells */sg13g2_buf_1]
  # the route stage's session has no SETUP_SLACK_MARGIN or HOLD_SLACK_MARGIN: config.mk passes them on
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup_margin $::env(PIMC_SETUP_MARGIN) -hold_margin $::env(PIMC_HOLD_MARGIN) -verbose

  # only new and resized cells move
  set unchanged [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]
        && [dict get $insts_before $name] eq [[$inst getMaster] getName]} {
      dict set unchanged $name 1
    }
  }
  pimc_eco_lock $unchanged LOCKED
  detailed_placement
  pimc_eco_lock $unchanged PLACED
  check_placement -verbose
  global_route -end_incremental

  # A detailed route that kept the untouched wires stopped at once on a routed database of run f1 (DRT-1010,
  # non-orthogonal wires at SRAM and port pins after the incremental global route), so every signal wire is
  # removed and the nets are routed again along the updated guides.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: $destroyed signal wires removed for a new detailed route"

  detailed_route {*}$::all_args
  # on run f1's database one round of antenna repair left 1 of 69 nets over the ratio
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
  }
  pimc_eco_extract eco_after
  pimc_eco_report after
}

pimc_eco_run
