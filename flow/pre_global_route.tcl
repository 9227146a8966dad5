# The engine fence is lifted after the tree's repair (post_cts.tcl); a database from before that change still
# has it, and antenna repair legalizes its diodes inside the router with no hook (DPL-0036 on 22 diodes in run
# s3c), so it is lifted here too.
source [file join [file dirname [info script]] fence.tcl]
pimc_lift_fence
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
