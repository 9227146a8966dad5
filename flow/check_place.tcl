source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# every supply pin on its net
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "unconnected supply pins: [lrange $open 0 9]"
}

# no unconstrained endpoint or unclocked register in the flow's own constraints; rst_n has no input delay, because it
# is asynchronous, and check_setup returns 1 when it finds nothing
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]} {
  error "check_setup found problems"
}

# A copy of the global placement is legalized here, so that macros, rows, blockages and the fence are judged as the
# detailed placer will find them. The database itself stays as global placement left it.
source [file join [file dirname [info script]] fence.tcl]
pimc_join_fence
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
write_def $::env(RESULTS_DIR)/3_3_place_gp_legal.def

# each supply net in one piece, reaching every cell and SRAM
foreach net {VDD VSS} {
  check_power_grid -net $net
}
