# Clock nets that the tree builder leaves over the limits that sign-off reads.
#
# Behind the clock gates, where a gated net has a few registers spread over the core, the tree builder hangs
# registers on branch buffers up to 1.2 mm away (run f1: 360 ps of clock slew on 14 register clock pins at the
# typical corner, against 150), and it drove the 16 branches of one gated net from one buffer (fanout 16, against
# the kit's 8). Here every clock net is read after the tree is built, with placement parasitics at the slow
# corner: clock pins of registers, gates and macros whose slew is over max_slew_ns get a buffer beside them, in
# groups of at most 8 pins that lie within group_um of each other, and a driver with more than 8 sinks is split
# into groups of at most 8, each behind a new buffer at the group's centre. The bound of 0.13 ns at the slow corner
# keeps room below sign-off's 150 ps at the typical corner, which run f1 read at about 0.87 times the slow figure
# on the same wires. New buffers are legalized with the rest in post_cts.tcl.

proc pimc_sink_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc pimc_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock fix: no timing pin named $name"
  }
  return $pin
}

proc pimc_buffer_group {net iterms cell tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach it $iterms {
    lassign [pimc_sink_xy $it] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [pimc_sta_pin $it]
  }
  set n [llength $iterms]
  set x [expr {$sx / $n / $dbu}]
  set y [expr {$sy / $n / $dbu}]
  set name "pimc_clkfix_${tag}_$::pimc_clkfix_count"
  while {[[ord::get_db_block] findInst $name] ne "NULL"} {
    incr ::pimc_clkfix_count
    set name "pimc_clkfix_${tag}_$::pimc_clkfix_count"
  }
  incr ::pimc_clkfix_count
  set made [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net]
  set inst "NULL"
  if {$made ne ""} {
    set inst [[ord::get_db_block] findInst [get_full_name $made]]
  }
  if {$inst eq "NULL"} {
    error "clock fix: insert_buffer made no instance for $name"
  }
  # the new net is part of the tree
  [[$inst findITerm X] getNet] setSigType CLOCK
  return $inst
}

proc pimc_clock_loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it getIoType] eq "INPUT"} {
      lappend loads $it
    }
  }
  return $loads
}

# a register's, gate's or macro's clock pin, as against a buffer or inverter of the tree
proc pimc_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![regexp {^sg13g2_(buf|inv)_} [$master getName]]}]
}

proc pimc_clock_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return $it
    }
  }
  return ""
}

# greedy groups of at most $size items whose points lie within $reach of the group's first point
proc pimc_near_groups {iterms size reach} {
  set left {}
  foreach it $iterms {
    lappend left [list $it {*}[pimc_sink_xy $it]]
  }
  set left [lsort -integer -index 1 $left]
  set groups {}
  while {[llength $left] > 0} {
    lassign [lindex $left 0] seed sx sy
    set group {}
    set rest {}
    foreach item $left {
      lassign $item it x y
      if {[llength $group] < $size && abs($x - $sx) + abs($y - $sy) <= $reach} {
        lappend group $it
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

# split a list of sinks into $k groups of nearly equal size, in order along the wider side of their box
proc pimc_split_groups {iterms k} {
  set items {}
  set xs {}
  set ys {}
  foreach it $iterms {
    lassign [pimc_sink_xy $it] x y
    lappend items [list $it $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set n [llength $items]
  set groups {}
  for {set g 0} {$g < $k} {incr g} {
    set from [expr {$g * $n / $k}]
    set to [expr {($g + 1) * $n / $k - 1}]
    set group {}
    foreach item [lrange $items $from $to] {
      lappend group [lindex $item 0]
    }
    lappend groups $group
  }
  return $groups
}

proc pimc_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# clock pins of registers, gates and macros over the slew bound, by net name
proc pimc_clock_slow_sinks {max_slew_ns} {
  set slow_sinks [dict create]
  foreach net [pimc_clock_nets] {
    if {[pimc_clock_driver $net] eq ""} {
      continue
    }
    foreach it [pimc_clock_loads $net] {
      if {![pimc_clock_sink $it]} {
        continue
      }
      set slew [get_property [pimc_sta_pin $it] slew_max]
      if {$slew ne "" && $slew > $max_slew_ns} {
        dict lappend slow_sinks [$net getName] $it
      }
    }
  }
  return $slow_sinks
}

# parasitics: placement estimates them; loaded keeps what is read already (the routed ECO's extraction)
proc pimc_clock_fix {{max_slew_ns 0.13} {group_um 150} {max_fanout 8} {cell sg13g2_buf_16} {parasitics placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::pimc_clkfix_count]} {
    set ::pimc_clkfix_count 0
  }
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  set clock_nets [pimc_clock_nets]
  # every sink is read before the first buffer goes in
  set slow_sinks [pimc_clock_slow_sinks $max_slew_ns]
  set slew_buffers 0
  dict for {name sinks} $slow_sinks {
    foreach group [pimc_near_groups $sinks $max_fanout [expr {$group_um * $dbu}]] {
      pimc_buffer_group [$block findNet $name] $group $cell slew
      incr slew_buffers
    }
  }
  set split_buffers 0
  foreach net $clock_nets {
    set loads [pimc_clock_loads $net]
    if {[pimc_clock_driver $net] ne "" && [llength $loads] > $max_fanout} {
      set k [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
      foreach group [pimc_split_groups $loads $k] {
        pimc_buffer_group $net $group $cell split
        incr split_buffers
      }
    }
  }
  puts "clock fix: [dict size $slow_sinks] nets with clock pins over $max_slew_ns ns,\
    $slew_buffers buffers beside them, $split_buffers buffers splitting drivers over fanout $max_fanout"
}
