# Tile pins

# Find the free tracks of the south edge, which faces the spine
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set die [$block getDieArea]
set units [$block getDefUnits]

# Keep pins two tracks apart and clear of the corners
set corner [expr {round(1.0 * $units)}]
set usable {}
foreach x $tracks {
  if {$x > [$die xMin] + $corner && $x < [$die xMax] - $corner} {
    lappend usable $x
  }
}
set taken [lrepeat [llength $usable] 0]

proc take_track {index} {
  global taken
  foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {$neighbour >= 0 && $neighbour < [llength $taken]} {
      lset taken $neighbour 1
    }
  }
}

proc place_on_track {port index} {
  global usable units layer
  set x [expr {double([lindex $usable $index]) / $units}]
  place_pin -pin_name $port -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
  take_track $index
}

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

# Place a group on the free tracks from a start index, walking east
proc place_group {ports start} {
  global taken
  set index $start
  foreach port $ports {
    while {[lindex $taken $index]} {
      incr index
    }
    place_on_track $port $index
  }
}

# Place a group so that it ends at an index, walking west
proc place_group_back {ports end} {
  global taken
  set index $end
  foreach port [lreverse $ports] {
    while {[lindex $taken $index]} {
      incr index -1
    }
    place_on_track $port $index
  }
}

# Spread the particle inputs over the whole edge in bit order, so that each
# feeder bit rises straight into the tile and each particle column enters
# under the pairs that read it
set particle_ports [ports_of part_data]
set half [expr {[llength $particle_ports] / 2}]
set particle_ports [concat [lrange $particle_ports 0 $half-1] part_valid part_first [lrange $particle_ports $half end]]
set step [expr {double([llength $usable]) / [llength $particle_ports]}]
set slot 0
foreach port $particle_ports {
  place_on_track $port [expr {int(($slot + 0.5) * $step)}]
  incr slot
}

# Group the row sums, clock and reset in the middle, so that the sums run
# equally far to the pre-adder on either side of the column whichever way
# the tile is turned
set middle_ports [concat clk rst_n row_valid row_first [ports_of row_sum]]
set spread [expr {2.2 * [llength $middle_ports]}]
place_group $middle_ports [expr {int(([llength $usable] - $spread) / 2)}]

# Group the candidate bus at the west end, where the load bus comes in from
# the candidate buffer, and the threshold bus and scan ports at the east
# end, towards the register file and the top's scan ports
place_group [concat cand_load [ports_of cand_slot] [ports_of cand_data]] 0
set scan_ports [concat scan_en [ports_of scan_in] [ports_of scan_out]]
place_group_back $scan_ports [expr {[llength $usable] - 1}]
set threshold_ports [concat thr_load [ports_of thr_class] [ports_of thr_data]]
place_group_back $threshold_ports [expr {[llength $usable] - 1 - 2 * [llength $scan_ports] - 4}]
