set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($::env(PIMC_HALO) * $dbu)}]

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
}

proc sram {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${name}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM under $name"
}

# keep-out for the PLL in the north-east corner of the die, closed to wires on every layer
set keepout_x [expr {[$die xMax] - round($::env(PIMC_KEEPOUT_WIDTH) * [$die dx])}]
set keepout_y [expr {[$die yMax] - round($::env(PIMC_KEEPOUT_HEIGHT) * [$die dy])}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
  }
}

# Rows stop 1 um short of the keep-out, so that neither cells nor rails enter it. Cells' NWell and pSD overhang their
# outline by 0.24 um, and in run f4b's GDS 108 of them reached 0.048 um into the keep-out from rows that ended at it.
set row_limit_x [expr {$keepout_x - round(1.0 * $dbu)}]
set row_limit_y [expr {$keepout_y - round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($row_limit_x - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# carrier SRAMs on the north edge west of the keep-out, pins facing south
set tx0 [sram u_dl_tx0]
set tx1 [sram u_dl_tx1]
set sram_width [[$tx0 getMaster] getWidth]
set sram_height [[$tx0 getMaster] getHeight]
set north_y [expr {[$core yMax] - $sram_height}]
set tx1_x [expr {[$core xMin] + $sram_width + round($::env(PIMC_CHANNEL) * $dbu)}]
if {$tx1_x + $sram_width + $halo > $keepout_x} {
  error "u_dl_tx1 reaches into the keep-out"
}
place_sram $tx0 [$core xMin] $north_y R0
place_sram $tx1 $tx1_x $north_y R0

# basis SRAMs side by side in the middle of the south edge, mirrored so that their pins face north
set b3 [sram u_dl_b3]
set b5 [sram u_dl_b5]
set b3_x [expr {[$core xMin] + ([$core dx] - 2 * $sram_width - 2 * $halo) / 2}]
set b5_x [expr {$b3_x + $sram_width + 2 * $halo}]
place_sram $b3 $b3_x [$core yMin] MX
place_sram $b5 $b5_x [$core yMin] MX

# no rows within a halo of the SRAMs
cut_rows -halo_width_x $::env(PIMC_HALO) -halo_width_y $::env(PIMC_HALO)

# register file and both MACs in one fence on the west side, clear of the core edge and of the SRAMs' pin sides
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_cov_file|u_mac0|u_mac1)[./]} [$inst getName]]} {
    lappend members $inst
    set member_area [expr {$member_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set clearance [expr {round($::env(PIMC_FENCE_CLEARANCE) * $dbu)}]
set region_y0 [expr {[$core yMin] + $sram_height + $halo + $clearance}]
set region_y1 [expr {$north_y - $halo - $clearance}]
set region_x0 [expr {[$core xMin] + $clearance}]
set region_width [expr {$member_area / $::env(PIMC_FENCE_DENSITY) / ($region_y1 - $region_y0)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set region_x1 [expr {$region_x0 + round($region_width / $site_width) * $site_width}]
set share [expr {double($region_x1 - $region_x0) * ($region_y1 - $region_y0) / ([$core dx] * [$core dy])}]
if {$share > $::env(PIMC_FENCE_SHARE)} {
  error [format "the fence takes %.1f%% of the core" [expr {100 * $share}]]
}
set region [odb::dbRegion_create $block engine]
odb::dbBox_create $region $region_x0 $region_y0 $region_x1 $region_y1
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region engine]
foreach inst $members {
  $group addInst $inst
}
puts [format "fence: %d cells, %.0f um2, %.1f%% of the core" [llength $members] [expr {$member_area / $dbu / $dbu}] [expr {100 * $share}]]

# A buffer beside every SRAM data output. The macro's outputs are limited to 64 fF at the slow corner, and run f4b's
# repairs left two of them at 66 fF on routed nets. The buffers stay open to repair: marked dont_touch, they stopped
# the repair in timing-driven global placement (RSZ-3006), which buffers the nets into them.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    # explicit names: without them insert_buffer crashes in this OpenROAD build
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name sram_out_buffer_$sram_buffers -net_name sram_out_$sram_buffers
    incr sram_buffers
  }
}
puts "SRAM output buffers: $sram_buffers"
