# Useful skew after the tree: a register that ends a failing path takes its clock later, where its own paths and its
# hold leave room.
#
# The tree builder gives every register nearly one latency, but run f8's sign-off read its two failing groups
# launched late against their capture: the file writes from the sequencer's write shift (launch 3.21 ns, capture
# 2.86 ns) and the basis generator's sum stage (launch 3.08 ns, capture 2.68 ns), while the capturing registers' own
# paths had 3.5 and 0.77 ns to spare and their hold 0.87 and 0.69 ns (run f8, slow corner, functional mode).
#
# Each round reads setup at every register data pin with less than margin of slack (and a miss under max_need), with
# the parasitics estimated at placement. Such a register's room is the slack of its own paths less keep and the hold
# and removal slack at its data, scan-enable and reset pins less hold_keep. The scan data pin is left out: the
# chains are stitched by placement, so nearly every one has hold slack near the margin, and the hold repair after
# this step buffers it, off every functional path. Where the room covers one buffer's delay (step), the qualifying
# registers on one clock net share one buffer beside them, put between the net and their clock pins. Later rounds
# add another buffer in front of the same pins, so the delay grows by one buffer a round. Registers with a port in
# their input cone or a port among their loads are left alone, since the port budgets follow the tree. The new nets
# are clock nets, legalized with the rest by the caller.

proc pimc_skew_pin_slack {name role {needed 1}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    if {$needed} {
      error "useful skew: no timing pin $name"
    }
    return 1e9
  }
  set s [get_property $pin $role]
  if {$s eq "" || $s eq "INF"} {
    return 1e9
  }
  return $s
}

proc pimc_skew_at_port {inst_name} {
  foreach start [get_fanin -to [sta::find_pin $inst_name/D] -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      return 1
    }
  }
  foreach end [get_fanout -from [sta::find_pin $inst_name/Q] -endpoints_only -flat] {
    if {[$end is_top_level_port]} {
      return 1
    }
  }
  return 0
}

proc pimc_useful_skew {{rounds 3} {margin 0.1} {keep 0.25} {hold_keep 0.1} {max_need 1.0} {cell sg13g2_buf_4}
                       {step 0.15}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set made 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    # clock net -> list of {clock iterm, room}
    set groups [dict create]
    set seen [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}]]
    # the path ends are read before any other query, which may free them
    set endpoints {}
    foreach end $ends {
      lappend endpoints [list [$end slack] [$end pin]]
    }
    foreach endpoint $endpoints {
      lassign $endpoint slack pin
      if {$slack < -$max_need} {
        continue
      }
      if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "useful skew: no instance for [get_full_name $pin]"
      }
      set inst_name [$inst getName]
      if {[dict exists $seen $inst_name]} {
        continue
      }
      dict set seen $inst_name 1
      set master [$inst getMaster]
      if {![string match "sg13g2_*df*" [$master getName]]} {
        continue
      }
      # registers at the block's ports keep the tree's latency, which the port budgets follow
      if {[pimc_skew_at_port $inst_name]} {
        continue
      }
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set out [pimc_skew_pin_slack $inst_name/Q slack_max]
      set hold 1e9
      foreach input {D SCE RESET_B} {
        set h [pimc_skew_pin_slack $inst_name/$input slack_min [expr {$input eq "D"}]]
        if {$h < $hold} {
          set hold $h
        }
      }
      set room [expr {min($out - $keep, $hold - $hold_keep)}]
      if {$room < $step} {
        continue
      }
      dict lappend groups [[$clock_iterm getNet] getName] [list $clock_iterm $room]
    }
    set inserted 0
    dict for {net_name members} $groups {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach member $members {
        lassign $member iterm room
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          lassign [[$iterm getInst] getLocation] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set clock_pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
        if {$clock_pin eq "NULL" || $clock_pin eq ""} {
          error "useful skew: no timing pin [[$iterm getInst] getName]/CLK"
        }
        lappend pins $clock_pin
      }
      set n [llength $members]
      set name "pimc_skew_${round}_$made"
      incr made
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] -buffer_name $name -net_name ${name}_net]
      set new [$block findInst [get_full_name $buffer]]
      if {$new eq "NULL"} {
        error "useful skew: insert_buffer made no instance for $name"
      }
      [[$new findITerm X] getNet] setSigType CLOCK
      incr inserted $n
    }
    puts "useful skew round $round: [dict size $groups] clock nets, $inserted registers delayed by one $cell"
    if {[dict size $groups] == 0} {
      break
    }
  }
  estimate_parasitics -placement
}
