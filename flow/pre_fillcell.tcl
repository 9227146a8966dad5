# A last ECO round before the filler cells, in a session of its own, that routes again only the nets whose pins it
# changes (eco.tcl). A second incremental round in the session of the first stopped once with a segmentation fault
# in its repair_timing, so each such round gets a fresh session.
set ::pimc_eco_procs_only 1
source [file join [file dirname [info script]] eco.tcl]
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]

pimc_eco_extract eco_late
pimc_eco_report "before the late round"
if {[pimc_eco_needed]} {
  pimc_eco_incremental_round late
} else {
  puts "ECO: nothing to repair in the late round"
}

source [file join [file dirname [info script]] notch_fill.tcl]
