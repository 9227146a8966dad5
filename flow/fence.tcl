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

# The flow's clock-tree and routing steps legalize their new buffers, and check the antenna diodes that they
# insert, with no hook in between, so every detailed_placement and check_placement of the session first lets such
# cells join the fence.
proc pimc_fence_before_legalizing {} {
  foreach command {detailed_placement check_placement} {
    if {[info commands pimc_$command] ne ""} {
      continue
    }
    rename $command pimc_$command
    proc $command {args} "pimc_join_fence
      pimc_$command {*}\$args"
  }
}

# Once the tree is built and the timing repair after it has placed its buffers, the fence has done its work: the
# file and MAC cells stay where they are, and legalization is free to put new cells and the cells that they push
# aside on either side of the fence's edge. Run f4 stopped in the legalization after the tree's repair (DPL-0017 on
# a MAC register, after 978 hold buffers and 167 other new cells had joined the fence).
proc pimc_lift_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup engine]
  if {$group eq "NULL"} {
    return
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion engine]
  puts "engine fence lifted"
}
