source [file join [file dirname [info script]] fence.tcl]

# The fence has done its work in global placement, and the legalizer gets a free core. In run f7 the buffers of
# the placement's design repair raised the fence to 56.6% of its area, and the legalizer, held to the fence, moved
# cells 74.4 um on average (HPWL +217%). On the same database without the fence it moved them 3.0 um (HPWL +5%).
pimc_lift_fence
