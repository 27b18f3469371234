# Top floorplan

source flow/common/open.tcl
source flow/common/scan.tcl
open_netlist
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]

proc microns {value} {
  global units
  expr {double($value) / $units}
}

# Snap a length down or up to a grid
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Read the sizes of the tile, the memory and a row
set tile_master [$db findMaster iso_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
foreach library [$db getLibs] {
  if {[set found [$library findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Put macro edges on a grid of whole sites (0.054 um) and whole M5 tracks
# (0.048 um), so that the tile pins land on the top's tracks in either
# orientation
set macro_grid 0.432

# Stack the regions in whole rows, south to north: tile row, spine, tile
# row, memory strip
set margin $::env(CORE_MARGIN)
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set spine_rows [expr {round($::env(SPINE_HEIGHT) / $row_height)}]
set strip_rows [expr {round($::env(STRIP_HEIGHT) / $row_height)}]
set core_height [expr {(2 * $tile_rows + $spine_rows + $strip_rows) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# Lay the columns out at the tile width plus the channel, with the ends of
# the spine either side
set column_pitch [snap_up [expr {$tile_width + $::env(TILE_CHANNEL)}] $macro_grid]
set row_start [snap_up [expr {$margin + $::env(END_WIDTH)}] $macro_grid]
set row_end [expr {$row_start + 3 * $column_pitch + $tile_width}]
set core_right [expr {$margin + [snap_up [expr {$row_end + $::env(END_WIDTH) - $margin}] $site_width]}]
set die_width [expr {$core_right + $margin}]
puts [format "floorplan: die %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
  $die_width $die_height $column_pitch [expr {$column_pitch - $tile_width}]]
puts [format "floorplan: rows %d south tiles, %d spine, %d north tiles, %d strip (%.2f um)" \
  $tile_rows $spine_rows $tile_rows $strip_rows [expr {$strip_rows * $row_height}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right [expr {$die_height - $margin}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# Place the tiles: half 0 north with its pins facing south to the spine,
# half 1 south and mirrored, with its pins facing north
set south_row_y $margin
set north_row_y [expr {$margin + ($tile_rows + $spine_rows) * $row_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iso_tile"} {
    continue
  }
  regexp {u_tile_(\d)_(\d)$} [$inst getName] -> half column
  set x [expr {$row_start + $column * $column_pitch}]
  if {$half == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation MX -exact
  }
  dict set column_centre $column [expr {$x + $tile_width / 2}]
}

# Place each column's memory pair flush with the top of the core, with their
# pins facing the logic channel between them: bank a to the west, mirrored,
# bank b to the east. The macro's M4 pins sit at the M4 pitch, so the pair
# goes on a whole number of M4 tracks.
set m4_pitch 0.048
set sram_y [snap_down [expr {$die_height - $margin - $sram_height}] $m4_pitch]
set half_channel [expr {$::env(SRAM_CHANNEL) / 2.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  regexp {u_sram_([ab])(\d)\.u_macro$} [$inst getName] -> bank column
  set centre [dict get $column_centre $column]
  if {$bank eq "a"} {
    set x [snap_down [expr {$centre - $half_channel - $sram_width}] $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY -exact
  } else {
    set x [snap_up [expr {$centre + $half_channel}] $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
  }
}

# Fix the macros and list where they stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-36s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# Swap the flops for scan flops, but for the reset and crossing
# synchronizers
swap_scan_flops scan_en $::env(UNSCANNED)

# Cut the rows around the macros and place taps and end caps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 -halo_width_y 0.54

source flow/top/power_grid.tcl
source flow/top/pins.tcl
source flow/top/reserved_tracks.tcl
source flow/top/regions.tcl

save_stage floorplan
