# the platform's layer parasitics, with each corner's capacitance raised to sign-off's extraction
#
# Sign-off extracts with OpenRCX and scales capacitance by 1.12 at the slow corner and 0.88 at the fast one. On run
# f4b's 160 worst paths, the extracted routed nets held 1.21 times the capacitance that the platform's values gave at
# global routing, and the path delays were 0.76 ns longer, so placement and the tree were repaired against slack
# that routing did not keep. Resistance is left as the platform gives it.
set pimc_rc_scale [dict create slow [expr {1.12 * 1.21}] fast [expr {0.88 * 1.21}]]

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc

foreach line $rc_lines {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
    eval $line
  }
}

foreach line $rc_lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command before cap after]} {
    continue
  }
  dict for {corner factor} $pimc_rc_scale {
    if {[sta::find_scene $corner] ne "NULL"} {
      eval "$command $before -capacitance [expr {$cap * $factor}] $after -corner $corner"
    }
  }
}
