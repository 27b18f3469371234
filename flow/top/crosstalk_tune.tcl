# Top threshold tuning under the crosstalk bound, on the routed wires
#
# The repair rounds before this stage pad and size cells and then route
# their changes, so each round judges its padding on wires that it has only
# estimated. The input paths of the data ports lie between setup at SS and
# hold at FF under the bound with a narrow window, and routing moved such a
# path by 8.7 ps after a round had judged it met. This stage changes no wire:
# it swaps cells between threshold flavours, whose layouts differ in their
# implant layers only, so it judges every change on the routed wires
# themselves, extracted as the bound's check extracts them.
#
# Each end under its target gets the cells of its worst path swapped one
# flavour at a time, the cell with the longest delay first: to a faster
# flavour where setup is short, to a slower one where hold is short. A swap
# stays only if the end gains and no path through the cell falls below the
# other check's target, or below where it was.

source flow/common/open.tcl
source flow/common/reports.tcl
source $::env(TIMER_HOOKS)

set bound_step "crosstalk tune"
source flow/top/bound_session.tcl

# Time as sign-off's timer does, so that the figures here are the check's
time_inputs_one_by_one

# Targets in ps by check and corner
foreach {check variable} {max SETUP_TARGETS min HOLD_TARGETS} {
  foreach {corner value} $::env($variable) {
    dict set targets $check $corner $value
  }
}
foreach check {max min} {
  foreach corner {ss ff} {
    if {![dict exists $targets $check $corner]} {
      error "crosstalk tune: no $check target at $corner"
    }
  }
}
proc target {check scene} {
  return [dict get $::targets $check [lindex [split $scene _] end]]
}

# Flavours from the slowest to the fastest, and the ones the stage may take
set flavours {R L SL}
set allowed $::env(TUNE_FLAVOURS)

# The twin of a master one flavour faster (step 1) or slower (step -1)
proc twin {master step} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set other [lindex $::flavours $index]
  if {$other ni $::allowed || [get_lib_cells -quiet ${base}_$other] eq ""} {
    return ""
  }
  return ${base}_$other
}

# Worst slack of the paths through some pins in one scene, or none
proc scene_slack {pins check scene} {
  set worst ""
  foreach pin $pins {
    set paths [find_timing_paths -through $pin -path_delay $check -corner $scene -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# How far an end lies under its target, the worst scene first
proc shortfall {pin check} {
  set worst ""
  set worst_scene ""
  foreach scene $::scenes {
    set slack [scene_slack [list $pin] $check $scene]
    if {$slack eq ""} {
      continue
    }
    set short [expr {[target $check $scene] - $slack}]
    if {$worst eq "" || $short > $worst} {
      set worst $short
      set worst_scene $scene
    }
  }
  return [list $worst $worst_scene]
}

# Slack through the pins in each scene
proc guard_slacks {pins check} {
  set slacks [dict create]
  foreach scene $::scenes {
    dict set slacks $scene [scene_slack $pins $check $scene]
  }
  return $slacks
}

# The cells of an end's worst path in a scene that can take a flavour in
# the step's direction, with their arc delays, the longest first
proc candidates {pin check scene step} {
  set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $scene -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set block [ord::get_db_block]
  set arrivals [dict create]
  set order {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$point_pin instance]]
    if {![dict exists $arrivals $name]} {
      lappend order $name
    }
    dict lappend arrivals $name [get_property $point arrival]
  }
  set found {}
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set times [dict get $arrivals $name]
    if {[llength $times] != 2} {
      continue
    }
    set other [twin [$master getName] $step]
    if {$other ne ""} {
      lappend found [list $name $other [expr {[lindex $times 1] - [lindex $times 0]}]]
    }
  }
  return [lsort -real -decreasing -index 2 $found]
}

# Bring one end to its target, one swap at a time
set swaps {}
proc tune_end {pin check} {
  set step [expr {$check eq "max" ? 1 : -1}]
  set guard [expr {$check eq "max" ? "min" : "max"}]
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < $::env(TUNE_SWAPS_PER_END)} {incr attempt} {
    lassign [shortfall $pin $check] short scene
    if {$short eq "" || $short <= 0} {
      return 1
    }
    set kept 0
    foreach candidate [candidates $pin $check $scene $step] {
      lassign $candidate name other delay
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set before [guard_slacks $outputs $guard]
      replace_cell $name $other
      set new_short [lindex [shortfall $pin $check] 0]
      set after [guard_slacks $outputs $guard]
      set good [expr {$new_short ne "" && $new_short < $short - 0.05}]
      foreach other_scene $::scenes {
        set was [dict get $before $other_scene]
        set now [dict get $after $other_scene]
        if {$now eq ""} {
          continue
        }
        set floor [target $guard $other_scene]
        if {$was ne "" && $was < $floor} {
          set floor $was
        }
        if {$now < $floor - 0.05} {
          set good 0
        }
      }
      if {$good} {
        puts [format "crosstalk tune: %s %s %s to %s, %s short by %.1f ps, then %.1f ps" \
          [get_full_name $pin] [expr {$check eq "max" ? "setup" : "hold"}] $name $other $scene $short $new_short]
        lappend ::swaps [list $name $old $other]
        set kept 1
        break
      }
      replace_cell $name $old
    }
    if {!$kept} {
      return 0
    }
  }
  return [expr {[lindex [shortfall $pin $check] 0] <= 0}]
}

# Ends under their targets in any scene, the worst first
proc short_ends {check} {
  set ends [dict create]
  foreach scene $::scenes {
    set limit [target $check $scene]
    foreach path [find_timing_paths -path_delay $check -corner $scene -slack_max $limit \
                    -group_path_count $::env(TUNE_ENDS) -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_property $path endpoint]
      set short [expr {$limit - [get_property $path slack]}]
      set name [get_full_name $pin]
      if {![dict exists $ends $name] || [lindex [dict get $ends $name] 1] < $short} {
        dict set ends $name [list $pin $short]
      }
    }
  }
  return [lmap item [lsort -real -decreasing -index 1 [dict values $ends]] {lindex $item 0}]
}

report_bound before
set left {}
for {set pass 1} {$pass <= $::env(TUNE_PASSES)} {incr pass} {
  set left {}
  set count 0
  foreach check {max min} {
    foreach pin [short_ends $check] {
      incr count
      if {![tune_end $pin $check]} {
        lappend left [list [get_full_name $pin] $check]
      }
    }
  }
  puts "crosstalk tune: pass $pass, $count ends under their targets, [llength $left] left"
  if {$count == 0 || [llength $left] == $count} {
    break
  }
}
report_bound after
foreach item $left {
  lassign $item name check
  lassign [shortfall [get_pins $name] $check] short scene
  puts [format "crosstalk tune: left %s %s, %.1f ps under its target at %s" \
    $name [expr {$check eq "max" ? "setup" : "hold"}] $short $scene]
}

# Each swap that stayed, one line a cell with its old and new master
set out [open $::env(TUNE_SWAPS) w]
foreach swap $::swaps {
  puts $out [join $swap " "]
}
close $out
puts "crosstalk tune: [llength $::swaps] swaps, [llength $left] ends left under their targets"
report_flavours
save_stage $::env(TUNE_OUT_STAGE)
