set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The views are written without a driving cell on clk, because write_timing_model would count the clock
# driver into every arc and the chip adds its own.
set channel [open $::env(HANDOFF_SDC)]
set sdc_text [read $channel]
close $channel
if {[regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $sdc_text {\1[all_inputs -no_clocks]} sdc_text] != 1} {
  error "no set_driving_cell on \[all_inputs\] in $::env(HANDOFF_SDC)"
}
set views_sdc $::env(HANDOFF_WORK)/pimc_func_views.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $sdc_text
close $channel

read_spef $::env(HANDOFF_DIR)/pimc_$corner.spef

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set lib $::env(HANDOFF_DIR)/pimc_$corner.lib
write_timing_model -library_name pimc_$corner -cell_name pimc $lib

# write_timing_model gives the supplies as signal inputs: make them pg_pins at the corner's voltage
set channel [open $lib]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*: ([0-9.]+);} $text -> voltage]} {
  error "no nom_voltage in $lib"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append maps "  voltage_map ($name, $level);\n"
  set pin_pattern "pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n(\\s*)\\}"
  if {![regsub $pin_pattern $text "pg_pin(\"$name\") \{\n\\1  pg_type : $pg_type;\n\\1  voltage_name : $name;\n\\1\}" text]} {
    error "no pin $name in $lib"
  }
}
regsub {(\n  voltage_unit[^\n]*\n)} $text "\\1$maps" text
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
