read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# scan flops and scan outputs that a net reaches through buffers and inverters, with the inversions on the way
proc reach {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net invert]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $invert]
        continue
      }
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$invert ^ [$cell is_inverter]}]
        }
      }
    }
  }
  return $found
}

# each chain followed from its scan input, one scan flop at a time
set chains [open $::env(SCAN_CHAINS) w]
set limit [llength [$block getInsts]]
set chained 0
set k 0
while {[set input [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {
  set length 0
  set invert 0
  set net [$input getNet]
  set end ""
  while {$net ne "NULL"} {
    set found [reach $net]
    if {[llength $found] != 1} {
      puts "scan_trace: chain $k splits or ends after $length flops, at net [$net getName]"
      break
    }
    lassign [lindex $found 0] kind object polarity
    set invert [expr {$invert ^ $polarity}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    if {$length > $limit} {
      puts "scan_trace: chain $k runs in a loop"
      break
    }
    set net [[$object findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$k\]"} {
    puts "scan_trace: chain $k from scan_in\[$k\] cannot be traced to scan_out\[$k\]"
    exit 1
  }
  puts "scan_trace: chain $k, $length flops, [expr {$invert ? "inverting" : "not inverting"}]"
  puts $chains "$length $invert"
  incr chained $length
  incr k
}
close $chains

# every scan flop on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  }
}
if {$k == 0 || $chained != $flops} {
  puts "scan_trace: $chained of $flops scan flops on $k chains"
  exit 1
}
