# Top abstract in a placer

# Read the technology, the cells, the macros and the top's abstract
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_lef $::env(TOP_LEF)
read_verilog $::env(CHIP_NETLIST)
link_design chip

# Floor a die around the engine with the kit's rows and tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster iso_top]
if {$master eq "NULL"} {
  error "no iso_top master after reading $::env(TOP_LEF)"
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin $::env(MARGIN)
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
puts "abstract: iso_top is [format %.3f $width] x [format %.3f $height] um, die [lrange $die 2 3]"

# Place the engine on the site grid and on the M7 pitch, so that its own
# track count from its west edge matches the chip's
lassign $::env(ENGINE_ORIGIN) x y
place_inst -name u_engine -origin [list $x $y] -orientation R0 -status FIRM
cut_rows -halo_width_x 0 -halo_width_y 0

# Put each buffer 5 um inside the engine from one of its pins, and leave
# it to the detailed placer to find a legal site outside
set centre_x [expr {$x + $width / 2}]
set centre_y [expr {$y + $height / 2}]
foreach {buffer pin} $::env(BUFFER_PINS) {
  set term [$master findMTerm $pin]
  if {$term eq "NULL"} {
    error "no pin $pin on iso_top"
  }
  set box [$term getBBox]
  set px [expr {$x + [$box xCenter] / double($dbu)}]
  set py [expr {$y + [$box yCenter] / double($dbu)}]
  set distance [expr {hypot($centre_x - $px, $centre_y - $py)}]
  set px [expr {$px + 5.0 * ($centre_x - $px) / $distance}]
  set py [expr {$py + 5.0 * ($centre_y - $py) / $distance}]
  place_inst -name $buffer -location [list $px $py] -status PLACED
  puts "abstract: $buffer starts at ([format %.3f $px], [format %.3f $py]) inside the engine"
}
detailed_placement -max_displacement {2000 200}
check_placement -verbose
puts "abstract: check_placement found no violation"

# Write the abstract as the placer holds it, in the engine's own frame
set out [open $::env(DUMP_FILE) w]
set instance [$block findInst u_engine]
lassign [$instance getOrigin] origin_x origin_y
puts $out "origin [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] [$instance getOrient]"
puts $out "size $width $height"
set site [[lindex [$block getRows] 0] getSite]
puts $out "site [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]"
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
puts $out "tracks M7 [expr {($track_origin - $origin_x) / double($dbu)}] [expr {$track_step / double($dbu)}]"
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      if {[$shape isVia]} {
        error "pin [$term getName] of iso_top holds a via, which this check does not read"
      }
      puts $out [list pin [$term getName] [$term getSigType] [[$shape getTechLayer] getName] \
        [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
        [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
    }
  }
}
foreach shape [$master getObstructions] {
  if {[$shape isVia]} {
    error "an obstruction of iso_top is a via, which this check does not read"
  }
  puts $out [list obstruction [[$shape getTechLayer] getName] \
    [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
    [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
}
foreach buffer [dict keys $::env(BUFFER_PINS)] {
  set inst [$block findInst $buffer]
  lassign [$inst getLocation] bx by
  puts $out "buffer $buffer [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [$inst getPlacementStatus]"
}
close $out
puts "abstract: wrote $::env(DUMP_FILE)"
