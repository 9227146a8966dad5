# setup repair before legalization, so that the placed database carries the timing that the netlist allows
estimate_parasitics -placement
repair_timing_helper -setup

source [file join [file dirname [info script]] fence.tcl]
pimc_join_fence
