# Spare cells

source flow/common/open.tcl
open_stage $::env(START_STAGE)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set prefix $::env(SPARE_PREFIX)
set reach [expr {round($::env(SPARE_REACH) * $units)}]

# Find the function registers and their centres
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    if {[string match "${prefix}*" [$inst getName]]} {
      error "spares: $block already holds spare [$inst getName]"
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "spares: [llength $registers] function registers"

# Read the rows and their sites
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 2]}]

# Mark what the rows already hold: every placed cell and macro with its
# halo, and every placement blockage. Each row keeps a list of taken spans.
array set taken {}
proc take {xmin ymin xmax ymax} {
  global taken row_height
  set first [expr {int(floor(double($ymin) / $row_height))}]
  set last [expr {int(ceil(double($ymax) / $row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend taken($index) [list $xmin $xmax]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spot for a cell of the given width nearest a point: the site-aligned
# place in a row's gap whose centre is nearest, Manhattan
proc free_spot {width x y} {
  global rows taken row_height
  set best ""
  set best_distance 1e18
  set near {}
  foreach row $rows {
    lassign $row xmin xmax ymin ymax
    lappend near [list [expr {abs(($ymin + $ymax) / 2 - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $near] {
    lassign $entry row_distance row
    lassign $row xmin xmax ymin ymax orient site
    if {$row_distance >= $best_distance} {
      break
    }
    set index [expr {$ymin / $row_height}]
    set spans [lsort -integer -index 0 [expr {[info exists taken($index)] ? $taken($index) : {}}]]
    set start $xmin
    foreach span [concat $spans [list [list $xmax $xmax]]] {
      lassign $span span_min span_max
      set gap_end [expr {min($span_min, $xmax)}]
      set left [expr {$xmin + int(ceil(double($start - $xmin) / $site)) * $site}]
      set right [expr {$xmin + int(floor(double($gap_end - $width - $xmin) / $site)) * $site}]
      if {$right >= $left} {
        set want [expr {$xmin + round(double($x - $width / 2 - $xmin) / $site) * $site}]
        set spot [expr {min(max($want, $left), $right)}]
        set distance [expr {abs($spot + $width / 2 - $x) + $row_distance}]
        if {$distance < $best_distance} {
          set best [list $spot $ymin $orient]
          set best_distance $distance
        }
      }
      set start [expr {max($start, $span_max)}]
    }
  }
  return $best
}

# Place one cluster near a point, its cells in the nearest free sites, and
# tie every input to the cluster's own tie cells
set clusters {}
proc add_cluster {x y} {
  global block db prefix clusters
  set cluster [llength $clusters]
  set cells {}
  set inputs {}
  set ties {}
  set kinds {}
  foreach master_name $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regexp {^([A-Z]+[0-9]*)} $master_name -> kind
    set kind [string tolower $kind]
    if {[regexp {^sdf} $kind]} {
      set kind flop
    }
    if {[regexp {^tie} $kind]} {
      set kind tie
    }
    dict incr kinds $kind
    set count [dict get $kinds $kind]
    set name "${prefix}${cluster}_$kind[expr {$count > 1 ? $count : {}}]"
    set spot [free_spot [$master getWidth] $x $y]
    if {$spot eq ""} {
      error "spares: no free site for $name"
    }
    lassign $spot spot_x spot_y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend cells $inst
    if {$kind eq "tie"} {
      lappend ties $inst
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
    }
  }

  # Share the inputs out over the tie cells within the fanout limit
  set fanout $::env(SPARE_TIE_FANOUT)
  if {[llength $ties] * $fanout < [llength $inputs]} {
    error "spares: [llength $inputs] inputs are more than [llength $ties] tie cells may drive"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    foreach pin [lrange $inputs $index [expr {$index + $fanout - 1}]] {
      $pin connect $net
    }
    incr index $fanout
    $net setDoNotTouch 1
  }
  update_distances $cells

  # Keep repair off the gates and the ties. The flops stay free, since the
  # tree builder stops on a flop under a don't-touch.
  foreach inst $cells {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lappend clusters $cells
}

# Distance from each register to the farthest cell of its nearest cluster,
# brought up to date as each cluster is added
set distances [lrepeat [llength $registers] 1e18]
proc update_distances {cells} {
  global registers distances
  set centres {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set updated {}
  foreach register $registers distance $distances {
    lassign $register x y
    set farthest 0
    foreach {cell_x cell_y} $centres {
      set farthest [expr {max($farthest, abs($cell_x - $x) + abs($cell_y - $y))}]
    }
    lappend updated [expr {min($distance, $farthest)}]
  }
  set distances $updated
}

# Start with one cluster in each square of the grid that holds registers,
# at the registers' centroid
lassign $::env(SPARE_GRID) columns grid_rows
set core [$block getCoreArea]
set square_width [expr {double([$core dx]) / $columns}]
set square_height [expr {double([$core dy]) / $grid_rows}]
array set square_sum {}
foreach register $registers {
  lassign $register x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $square_width))}]
  set row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $square_height))}]
  lappend square_sum($column,$row) $register
}
foreach square [lsort -dictionary [array names square_sum]] {
  set members $square_sum($square)
  set sum_x 0
  set sum_y 0
  foreach register $members {
    lassign $register x y
    incr sum_x $x
    incr sum_y $y
  }
  add_cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
puts "spares: [llength $clusters] clusters on the $columns x $grid_rows grid"

# Add clusters until every register lies within the reach. Each new one
# goes to the centroid of the uncovered registers within half the reach of
# the farthest.
while {1} {
  set uncovered {}
  set farthest ""
  set farthest_distance 0
  foreach register $registers distance $distances {
    if {$distance > $reach} {
      lappend uncovered $register
      if {$distance > $farthest_distance} {
        set farthest $register
        set farthest_distance $distance
      }
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  if {[llength $clusters] >= $::env(SPARE_MAX_CLUSTERS)} {
    error "spares: [llength $uncovered] registers out of reach with [llength $clusters] clusters"
  }
  lassign $farthest seed_x seed_y
  set sum_x 0
  set sum_y 0
  set near 0
  foreach register $uncovered {
    lassign $register x y
    if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
      incr sum_x $x
      incr sum_y $y
      incr near
    }
  }
  add_cluster [expr {$sum_x / $near}] [expr {$sum_y / $near}]
}

# Report the clusters
set area 0
set count 0
foreach cells $clusters {
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr count
  }
}
set worst [tcl::mathfunc::max {*}$distances]
puts [format "spares: %d clusters, %d cells, %.2f um2, every register within %.1f um" \
  [llength $clusters] $count $area [expr {double($worst) / $units}]]
foreach cells $clusters {
  set box [[lindex $cells 0] getBBox]
  puts [format "spares: cluster %s at %.2f %.2f" [lindex [split [[lindex $cells 0] getName] _] 1] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

check_placement
save_stage spares
