source [file join [file dirname [info script]] fence.tcl]
pimc_fence_before_legalizing

# clock gates beside their registers (clock_gates.tcl)
source [file join [file dirname [info script]] clock_gates.tcl]
set gate_fix [expr {[info exists ::env(PIMC_GATE_FIX)] ? $::env(PIMC_GATE_FIX) : ""}]
if {$gate_fix in {clone_short clone_short_delay clone_all}} {
  pimc_clone_gates [expr {$gate_fix ne "clone_all" ? $::env(PIMC_GATE_CLONE_LIMIT) : ""}]
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  check_placement -verbose
}
