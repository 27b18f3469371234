# Tile floorplan

source flow/common/open.tcl
source flow/common/scan.tcl
open_netlist
set block [ord::get_db_block]
set units [$block getDefUnits]

# Sum the cell area as placed: scan twins for the plain flops and a buffer
# for each signal port
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "" && ![is_listed [$inst getName] $::env(UNSCANNED)]} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set signal_ports [llength [all_inputs -no_clocks]]
incr signal_ports [llength [all_outputs]]
set cell_area [expr {$cell_area + $signal_ports * double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]

# Add what placement repair adds, as measured on an earlier pass, so that
# the placed tile lands on the target utilization
set cell_area [expr {$cell_area * (1 + $::env(REPAIR_GROWTH) / 100.0)}]

# Size the die as a rectangle of the given aspect (width over height) whose
# core holds that area at the target utilization
lassign $::env(CORE_MARGINS) bottom top left right
set aspect $::env(ASPECT_RATIO)
set core_area [expr {$cell_area / ($::env(UTILIZATION) / 100.0)}]
set side_margins [expr {$left + $right}]
set end_margins [expr {$bottom + $top}]
set a $aspect
set b [expr {-($aspect * $end_margins + $side_margins)}]
set c [expr {$side_margins * $end_margins - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Snap the core to whole rows and the die to the manufacturing grid
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $units}]
set rows [expr {round(($die_height - $end_margins) / $row_height)}]
set die_height [expr {$rows * $row_height + $end_margins}]
set die_width [expr {round($aspect * $die_height * $units) / double($units)}]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, %d rows" $cell_area $die_width $die_height $rows]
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
