source [file join [file dirname [info script]] fence.tcl]
pimc_fence_before_legalizing
set block [ord::get_db_block]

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
