source [file join [file dirname [info script]] fence.tcl]
pimc_join_fence
