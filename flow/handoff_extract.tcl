read_db $::env(HANDOFF_ODB)

# The platform's rules hold a single process model. Each corner's SPEF states the capacitance scale that sign-off
# times that corner with (1.12 slow, 1 typical, 0.88 fast) in its C_UNIT line.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set nominal $::env(HANDOFF_DIR)/pimc_nominal.spef
write_spef $nominal
foreach corner $::env(HANDOFF_CORNERS) {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $::env(HANDOFF_DIR)/pimc_$corner.spef
}
file delete $nominal
