# ECO after detailed routing: a first round in the router's own session (POST_DETAIL_ROUTE_TCL) and a late round in
# the filler stage's session (pre_fillcell.tcl).
#
# Each round extracts the routed nets (OpenRCX, the platform's rules), and where setup, hold, slew, capacitance or
# clock slew still miss, it buffers slow clock pins, repairs the design and its timing on the extracted database,
# legalizes only new and resized cells (every other cell is locked meanwhile) and updates the global route
# incrementally. The first round routes every signal net again; the late round only the nets whose pins changed.
# The database before the first round is kept as 5_2_route_pre_eco.odb. Slack and electrical misses are logged
# before and after each round.

set ::clock_tree_built 1
source $::env(PIMC_SDC)
set_propagated_clock [all_clocks]

# OpenRCX drops the router's patches from the database that it extracts: run f4b's ECO extracted in the router's
# session, wrote the database after it, and sign-off's routing check then found 19,127 minimum-area faults on Metal2
# to Metal4. The extraction therefore runs in a process of its own on a copy of the database, and only its SPEF is
# read here.
source [file join [file dirname [info script]] read_spef.tcl]
source [file join [file dirname [info script]] clock_fix.tcl]
source [file join [file dirname [info script]] fence.tcl]
pimc_fence_before_legalizing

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
  set clock [dict size [pimc_clock_slow_sinks $::pimc_eco_clock_slew]]
  set outside [llength [pimc_engine_outside]]
  puts "ECO: $slew slew and $cap capacitance misses, $clock clock nets over $::pimc_eco_clock_slew ns,\
    setup [sta::format_time $setup 3] ns, hold [sta::format_time $hold 3] ns, $outside engine cells outside the region"
  return [expr {$slew > 0 || $cap > 0 || $clock > 0 || $setup < 0 || $hold < 0 || $outside > 0}]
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

# a net's pins with their cells' masters and places, to tell which nets a round changed
proc pimc_eco_pins_of {net} {
  set items {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    lappend items "[$inst getName]/[[$it getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]\
      [$inst getOrient]"
  }
  foreach bt [$net getBTerms] {
    lappend items [$bt getName]
  }
  return [lsort $items]
}

proc pimc_eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [pimc_eco_pins_of $net]
    }
  }
  return $pins
}

# Output pins over their slew or capacitance limit on the extracted nets. A buffer is upsized to the largest
# buffer; any other driver gets a strong buffer beside it that takes all its loads, since the kit's largest cell of
# a kind can still be too weak (run f13: sg13g2_nor2_2 on a detoured net of 0.36 pF, against 0.3).
proc pimc_eco_fix_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # the report prints bus indices without the escapes that the database's names carry
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: no pin named $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getType] in {CORE BLOCK}
        && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set drivers [$inst getName] $iterm
    }
  }
  set resized 0
  set buffered 0
  dict for {name iterm} $drivers {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      replace_cell $name sg13g2_buf_16
      incr resized
      continue
    }
    set loads {}
    foreach it [[$iterm getNet] getITerms] {
      if {[$it isInputSignal]} {
        lappend loads [pimc_sta_pin $it]
      }
    }
    # an SRAM's origin lies far from its data pins, so the buffer goes to the pin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer "pimc_eco_drive_$buffered"
    while {[$block findInst $buffer] ne "NULL"} {
      incr buffered
      set buffer "pimc_eco_drive_$buffered"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name $buffer -net_name ${buffer}_net
    incr buffered
  }
  puts "ECO: [dict size $drivers] drivers over a limit, $resized buffers upsized, $buffered buffers added"
}

# Antenna repair legalizes its diodes without the region step. In run f17 the one of the global-route stage pushed
# a tie cell of u_mac1 from the region's edge 4 um out of it, and the ECO then locked it there. Engine cells within
# a margin of the edge are therefore moved that far inside, and left free for the legalization that follows.
proc pimc_eco_clear_edge {margin} {
  set inset [expr {round($margin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set fence [lindex [[[ord::get_db_block] findRegion engine] getBoundaries] 0]
  set moved {}
  foreach inst [pimc_engine_cells] {
    set box [$inst getBBox]
    set x [expr {max([$fence xMin] + $inset, min([$box xMin], [$fence xMax] - $inset - [$box getDX]))}]
    set y [expr {max([$fence yMin] + $inset, min([$box yMin], [$fence yMax] - $inset - [$box getDY]))}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      if {[$inst getPlacementStatus] ne "FIXED"} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend moved $inst
      }
    }
  }
  puts "ECO: [llength $moved] engine cells moved $margin um inside the region's edge"
  return $moved
}

proc pimc_eco_repair {{repair_flags {}}} {
  set block [ord::get_db_block]
  set insts_before [pimc_eco_masters]

  global_route -start_incremental
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # clock pins that the route left over the bound get a buffer beside them
  pimc_clock_fix $::pimc_eco_clock_slew 150 8 sg13g2_buf_16 loaded
  # In run f4b the ECO's fanout repair put sg13g2_buf_1 on two nets of a clock-gate enable path that routed to
  # 0.17 and 0.19 pF (1 ns each), and the worst slack went from -1.400 to -1.538 ns though the repair's own
  # estimate was -0.018 ns. Its new buffers are at least twice as strong.
  set_dont_use [get_lib_cells */sg13g2_buf_1]
  # Slew and capacitance misses are mended at their drivers. repair_design would time the nets that it changes with
  # wire load models, which read no wire here.
  pimc_eco_fix_drivers
  repair_timing -setup_margin $::env(PIMC_SETUP_MARGIN) -hold_margin $::env(PIMC_HOLD_MARGIN) -verbose \
    {*}$repair_flags

  # only new and resized cells move
  set unchanged [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]
        && [dict get $insts_before $name] eq [[$inst getMaster] getName]} {
      dict set unchanged $name 1
    }
  }
  foreach inst [pimc_eco_clear_edge 5] {
    dict unset unchanged [$inst getName]
  }
  pimc_eco_lock $unchanged LOCKED
  detailed_placement
  pimc_eco_lock $unchanged PLACED
  check_placement -verbose
  global_route -end_incremental
}

proc pimc_eco_route {} {
  detailed_route {*}$::all_args
  # on run f1's database one round of antenna repair left 1 of 69 nets over the ratio
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
  }
  puts "ECO: [llength [pimc_engine_outside]] engine cells outside the region after the route"
}

proc pimc_eco_destroy {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# A detailed route that kept the untouched wires stopped at once on a routed database of run f1 (DRT-1010,
# non-orthogonal wires at SRAM and port pins after the incremental global route), so the first round removes
# every signal wire and routes the nets again along the updated guides.
proc pimc_eco_full_round {} {
  pimc_eco_repair
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  pimc_eco_destroy $nets
  puts "ECO round 1: [llength $nets] signal nets routed again"
  pimc_eco_route
  pimc_eco_extract eco_after
  pimc_eco_report "round 1"
}

# A new route of every net moves the slack again (run f12: +0.045 ns in the repair, -0.450 ns after the route), so
# a later round (pre_fillcell.tcl) routes again only the nets whose pins changed and keeps every other wire and its
# parasitics.
#
# In run f15's late round, repair_timing stopped with a segmentation fault in its buffer removal (UnbufferMove, in
# Resizer::stitchTrees), after RSZ-0075 (makeBufferedNet failed) on drivers in u_mac1, and it did so again on the
# same database (trial e9a). Without buffer removal it stopped with RSZ-0074 on one of those nets, whose tree the
# global routes loaded in this session reach only in part (trial e9b). A later round therefore only sizes cells and
# swaps pins for setup; hold buffers, the driver step and the clock fix stay. Run f14's late round, with every move
# allowed, had made none but sizing for setup.
proc pimc_eco_incremental_round {round} {
  set pins_before [pimc_eco_net_pins]
  pimc_eco_repair {-skip_buffer_removal -skip_buffering -skip_gate_cloning}
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pimc_eco_pins_of $net]} {
      lappend nets $net
    }
  }
  pimc_eco_destroy $nets
  puts "ECO round $round: [llength $nets] signal nets routed again"
  pimc_eco_route
  pimc_eco_extract eco_round$round
  pimc_eco_report "round $round"
}

proc pimc_eco_run {} {
  pimc_eco_extract eco_before
  pimc_eco_report before
  if {![pimc_eco_needed]} {
    puts "ECO: nothing to repair"
    return
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
  pimc_eco_full_round
}

# sign-off's 150 ps at the typical corner is about 0.17 ns at the slow one (run f1: typical 0.87 times slow)
set ::pimc_eco_clock_slew 0.16
if {![info exists ::pimc_eco_procs_only]} {
  pimc_eco_run
}
