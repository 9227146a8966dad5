set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($::env(PIMC_HALO) * $dbu)}]
set keepout_y [expr {[$die yMax] - round($::env(PIMC_KEEPOUT_HEIGHT) * [$die dy])}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {^u_dl_(tx0|tx1|b3|b5)} [$inst getName] -> name
    set box($name) [$inst getBBox]
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# carriers on the north edge, in the channel between the carrier SRAMs
set_io_pin_constraint -region top:[microns [$box(tx0) xMax]]-[microns [$box(tx1) xMin]] \
  -pin_names {s_axis_tx0_* s_axis_tx1_*}

# uplink in and cancelled out on the west edge, below the carrier SRAMs
set_io_pin_constraint -region left:[microns [$die yMin]]-[microns [expr {[$box(tx0) yMin] - $halo}]] \
  -pin_names {s_axis_ul_* m_axis_out_*}

# clock and reset on the east edge, below the keep-out
set_io_pin_constraint -region right:[microns [$die yMin]]-[microns [expr {$keepout_y - $halo}]] \
  -pin_names {clk rst_n}

# scan on the south edge, west of the basis SRAMs, each chain's ends side by side
set scan {scan_en}
for {set k 0} {$k < $::env(PIMC_SCAN_CHAINS)} {incr k} {
  lappend scan "scan_in\[$k\]" "scan_out\[$k\]"
}
set_io_pin_constraint -region bottom:[microns [$die xMin]]-[microns [expr {[$box(b3) xMin] - $halo}]] \
  -pin_names $scan -group -order
