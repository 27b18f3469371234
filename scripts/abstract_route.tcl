# Chip routes over the top's abstract

# Read the kit, the top's abstract and the chip around it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TOP_LEF)
read_def $::env(CHIP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "abstract route: read [llength [$block getNets]] nets, [llength [$block getBTerms]] chip pins,\
  [llength [$block getInsts]] instances"

# Add the kit's tracks and cut the rows under the engine
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
cut_rows -halo_width_x 0 -halo_width_y 0

# Block the die's north corners, so that the margins west and east of the
# engine meet the north margin only across the engine
foreach box $::env(CORNER_BOXES) {
  lassign $box layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
puts "abstract route: [llength $::env(CORNER_BOXES)] corner blockages"

# Legalize the buffers next to their pins
detailed_placement
check_placement -verbose

# Route on M2 to M7 alone
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)

# Route globally, then guide each crossing net along its own track. The
# global router merges a block's obstructions on a layer into one box, so
# it sees M7 closed over the whole engine and would send the crossing nets
# around it, which is also why its overflow passes are skipped. The
# detailed router reads the open strips as they are.
global_route -allow_congestion -congestion_iterations 0 -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
set layer [$tech findLayer $::env(CROSS_LAYER)]
set gcell [$block getGCellTileSize]
set die [$block getDieArea]
foreach {name x} $::env(CROSS_NETS) {
  set net [$block findNet $name]
  $net clearGuides
  set box [odb::new_Rect [expr {$x - $gcell}] [$die yMin] [expr {$x + $gcell}] [$die yMax]]
  odb::dbGuide_create $net $layer $layer $box 0
}
puts "abstract route: [expr {[llength $::env(CROSS_NETS)] / 2}] crossing nets guided along their tracks"

detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(END_ITERATION) -verbose 1

write_def $::env(ROUTED_DEF)
puts "abstract route: wrote $::env(ROUTED_DEF)"
