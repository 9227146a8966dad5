read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# netlists, with the antenna diodes and without fill
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(HANDOFF_DIR)/pimc.v
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_DIR)/pimc_pg.v

# keep-out as built: the routing obstructions at the die's north-east corner
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction at the north-east corner of the die"
}
set outline [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::newSetFromRect {*}$keepout]]

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc lef_rects {set} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set text ""
  foreach rect [odb::getRectangles $set] {
    append text [format "      RECT %s %s %s %s ;\n" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
      expr {double($value) / $dbu}
    }]]
  }
  return $text
}

# Every layer up to TopMetal1 is obstructed over the block less the keep-out. A pin keeps its own layer's
# spacing clear around it, so that the chip's vias onto the supply straps see no obstruction beside them, and
# the gaps between neighbouring pins are left open rather than as slivers.
set obstructions "  OBS\n    LAYER OVERLAP ;\n[lef_rects $outline]"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {$name eq "TopMetal2"} {
    break
  }
  set spacing [$layer getSpacing]
  set free [odb::newSetFromRect 0 0 0 0]
  if {[dict exists $pins $name]} {
    foreach box [dict get $pins $name] {
      set free [odb::orSet $free [odb::bloatSet [odb::newSetFromRect {*}$box] $spacing]]
    }
  }
  set free [odb::shrinkSet [odb::bloatSet $free $spacing] $spacing]
  append obstructions "    LAYER $name ;\n[lef_rects [odb::subtractSet $outline $free]]"
}
append obstructions "  END\n"

# pins from the abstract writer, obstructions and antenna data of our own
set lef $::env(HANDOFF_WORK)/pimc_abstract.lef
write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef]
set text [read $channel]
close $channel
if {![regsub {\n  OBS\n.*?\n  END\n(END pimc\n)} $text "\n$obstructions\\1" text]} {
  error "no OBS section in $lef"
}

# antenna data of every signal pin (handoff_antenna.py), after its USE statement
set channel [open $::env(HANDOFF_WORK)/pimc_antenna.lef]
set antenna {}
foreach line [split [string trimright [read $channel] \n] \n] {
  if {[regexp {^PIN (\S+)$} $line -> pin]} {
    dict set antenna $pin ""
  } elseif {![string match "END *" $line]} {
    dict append antenna $pin "$line\n"
  }
}
close $channel
set merged ""
foreach line [split [string trimright $text \n] \n] {
  append merged "$line\n"
  regexp {^  PIN (\S+)$} $line -> pin
  regexp {^    DIRECTION (\S+) ;$} $line -> direction
  if {$line eq "    USE SIGNAL ;"} {
    if {![dict exists $antenna $pin]} {
      error "no antenna data for pin $pin"
    }
    if {$direction eq "INPUT" && ![string match "*ANTENNAGATEAREA*" [dict get $antenna $pin]]} {
      puts "pin $pin: input with no load inside the block, written without ANTENNAGATEAREA"
    }
    append merged [dict get $antenna $pin]
    dict unset antenna $pin
  }
}
if {[dict size $antenna]} {
  error "antenna data for pins that the abstract does not have: [dict keys $antenna]"
}
set text $merged
set channel [open $::env(HANDOFF_DIR)/pimc.lef w]
puts -nonewline $channel $text
close $channel
