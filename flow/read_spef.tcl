# Reads one extracted SPEF for every corner with sign-off's capacitance scale (1.12 at the slow corner, 0.88 at the
# fast one, as its SPEF units state), so that the flow's extracted slack is sign-off's.
proc pimc_read_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
    if {[sta::find_scene $corner] eq "NULL"} {
      continue
    }
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}
