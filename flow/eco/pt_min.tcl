# Least pT ECO on the routed top

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/clock_report.tcl
source flow/top/repair.tcl
source $::env(FUNCTION_ECO_HOOKS)
set ::clock_tree_built 1
read_cells
read_db $::env(START_DB)
read_constraints
set block [ord::get_db_block]
set report_folder [file join $::env(STAGE_DIR) reports]
file mkdir $report_folder

# Note each cell's master, place and status, then take the fill out
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

# Take the spliced netlist, tracking the nets that change for the router
global_route -start_incremental
take_netlist $::env(ECO_NETLIST)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added, [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}] removed"

# Legalize the new cells alone. Every start cell is locked, so that its
# wires stay valid.
proc legalize_new {} {
  global before block
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $record 2]
    }
  }
}
legalize_new

# Center of a cell
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a clock pin's net comes from the compute clock's port, through
# buffers and gates
proc on_clock {iterm clock} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $clock}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Cell nearest a point
proc nearest {insts x y} {
  set best NULL
  set best_distance inf
  foreach inst $insts {
    lassign [cell_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Gather each new clock gate's registers around their middle. The netlist
# update places them near their data pins, and the snapshot registers of
# one class then lay 54 um apart, between the register file and the read
# copy, with a clock slew of 102 ps at TT against the limit of 60 ps.
foreach inst $added {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$iterm getInst]
    }
  }
  set x 0
  set y 0
  foreach register $registers {
    lassign [cell_center $register] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  # Gather at the register nearest the middle, since the middle itself may
  # lie on a tile, which splits the group to the rows on either side
  set count [llength $registers]
  set anchor [nearest $registers [expr {$x / $count}] [expr {$y / $count}]]
  set place [$anchor getLocation]
  foreach register $registers {
    $register setLocation {*}$place
  }
}
legalize_new

# Move each new clock gate to the middle of its registers, and size it for
# them. The netlist update places a gate beside the clock leaf that it was
# given, which can be 100 um from the registers, and the gated clock then
# reached them with a slew of over 600 ps. In place, the smallest gate still
# gave 180 ps and a clock 200 ps later than the tree's.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE)]
foreach inst $added {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  $inst swapMaster $gate_master
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [cell_center [$iterm getInst]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# Hang each new clock gate, and each new register clocked by the tree, on
# the nearest leaf of the compute clock that has room, and no two gates on
# one leaf, so that the leaves' own registers keep their clock. A gate's
# registers then lie 60 to 100 ps behind the leaves' own registers. One
# level up, on the net that feeds the nearest leaf buffer, a gate gained
# only 12 ps, since that net is long and its slew twice a leaf's.
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_$::env(CLOCK_PORT)" [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [on_clock [[$driver getInst] findITerm A] $::env(CLOCK_PORT)]} {
    lappend leaves $net
  }
}
set leaf_load [dict create]
set leaf_place [dict create]
set loads {}
foreach net $leaves {
  set count [llength [$net getITerms]]
  incr count -1
  dict set leaf_load [$net getName] $count
  dict set leaf_place [$net getName] [cell_center [[$net getFirstOutput] getInst]]
  lappend loads $count
}
set loads [lsort -integer $loads]
set largest [lindex $loads [expr {int(0.9 * ([llength $loads] - 1))}]]
puts "eco: [llength $leaves] leaves of $::env(CLOCK_PORT); nine in ten have at most $largest sinks, which new registers fill up to"

set rehung 0
set gated [dict create]
foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  if {![string match "clknet_leaf_*" [[$clock getNet] getName]]} {
    continue
  }
  lassign [cell_center $inst] x y
  set best NULL
  set best_distance inf
  set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
  foreach net $leaves {
    set name [$net getName]
    if {[dict get $leaf_load $name] >= $largest} {
      continue
    }
    if {$gate && [dict exists $gated $name]} {
      continue
    }
    lassign [dict get $leaf_place $name] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts "eco: FAIL  no leaf of $::env(CLOCK_PORT) has room for [$inst getName]"
    exit 1
  }
  $clock disconnect
  $clock connect $best
  dict incr leaf_load [$best getName]
  if {$gate} {
    dict set gated [$best getName] 1
  }
  incr rehung
}
puts "eco: $rehung new clock pins hung on their nearest leaf"
legalize_new

# Start scan flops that a new group may go in front of: on the compute
# clock, with a scan input, away from the synchronizers
set scan_master $::env(SCAN_FLOP)
set successors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  if {[string match "*_sync.*" $name] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  if {[on_clock [$inst findITerm CLK] $::env(CLOCK_PORT)]} {
    lappend successors $inst
  }
}
puts "eco: [llength $successors] start scan flops on $::env(CLOCK_PORT) can take a new group in front"


# Group the new scan flops by clock net, each in order along the row
set groups [dict create]
foreach inst $added {
  if {[[$inst getMaster] getName] eq $scan_master} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

# Stitch each group in front of the nearest start scan flop, and give every
# new scan flop and clock gate the scan enable of its nearest start flop
set stitched 0
dict for {clock_net members} $groups {
  set ordered [lsort -command {apply {{a b} {
    lassign [cell_center $a] ax ay
    lassign [cell_center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $members]
  set x 0
  set y 0
  foreach inst $ordered {
    lassign [cell_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $ordered]
  set successor [nearest $successors [expr {$x / $count}] [expr {$y / $count}]]
  set successor_input [$successor findITerm SI]
  set feed [$successor_input getNet]
  $successor_input disconnect
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $feed
    set feed [[$inst findITerm QN] getNet]
    incr stitched
  }
  $successor_input connect $feed
  puts "eco: [llength $ordered] flops on $clock_net stitched in front of [$successor getName]"
}
puts "eco: $stitched new scan flops stitched"

foreach inst $added {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    continue
  }
  lassign [cell_center $inst] x y
  set neighbour [nearest $successors $x $y]
  $enable disconnect
  $enable connect [[$neighbour findITerm SE] getNet]
}

# Buffer every start net that new cells load, beside the net's driver, so
# that the start's own paths see one more pin and not the new wires. Without
# it, 3,133 untouched endpoints of the start lost more than 5 ps of setup at
# SS, up to 94 ps behind a bank mux gate that the new test loads.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        continue
      }
    } elseif {![dict exists $before [[$driver getInst] getName]]} {
      continue
    }
    dict lappend taps [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
set tapped 0
dict for {name pins} $taps {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [cell_center [$driver getInst]] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cell $::env(TAP_BUFFER)
  if {[string match "clknet_*" $name]} {
    set cell $::env(CLOCK_TAP_BUFFER)
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list [expr {double($x) / $microns}] \
    [expr {double($y) / $microns}]] -buffer_name eco_tap -net_name eco_tap_net
  incr tapped
}
puts "eco: $tapped start nets buffered beside their drivers for their new loads"
legalize_new

# Drop the wires of every net on a new cell, and route them again
proc reroute_new {} {
  global before block
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental
}
reroute_new

# Repair the new logic on the global routes, with every start cell kept as
# it is. Repair on the routed wires alone gave up on the particle test's
# ends, which started 570 ps short behind a start gate that the test loads
# with twelve more pins.
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design_top $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
repair_hold $::env(HOLD_MARGIN)
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
global_route -start_incremental
legalize_new
reroute_new

lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $report_folder eco_route.drc.rpt]

# Repair the new paths on extracted wires, at the ends that miss alone
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
with_hold_cells {
  repair_routed_missed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(ROUTING_LAYERS) $rules
}
check_antennas -report_file [file join $report_folder eco.antenna.rpt]

# Fill and tie to the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc [file join $report_folder eco_final.drc.rpt]

# List the cells that the ECO added, removed, resized or moved
set lists [dict create added {} removed {} resized {} moved {}]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "FILLER*" $master] || [string match "DECAP*" $master]} {
    continue
  }
  dict set now $name 1
  if {![dict exists $before $name]} {
    dict lappend lists added $name
    continue
  }
  lassign [dict get $before $name] old_master location
  if {$old_master ne $master} {
    dict lappend lists resized $name
  }
  if {$location ne [$inst getLocation]} {
    dict lappend lists moved $name
  }
}
dict for {name record} $before {
  if {![dict exists $now $name]} {
    dict lappend lists removed $name
  }
}
dict for {kind names} $lists {
  set file [open [file join $report_folder eco_$kind.txt] w]
  puts -nonewline $file [join $names "\n"]
  close $file
  puts "eco: [llength $names] cells $kind"
}
save_stage final

extract_parasitics -for_timing -ext_model_file $rules
report_stage final
report_clock_tree final
