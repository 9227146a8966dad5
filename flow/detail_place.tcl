set block [ord::get_db_block]
set region [$block findRegion engine]
set group [$block findGroup engine]
set fence [lindex [$region getBoundaries] 0]

# Repair buffers and a few neighbours that global placement left inside the fence belong to no group, and the
# detailed placer then finds no legal site for them (DPL-0036 on 936 cells). They join the fence where they stand.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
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
