# Model chip wires on the reserved M7 tracks

# Add a signal net on every reserved track, tracks 0 to 15 of every group of
# 48 from the die's west edge, each one wire over the die's full height. The
# nets have no pins, so that the timing reads their coupling and times
# nothing on them.
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set pitch [expr {round(0.064 * $units)}]
set first_centre [expr {round(0.016 * $units)}]
set group [expr {48 * $pitch}]

# Draw at the layer's default width, which must be its least
set width [$layer getWidth]
if {$width != [$layer getMinWidth]} {
  error "M7's default width $width is not its least, [$layer getMinWidth]"
}

set count 0
for {set start [$die xMin]} {$start < [$die xMax]} {incr start $group} {
  for {set track 0} {$track < 16} {incr track} {
    set x [expr {$start + $first_centre + $track * $pitch}]
    if {$x + $width / 2 > [$die xMax]} {
      break
    }
    set name "$::env(MODEL_WIRE_PREFIX)$count"
    if {[$block findNet $name] ne "NULL"} {
      error "the block already has a net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [$die yMin]
    $encoder addPoint $x [$die yMax]
    $encoder end
    incr count
  }
}
puts "crosstalk: $count model wires of [expr {double($width) / $units}] um on M7,\
      [expr {double([$die dy]) / $units}] um long"
