# synthesis buffers go first, so that the outline is sized on the logic itself
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the floorplan gives every tied pin a tie cell of its own
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set copies 1
  if {[$master getName] in $ties} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set copies [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  set cell_area [expr {$cell_area + $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set halo $::env(PIMC_HALO)
lassign $::env(PIMC_MARGIN) margin_x margin_y
set aspect $::env(PIMC_ASPECT)
set keepout_width $::env(PIMC_KEEPOUT_WIDTH)
set keepout_height $::env(PIMC_KEEPOUT_HEIGHT)

# every SRAM stands on a core edge with its halo on the other three sides, but u_dl_tx0 fills the north-west corner
set sram_area [expr {4 * ($sram_width + 2 * $halo) * ($sram_height + $halo) - $halo * ($sram_height + $halo)}]

# die height for the target utilization of the area left free by the keep-out and the SRAMs
set free_target [expr {$cell_area * 100.0 / $::env(PIMC_UTILIZATION)}]
set height [expr {sqrt(($free_target + $sram_area) / $aspect)}]
for {set i 0} {$i < 30} {incr i} {
  set width [expr {$aspect * $height}]
  set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set keepout_area [expr {($keepout_width * $width - $margin_x) * ($keepout_height * $height - $margin_y)}]
  set free [expr {$core_area - $keepout_area - $sram_area}]
  set height [expr {$height * sqrt(($free_target + $keepout_area + $sram_area) / ($free + $keepout_area + $sram_area))}]
}

# core on the site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(($aspect * $height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($height - 2 * $margin_y) / $row_height) * $row_height}]

# a frozen outline overrides the derived one
if {[info exists ::env(PIMC_CORE_SIZE)] && $::env(PIMC_CORE_SIZE) ne ""} {
  lassign $::env(PIMC_CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"

set keepout_area [expr {($keepout_width * $die_width - $margin_x) * ($keepout_height * $die_height - $margin_y)}]
set free [expr {$core_width * $core_height - $keepout_area - $sram_area}]
puts [format "outline: cell area %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, free %.0f um2, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height $free [expr {100.0 * $cell_area / $free}]]
