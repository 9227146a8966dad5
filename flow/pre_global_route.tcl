# The engine fence has done its work once the tree is legal. Antenna repair legalizes its diodes inside the router
# with no hook, and a diode that lands in the fence fails (DPL-0036 on 22 diodes in run s3c), so the fence is lifted
# here. The file and MAC cells stay where they were placed.
set block [ord::get_db_block]
set group [$block findGroup engine]
if {$group ne "NULL"} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion engine]
  puts "engine fence lifted"
}

# The incremental global route after repair stopped with GRT-0183 (heap underflow during 3D maze routing) in run f2.
# Taking the clock tree's non-default rules off its nets is the known way round it, so the tree routes at
# default width and spacing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "non-default rules taken off $ruled nets"
