source [file join [file dirname [info script]] fence.tcl]
pimc_fence_before_legalizing

# clock gates with short enables, copied beside their registers (clock_gates.tcl)
# A gate's clock pin comes 0.5 to 1.4 ns before its registers, by the delay of the tree below it, so every gate
# with less than 1.5 ns of enable slack on ideal clocks is split where its registers spread beyond 300 um. Copying
# every gate instead moved the file registers earlier and cost the file writes their slack (runs cg1 and cg2).
source [file join [file dirname [info script]] clock_gates.tcl]
pimc_clone_gates 1.5
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
