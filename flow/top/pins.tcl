# Top pins

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
lassign $::env(PIN_LAYERS) edge_layer_vertical edge_layer_horizontal

# List the bits of a bus in order, or a single port
proc ports_of {bus} {
  global block
  set ports {}
  foreach port [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$port getName] -> bit]} {
      lappend ports [list $bit [$port getName]]
    } elseif {[$port getName] eq $bus} {
      lappend ports [list 0 $bus]
    }
  }
  lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }
}

# Find the tracks of a layer that no supply strap covers, in microns
proc free_tracks {layer_name} {
  global block units
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          lappend straps [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
        } else {
          lappend straps [list [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]]
        }
      }
    }
  }
  set free {}
  foreach track [lsort -integer -unique $tracks] {
    set covered 0
    foreach strap $straps {
      if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend free [expr {double($track) / $units}]
    }
  }
  return $free
}

# Find the index of the first track at or past a position
proc track_index {tracks position} {
  set index 0
  while {$index < [llength $tracks] - 1 && [lindex $tracks $index] < $position} {
    incr index
  }
  return $index
}

# Place ports on every step-th free track, centred on a position
proc place_run {ports layer tracks centre step edge} {
  global die units
  set index [expr {[track_index $tracks $centre] - $step * [llength $ports] / 2}]
  foreach port $ports {
    set position [lindex $tracks $index]
    switch $edge {
      north { set location [list $position [expr {double([$die yMax]) / $units}]] }
      west { set location [list [expr {double([$die xMin]) / $units}] $position] }
      east { set location [list [expr {double([$die xMax]) / $units}] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index $step
  }
}

# Find the spine between the tile rows and each memory channel
set spine_bottom 0
set spine_top 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[regexp {u_tile_0_\d$} $name]} {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $units)}]
  } elseif {[regexp {u_tile_1_\d$} $name]} {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $units)}]
  } elseif {[regexp {u_sram_a(\d)\.u_macro$} $name -> column]} {
    dict set channel_west $column [expr {double([$box xMax]) / $units}]
  } elseif {[regexp {u_sram_b(\d)\.u_macro$} $name -> column]} {
    dict set channel_east $column [expr {double([$box xMin]) / $units}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "pins: spine from %.3f to %.3f um" $spine_bottom $spine_top]

# Put each column's particle lanes on the north edge over its memory
# channel and the inner parts of the pair, in bit order, so that each bit
# drops straight into the ingest register. The handshake sits beside lane
# 0's first flag, since the ingest control reads both in the same cycle.
set north_tracks [free_tracks $edge_layer_vertical]
set lane_bits 256
for {set column 0} {$column < 4} {incr column} {
  set centre [expr {([dict get $channel_west $column] + [dict get $channel_east $column]) / 2}]
  set ports [lrange [ports_of part_data] [expr {$column * $lane_bits}] [expr {($column + 1) * $lane_bits - 1}]]
  if {$column == 0} {
    set ports [linsert $ports 64 part_valid part_ready]
  }
  place_run $ports $edge_layer_vertical $north_tracks $centre 4 north
}

# Put the candidate port on the west edge at the spine, where the candidate
# buffer sits
set side_tracks [free_tracks $edge_layer_horizontal]
place_run [concat cand_valid cand_ready [ports_of cand_data]] $edge_layer_horizontal $side_tracks $spine_middle 3 west

# Put the east edge in three groups, north to south: results, then clocks,
# resets and scan about the spine's middle, then the register port
set result_ports [concat res_valid [ports_of res_index_0] [ports_of res_sum_0] [ports_of res_ratio_0] \
  [ports_of res_index_1] [ports_of res_sum_1] [ports_of res_ratio_1]]
set control_ports [concat clk rst_n scan_en [ports_of scan_in] [ports_of scan_out] reg_clk reg_rst_n]
set register_ports [concat reg_req reg_write [ports_of reg_addr] [ports_of reg_wdata] reg_ack [ports_of reg_rdata]]
set east_ports [concat [lreverse $register_ports] [lreverse $control_ports] [lreverse $result_ports]]
set shift [expr {3 * 0.048 * ([llength $result_ports] - [llength $register_ports]) / 2.0}]
place_run $east_ports $edge_layer_horizontal $side_tracks [expr {$spine_middle + $shift}] 3 east
