# Reserved M7 tracks

# Block M7 tracks 0 to 15 of every group of 48, counted from the die's west
# edge, for the chip's own routes. Each blockage spans the centre lines of
# its 16 tracks, so that a wire on any of them overlaps it and a wire on the
# next free track keeps the layer's spacing.
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set pitch [expr {round(0.064 * $units)}]
set first_centre [expr {round(0.016 * $units)}]
set group [expr {48 * $pitch}]
set blocked 0
for {set start [$die xMin]} {$start < [$die xMax]} {incr start $group} {
  set low [expr {$start + $first_centre}]
  set high [expr {min($start + $first_centre + 15 * $pitch, [$die xMax])}]
  if {$low >= [$die xMax]} {
    break
  }
  odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
  incr blocked
}
puts "reserved tracks: $blocked M7 blockages of 16 tracks"
