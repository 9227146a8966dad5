# sta cells of the clock gates, with their database instances
proc pimc_gate_cells {} {
  set cells {}
  foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
    lappend cells $cell [sta::sta_to_db_inst $cell]
  }
  return $cells
}

proc pimc_gate_pin {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

proc pimc_gate_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# clock pins behind a gate, through the buffers and inverters of its tree
proc pimc_gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# inputs and clock sinks of every gate, by gate name, to check the netlist against after a change
proc pimc_gate_connections {} {
  set found [dict create]
  foreach {cell gate} [pimc_gate_cells] {
    set inputs {}
    foreach name {CLK GATE SCE} {
      set net [[$gate findITerm $name] getNet]
      lappend inputs $name [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set sinks {}
    foreach iterm [pimc_gate_sinks $gate] {
      lappend sinks [$iterm getName /]
    }
    dict set found [$gate getName] [list $inputs [lsort $sinks]]
  }
  return $found
}

# every copy of a gate has the gate's inputs, and together they clock exactly the registers that the gate clocked
proc pimc_gate_check {before family} {
  set after [pimc_gate_connections]
  dict for {name members} $family {
    lassign [dict get $before $name] inputs sinks
    set found {}
    foreach member $members {
      lassign [dict get $after $member] member_inputs member_sinks
      foreach pin {CLK GATE SCE} {
        if {[dict get $member_inputs $pin] ne [dict get $inputs $pin]} {
          error "clock gates: $member has $pin on [dict get $member_inputs $pin], $name had [dict get $inputs $pin]"
        }
      }
      lappend found {*}$member_sinks
    }
    if {[lsort $found] ne $sinks} {
      error "clock gates: $name and its copies clock [llength $found] pins, the gate clocked [llength $sinks]"
    }
  }
  puts "clock gates: [dict size $family] gates checked"
}

proc pimc_gate_span {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc pimc_gate_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set n [llength $items]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# two-means split seeded at the ends of the wider side, so that an outlying register is split off rather than
# halving a tight group
proc pimc_gate_halves {items} {
  lassign [pimc_gate_span $items] width height
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  lassign [lrange [lindex $sorted 0] 1 2] ax ay
  lassign [lrange [lindex $sorted end] 1 2] bx by
  for {set round 0} {$round < 8} {incr round} {
    set a {}
    set b {}
    foreach item $items {
      lassign $item iterm x y
      set da [expr {double($x - $ax) * ($x - $ax) + double($y - $ay) * ($y - $ay)}]
      set db [expr {double($x - $bx) * ($x - $bx) + double($y - $by) * ($y - $by)}]
      if {$da <= $db} {
        lappend a $item
      } else {
        lappend b $item
      }
    }
    if {[llength $a] == 0 || [llength $b] == 0} {
      set half [expr {[llength $sorted] / 2}]
      return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    lassign [pimc_gate_centre $a] ax ay
    lassign [pimc_gate_centre $b] bx by
  }
  return [list $a $b]
}

proc pimc_gate_clusters {items reach max_sinks} {
  lassign [pimc_gate_span $items] width height
  if {[llength $items] < 2 || (max($width, $height) <= $reach && [llength $items] <= $max_sinks)} {
    return [list $items]
  }
  lassign [pimc_gate_halves $items] a b
  return [concat [pimc_gate_clusters $a $reach $max_sinks] [pimc_gate_clusters $b $reach $max_sinks]]
}

proc pimc_gate_place {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Before the tree, the registers of each gate whose enable slack on ideal clocks is below limit_ns are split into
# clusters of at most max_sinks that span at most reach_um. The gate moves to the cluster nearest to it, and every
# other cluster gets a copy of the gate at its centre.
proc pimc_clone_gates {limit_ns {reach_um 300} {max_sinks 96}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  estimate_parasitics -placement
  set before [pimc_gate_connections]

  set family [dict create]
  set selected 0
  set copies 0
  foreach {cell gate} [pimc_gate_cells] {
    set name [$gate getName]
    dict lappend family $name $name
    set slack [get_property [pimc_gate_pin $cell GATE] slack_max]
    if {$slack >= $limit_ns} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [pimc_gate_sinks $gate] {
      lappend items [list $iterm {*}[pimc_gate_point $iterm]]
    }
    set clusters [pimc_gate_clusters $items $reach $max_sinks]
    if {[llength $clusters] < 2} {
      continue
    }
    incr selected

    # the gate keeps the cluster nearest to it
    lassign [pimc_gate_point [$gate findITerm CLK]] gx gy
    set nearest 0
    set best Inf
    set centres {}
    foreach cluster $clusters {
      set centre [pimc_gate_centre $cluster]
      lassign $centre cx cy
      set distance [expr {abs(double($cx - $gx)) + abs(double($cy - $gy))}]
      if {$distance < $best} {
        set best $distance
        set nearest [llength $centres]
      }
      lappend centres $centre
    }

    set number 0
    foreach cluster $clusters centre $centres {
      if {$number == $nearest} {
        pimc_gate_place $gate $centre
        incr number
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "${name}_clone$number" 0 [$gate getModule]]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$number"]
      $net setSigType [$output getSigType]
      [$copy findITerm GCLK] connect $net
      foreach item $cluster {
        set sink [lindex $item 0]
        $sink disconnect
        $sink connect $net
      }
      pimc_gate_place $copy $centre
      dict lappend family $name [$copy getName]
      incr copies
      incr number
    }
    puts [format "clock gates: %s, enable slack %.3f ns, %d registers in %d clusters" $name $slack \
      [llength $items] [llength $clusters]]
  }
  global_connect
  pimc_gate_check $before $family
  puts "clock gates: $selected gates split, $copies copies added"
}
