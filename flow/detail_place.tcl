source [file join [file dirname [info script]] fence.tcl]

# from here on the engine is held to its region by pimc_hold_fence, not by the group
pimc_release_fence
pimc_fence_before_legalizing
