source [file join [file dirname [info script]] fence.tcl]
pimc_fence_before_legalizing
