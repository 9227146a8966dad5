set block [ord::get_db_block]
set chains $::env(PIMC_SCAN_CHAINS)

proc serpentine {flops upward} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# scan flops where the first global placement left them, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]

# one chain for each vertical stripe, up its west half and down its east half
set count [llength $flops]
for {set k 0} {$k < $chains} {incr k} {
  set stripe [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] [serpentine [lrange $stripe $half end] 0]]

  set input [$block findBTerm "scan_in\[$k\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input getName]]
    $input connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # the chain's last flop takes over scan_out from its tie cell
  set output [$block findBTerm "scan_out\[$k\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $k from [$input getName] to [$output getName], [llength $order] flops"
}
