# Notches that the detailed router leaves inside its own nets (notch_fill.py): the routed database is written as
# DEF, the script lists the places under the space-or-notch rule of Metal2 to Metal5 and the boxes that fill them,
# and the boxes are added here to their nets' wires as patches, as the router adds its own. Sourced before the
# filler cells are placed; the flow stops if the script cannot run.

proc pimc_notch_fill {} {
  foreach name {PYTHON_EXE RESULTS_DIR REPORTS_DIR TECH_LEF SC_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "notch fill: $name is not set"
    }
  }
  set def_file $::env(RESULTS_DIR)/5_3_notch.def
  set fills_file $::env(RESULTS_DIR)/5_3_notch_fills.txt
  set report $::env(REPORTS_DIR)/5_3_notch_fill.rpt
  write_def $def_file
  set lefs [list --lef $::env(TECH_LEF)]
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    lappend lefs --lef $lef
  }
  exec $::env(PYTHON_EXE) [file join [file dirname [info script]] notch_fill.py] --def $def_file {*}$lefs \
    --out $fills_file --report $report >@ stdout 2>@ stderr
  file delete $def_file

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $fills_file]
  set added 0
  while {[gets $handle line] >= 0} {
    if {[llength [split $line \t]] != 3} {
      error "notch fill: cannot read '$line' in $fills_file"
    }
    lassign [split $line \t] net_name layer_name box
    lassign $box x0 y0 x1 y1
    set net [$block findNet $net_name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
      error "notch fill: no routed net $net_name or layer $layer_name"
    }
    # a patch is a path of its own that holds one rectangle; it is encoded on a scratch net and appended
    set scratch [odb::dbNet_create $block pimc_notch_scratch]
    set wire [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
    $encoder end
    [$net getWire] append $wire
    odb::dbNet_destroy $scratch
    incr added
  }
  close $handle
  puts "notch fill: $added patches added"
}

pimc_notch_fill
