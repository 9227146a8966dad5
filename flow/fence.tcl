# Repair and clock buffers and antenna diodes that land inside the engine fence belong to no group, and the detailed placer then finds
# no legal site for them (DPL-0036 on 936 cells after the first placement). They join the fence where they stand,
# together with any engine cell that lost its group.
proc pimc_join_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup engine]
  if {$group eq "NULL"} {
    return
  }
  set fence [lindex [[$block findRegion engine] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set named [regexp {^(u_cov_file|u_mac0|u_mac1)[./]} [$inst getName]]
    set inside [expr {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]}]
    if {$named || $inside} {
      $group addInst $inst
      incr joined
    }
  }
  puts "engine fence: $joined cells joined"
}

# The detailed placer legalizes a group's cells with an algorithm of its own, which moved the file and MAC cells
# 74.4 um on average (HPWL +217%) in run f7, against 3.0 um without the group. From the first legalization on, the
# group is therefore dropped and the region kept, and every legalization is followed by pimc_hold_fence.
proc pimc_release_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup engine]
  if {$group eq "NULL"} {
    return
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  puts "engine fence: group released, region kept"
}

set ::pimc_engine_script [file normalize [file join [file dirname [info script]] .. scripts engine.py]]

# cell names of the synthesized netlist, without escapes
proc pimc_netlist_cells {} {
  if {[info exists ::pimc_netlist_cells]} {
    return $::pimc_netlist_cells
  }
  set ::pimc_netlist_cells [dict create]
  foreach name [split [exec python3 $::pimc_engine_script $::env(RESULTS_DIR)/1_2_yosys.v] "\n"] {
    dict set ::pimc_netlist_cells $name 1
  }
  if {[dict size $::pimc_netlist_cells] < 1000} {
    error "[dict size $::pimc_netlist_cells] cells read from 1_2_yosys.v"
  }
  return $::pimc_netlist_cells
}

# The engine is every cell of u_cov_file, u_mac0 and u_mac1 in the synthesized netlist, and every cell that the flow
# added whose inputs are driven only by engine cells and whose outputs load only engine cells (repair buffers and
# gates inside the units). Cells on clock nets belong to the tree.
proc pimc_engine_cells {} {
  set netlist [pimc_netlist_cells]
  set engine [dict create]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $netlist $name]} {
      if {[regexp {^(u_cov_file|u_mac0|u_mac1)[./]} $name]} {
        dict set engine $inst 1
      }
      continue
    }
    set outputs 0
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {$outputs && !$clock} {
      lappend added $inst
      dict set engine $inst 1
    }
  }

  # added cells stay only while every neighbour is an engine cell
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $added {
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set inside 0
          break
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$other getSigType] in {POWER GROUND}} {
            continue
          }
          if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
            if {![dict exists $engine $neighbour]} {
              set inside 0
              break
            }
          }
        }
        if {!$inside} {
          break
        }
      }
      if {$inside} {
        lappend kept $inst
      } else {
        dict unset engine $inst
        set changed 1
      }
    }
    set added $kept
  }
  return [dict keys $engine]
}

# engine cells that do not lie wholly inside the region
proc pimc_engine_outside {} {
  set region [[ord::get_db_block] findRegion engine]
  if {$region eq "NULL"} {
    error "the engine region is missing"
  }
  set fence [lindex [$region getBoundaries] 0]
  set outside {}
  foreach inst [pimc_engine_cells] {
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box yMin] < [$fence yMin] || [$box xMax] > [$fence xMax]
        || [$box yMax] > [$fence yMax]} {
      lappend outside $inst
    }
  }
  return $outside
}

# Engine cells that legalization or repair left outside the region are moved inside it, a little further in each
# round, and legalized again with the same arguments.
proc pimc_hold_fence {args} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set fence [lindex [[[ord::get_db_block] findRegion engine] getBoundaries] 0]
  foreach depth {2 10 30 60} {
    set outside [pimc_engine_outside]
    if {![llength $outside]} {
      break
    }
    set moved 0
    foreach inst $outside {
      if {[$inst getPlacementStatus] ni {PLACED NONE UNPLACED SUGGESTED}} {
        continue
      }
      set box [$inst getBBox]
      set inset [expr {round($depth * $dbu)}]
      set x [expr {max([$fence xMin] + $inset, min([$box xMin], [$fence xMax] - $inset - [$box getDX]))}]
      set y [expr {max([$fence yMin] + $inset, min([$box yMin], [$fence yMax] - $inset - [$box getDY]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    puts "engine fence: $moved of [llength $outside] cells moved $depth um inside the region"
    pimc_detailed_placement {*}$args
  }
  set outside [pimc_engine_outside]
  puts "engine fence: [llength $outside] engine cells outside the region"
}

# every detailed_placement of the session holds the engine to its region
proc pimc_fence_before_legalizing {} {
  if {[info commands pimc_detailed_placement] ne ""} {
    return
  }
  rename detailed_placement pimc_detailed_placement
  proc detailed_placement {args} {
    pimc_detailed_placement {*}$args
    pimc_hold_fence {*}$args
  }
}
