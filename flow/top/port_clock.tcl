# Port registers' clock branch

# Remove tree buffers that drive nothing, up the branch
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver ""
      set loads 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
          || [[$driver getMaster] getName] ni $::env(CLOCK_BUFFERS)} {
        continue
      }
      lappend next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $next
  }
  return $removed
}

# Add a clock buffer between a net and a new one, with a rule
proc add_clock_buffer {master name input x y rule} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$rule ne ""} {
    assign_ndr -ndr $rule -net $name
  }
  return $net
}

# Mean late arrival at SS and early arrival at FF over clock pins
proc mean_arrivals {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property [get_pins $pin] arrival_max_rise]}]
    set early [expr {$early + [get_property [get_pins $pin] arrival_min_rise]}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

# Split registers into groups of neighbours along x: a gap wider than the
# given one starts a new group
proc neighbour_groups {registers gap} {
  set sorted [lsort -integer -index 1 [lmap inst $registers {list $inst [lindex [$inst getLocation] 0]}]]
  set groups {}
  set group {}
  set last ""
  foreach entry $sorted {
    lassign $entry inst x
    if {$last ne "" && $x - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $inst
    set last $x
  }
  lappend groups $group
  return $groups
}

# Centre of a list of instances
proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Offset of a group's mean arrival from the mean of every register, at SS
# late and at FF early
proc group_offset {pins} {
  estimate_parasitics -placement
  lassign [mean_arrivals $pins] late early
  list [expr {$late - [mean_clock_arrival clk ss]}] [expr {$early - [mean_clock_arrival clk ff]}]
}

# Clock the port registers from a branch of their own: a trunk of strong
# buffers on a widely spaced rule from the clock port along the registers,
# and for each group of neighbouring registers a chain of delay buffers
# tapped off the trunk beside them, a driver and leaf buffers. Each chain is
# as long as brings its group's nominal arrival nearest the registers' mean
# at SS and FF together.
proc build_port_branch {clock_port} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]

  # Take the port registers off their leaves
  set registers {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![is_listed [$inst getName] $::env(PORT_CLOCK_REGISTERS)]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend old_nets [$pin getNet]
    $pin disconnect
    lappend registers $inst
  }
  if {[llength $registers] == 0} {
    error "port clock: no register matches $::env(PORT_CLOCK_REGISTERS)"
  }
  set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
  set groups [neighbour_groups $registers [expr {round($::env(PORT_CLOCK_GROUP_GAP) * $units)}]]
  puts [format "port clock: %d registers in %d groups, %d emptied tree buffers removed" \
    [llength $registers] [llength $groups] $removed]

  # Lay the trunk along the port's row to the farthest group, then across
  set port [$block findBTerm $clock_port]
  set root [$port getNet]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far_group [lindex $groups [expr {$port_x > [lindex [centre_of [lindex $groups 0]] 0] ? 0 : "end"}]]
  lassign [centre_of $far_group] end_x end_y
  set run_x [expr {abs($end_x - $port_x)}]
  set run_y [expr {abs($end_y - $port_y)}]
  set length [expr {$run_x + $run_y}]
  set step [expr {$::env(PORT_CLOCK_TRUNK_STEP) * $units}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set rule $::env(PORT_CLOCK_TRUNK_RULE)
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing $::env(PORT_CLOCK_TRUNK_SPACING) -width $::env(PORT_CLOCK_TRUNK_WIDTH)
  }
  set net $root
  set trunk {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {double($stage) / $stages * $length}]
    if {$along <= $run_x} {
      set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * $along}]
      set y $port_y
    } else {
      set x $end_x
      set y [expr {$port_y + ($end_y > $port_y ? 1 : -1) * ($along - $run_x)}]
    }
    set net [add_clock_buffer $::env(PORT_CLOCK_TRUNK_BUFFER) port_clock_trunk_$stage $net $x $y $rule]
    lappend trunk [list $x $net]
  }
  puts [format "port clock: trunk of %d buffers over %.1f um on rule %s" $stages [expr {double($length) / $units}] $rule]

  # Build each group's chain, driver and leaves. A group taps the trunk net
  # of the last trunk buffer that lies before it on the way from the port.
  set tree_rule [[$root getNonDefaultRule] getName]
  set size $::env(PORT_CLOCK_LEAF_SIZE)
  set number 0
  foreach group $groups {
    lassign [centre_of $group] centre_x centre_y
    set tap [lindex $trunk end 1]
    foreach entry $trunk {
      lassign $entry x trunk_net
      if {abs($x - $port_x) >= abs($centre_x - $port_x)} {
        break
      }
      set tap $trunk_net
    }
    set name port_clock_$number
    set chain_net [add_clock_buffer $::env(PORT_CLOCK_DELAY_BUFFER) ${name}_delay_0 $tap $centre_x $centre_y $tree_rule]
    set drive_net [add_clock_buffer $::env(PORT_CLOCK_DRIVE_BUFFER) ${name}_drive $chain_net $centre_x $centre_y $tree_rule]
    set leaves [expr {int(ceil(double([llength $group]) / $size))}]
    set per_leaf [expr {int(ceil(double([llength $group]) / $leaves))}]
    set pins {}
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
      set members [lrange $group [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
      lassign [centre_of $members] leaf_x leaf_y
      set leaf_net [add_clock_buffer $::env(PORT_CLOCK_LEAF_BUFFER) ${name}_leaf_$leaf $drive_net $leaf_x $leaf_y ""]
      foreach inst $members {
        [$inst findITerm CLK] connect $leaf_net
        lappend pins [$inst getName]/CLK
      }
    }

    # Add delay buffers at the head of the chain while the offset falls
    set delays 1
    set best_delays 1
    set best_offset 1e9
    while {1} {
      lassign [group_offset $pins] offset_ss offset_ff
      set offset [expr {max(abs($offset_ss), abs($offset_ff))}]
      if {$offset >= $best_offset} {
        break
      }
      set best_offset $offset
      set best_delays $delays
      set best [list $offset_ss $offset_ff]
      if {$delays >= $::env(PORT_CLOCK_MAX_DELAYS)} {
        break
      }
      set head [$block findInst ${name}_delay_[expr {$delays - 1}]]
      set new [add_clock_buffer $::env(PORT_CLOCK_DELAY_BUFFER) ${name}_delay_$delays $tap $centre_x $centre_y $tree_rule]
      [$head findITerm A] disconnect
      [$head findITerm A] connect $new
      incr delays
    }

    # Take the last buffer out again if it made the offset worse
    if {$delays > $best_delays} {
      set head [$block findInst ${name}_delay_[expr {$delays - 1}]]
      set next [$block findInst ${name}_delay_[expr {$delays - 2}]]
      set head_net [[$head findITerm Y] getNet]
      [$next findITerm A] disconnect
      [$next findITerm A] connect $tap
      odb::dbInst_destroy $head
      odb::dbNet_destroy $head_net
    }
    puts [format "port clock: group %d, %d registers about %.1f %.1f um, %d leaves, %d delay buffers, arrival %.1f ps from the mean at SS and %.1f ps at FF" \
      $number [llength $group] [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}] \
      $leaves $best_delays {*}$best]
    incr number
  }
}
