# Tile floorplan

source flow/common/open.tcl
source flow/common/scan.tcl
open_netlist
set block [ord::get_db_block]
set units [$block getDefUnits]

# Take the die size as set. The top takes its rows and column pitch from
# the tile, so the die must not follow the cell area from build to build.
lassign $::env(DIE_SIZE) die_width die_height
lassign $::env(CORE_MARGINS) bottom top left right
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $units}]
set rows [expr {($die_height - $bottom - $top) / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
  error "floorplan: core height [expr {$die_height - $bottom - $top}] um is not a whole number of rows"
}
puts [format "floorplan: die %.3f x %.3f um, %d rows" $die_width $die_height [expr {round($rows)}]]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# Swap the flops for scan flops
swap_scan_flops scan_en $::env(UNSCANNED)

# Place taps and end caps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

source flow/tile/power_grid.tcl
source flow/tile/pins.tcl

save_stage floorplan
