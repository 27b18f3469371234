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

# Clock the port registers from a branch of their own: a trunk of strong
# buffers on a widely spaced rule from the clock port to the registers,
# then a chain of delay buffers beside them that brings their nominal
# arrival to the registers' mean at SS and FF, then the leaf buffers
proc build_port_branch {clock_port} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]

  # Take the port registers off their leaves
  set registers {}
  set old_nets {}
  set sum_x 0
  set sum_y 0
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
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $registers] == 0} {
    error "port clock: no register matches $::env(PORT_CLOCK_REGISTERS)"
  }
  set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
  set centre_x [expr {$sum_x / [llength $registers]}]
  set centre_y [expr {$sum_y / [llength $registers]}]
  puts [format "port clock: %d registers at %.1f %.1f um, %d emptied tree buffers removed" \
    [llength $registers] [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}] $removed]

  # Lay the trunk along the port's row, then across to the registers
  set port [$block findBTerm $clock_port]
  set root [$port getNet]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set run_x [expr {abs($centre_x - $port_x)}]
  set run_y [expr {abs($centre_y - $port_y)}]
  set length [expr {$run_x + $run_y}]
  set step [expr {$::env(PORT_CLOCK_TRUNK_STEP) * $units}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set rule $::env(PORT_CLOCK_TRUNK_RULE)
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing $::env(PORT_CLOCK_TRUNK_SPACING) -width $::env(PORT_CLOCK_TRUNK_WIDTH)
  }
  set net $root
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {double($stage) / $stages * $length}]
    if {$along <= $run_x} {
      set x [expr {$port_x + ($centre_x > $port_x ? 1 : -1) * $along}]
      set y $port_y
    } else {
      set x $centre_x
      set y [expr {$port_y + ($centre_y > $port_y ? 1 : -1) * ($along - $run_x)}]
    }
    set net [add_clock_buffer $::env(PORT_CLOCK_TRUNK_BUFFER) port_clock_trunk_$stage $net $x $y $rule]
  }
  puts [format "port clock: trunk of %d buffers over %.1f um on rule %s" $stages [expr {double($length) / $units}] $rule]

  # Hang the registers on leaf buffers, split by position
  set tree_rule [[[[$block findBTerm $clock_port] getNet] getNonDefaultRule] getName]
  set trunk_end $net
  set delay_net [add_clock_buffer $::env(PORT_CLOCK_DELAY_BUFFER) port_clock_delay_0 $trunk_end \
    $centre_x $centre_y $tree_rule]
  set leaves $::env(PORT_CLOCK_LEAVES)
  set sorted [lsort -integer -index 1 [lmap inst $registers {list $inst [lindex [$inst getLocation] 0]}]]
  set per_leaf [expr {int(ceil(double([llength $sorted]) / $leaves))}]
  set clock_pins {}
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members [lrange $sorted [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set leaf_x 0
    set leaf_y 0
    foreach member $members {
      lassign [[lindex $member 0] getLocation] x y
      incr leaf_x $x
      incr leaf_y $y
    }
    set leaf_net [add_clock_buffer $::env(PORT_CLOCK_LEAF_BUFFER) port_clock_leaf_$leaf $delay_net \
      [expr {$leaf_x / [llength $members]}] [expr {$leaf_y / [llength $members]}] ""]
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm CLK] connect $leaf_net
      lappend clock_pins [$inst getName]/CLK
    }
  }

  # Add delay buffers ahead of the leaves until the registers' nominal
  # arrival is nearest the mean of every register, judged at SS and FF
  # together
  set delays 1
  set best_delays 1
  set best_offset 1e9
  while {1} {
    estimate_parasitics -placement
    lassign [mean_arrivals $clock_pins] late early
    set offset_ss [expr {$late - [mean_clock_arrival clk ss]}]
    set offset_ff [expr {$early - [mean_clock_arrival clk ff]}]
    set offset [expr {max(abs($offset_ss), abs($offset_ff))}]
    puts [format "port clock: %d delay buffers, arrival %.1f ps from the mean at SS and %.1f ps at FF" \
      $delays $offset_ss $offset_ff]
    if {$offset >= $best_offset} {
      break
    }
    set best_offset $offset
    set best_delays $delays
    if {$offset_ss > 0 || $delays >= $::env(PORT_CLOCK_MAX_DELAYS)} {
      break
    }

    # Insert the next buffer at the head of the chain
    set head [$block findInst port_clock_delay_[expr {$delays - 1}]]
    set new [add_clock_buffer $::env(PORT_CLOCK_DELAY_BUFFER) port_clock_delay_$delays $trunk_end \
      $centre_x $centre_y $tree_rule]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $new
    incr delays
  }

  # Take the last buffer out again if it made the offset worse
  if {$delays > $best_delays} {
    set head [$block findInst port_clock_delay_[expr {$delays - 1}]]
    set next [$block findInst port_clock_delay_[expr {$delays - 2}]]
    set head_net [[$head findITerm Y] getNet]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $trunk_end
    odb::dbInst_destroy $head
    odb::dbNet_destroy $head_net
    estimate_parasitics -placement
    lassign [mean_arrivals $clock_pins] late early
    set offset_ss [expr {$late - [mean_clock_arrival clk ss]}]
    set offset_ff [expr {$early - [mean_clock_arrival clk ff]}]
  }
  puts [format "port clock: %d delay buffers kept, arrival %.1f ps from the mean at SS and %.1f ps at FF" \
    $best_delays $offset_ss $offset_ff]
}
