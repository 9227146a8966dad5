set db [ord::get_db]
set block [ord::get_db_block]

# scan twin of every flop that synthesis uses
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# the reset synchronizer is the only logic that rst_n clears directly, and it stays out of the chains
set synchronizer {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  lappend synchronizer [[$iterm getInst] getName]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]] && [$inst getName] ni $synchronizer} {
    lappend plain $inst
  }
}

# swap by hand, since the scan flop has two more pins than the plain one
foreach inst $plain {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
}

puts "scan: [llength $plain] flops replaced, [llength $synchronizer] left out: $synchronizer"
