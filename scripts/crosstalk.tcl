# Crosstalk bound of a routed level

# Report progress with the time since the start
set start_time [clock seconds]
proc progress {text} {
  puts "crosstalk: [expr {[clock seconds] - $::start_time}] s, $text"
}

# Read one corner's cells and the level's netlists
foreach file $::env(LIBERTY) {
  read_liberty $file
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $::env(DESIGN)
set tiles {}
if {$::env(TILE_SPEF) ne ""} {
  set tiles [lsort [lmap cell [get_cells u_tile_*] {get_name $cell}]]
  if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
  }
}
progress "linked $::env(DESIGN) with [llength $tiles] tiles inside, $::env(MODE) at $::env(CORNER)"

# Name the model chip wires of the extraction as nets without pins, so
# that their coupling is read and nothing times them. OpenSTA crashes on a
# coupling capacitor to a net that the netlist lacks.
set model_wires {}
if {$::env(MODEL_WIRES) ne ""} {
  lassign $::env(MODEL_WIRES) prefix count
  for {set index 0} {$index < $count} {incr index} {
    lappend model_wires [make_net "$prefix$index"]
  }
  progress "made [llength $model_wires] model wire nets"
}

# Read the extraction three times: coupling removed, doubled and at its
# nominal value. Each set is named, since read_spef -min or -max starts a
# new set with every file and would keep only the last tile read by -path.
# The top comes first: a top-level read replaces the whole network of a
# net, which would drop the tile's side of every net that crosses a tile
# edge, while a read by -path adds to the network already there.
set factors [list early $::env(EARLY_FACTOR) late $::env(LATE_FACTOR) nominal 1]
foreach {set factor} $factors {
  read_spef -name $set -keep_capacitive_coupling -coupling_reduction_factor $factor $::env(SPEF)
  foreach tile $tiles {
    read_spef -name $set -path $tile -keep_capacitive_coupling -coupling_reduction_factor $factor $::env(TILE_SPEF)
  }
  progress "read the $set set, coupling times $factor"
}

# Time two modes of the same cells: the settled constraints, whose port
# budgets are fixed numbers, and the constraints as written, on the
# nominal parasitics only. Each mode's constraints are read right after
# its first scene is defined, since read_sdc -mode goes to the mode of the
# last scene defined once there is one.
set_mode written
set_mode settled
set libraries [lmap library [get_libs *] {get_name $library}]

# Late arrival of a clock's rising edge at a register's clock pin in the
# nominal scene for max, early for min
proc nominal_arrival {pin clock min_max} {
  with_output_to_variable text [list report_arrival -scene nominal -digits 6 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no nominal arrival of [get_name $clock] at [get_full_name $pin]: $text"
  }
  return [expr {$min_max eq "max" ? $late : $early}]
}

# Give a port delay against the ideal clock edge in place of a reference
# pin. An input's launch follows the reference's arrival, so the arrival is
# added. An output's required time follows it as well, and the output delay
# is taken off the required time, so the arrival is subtracted.
set reference_budgets {}
proc settled_port_delay {command direction args} {
  set reference ""
  set clock ""
  set sides {}
  set words {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -reference_pin { set reference [lindex $args [incr index]] }
      -clock { set clock [lindex $args [incr index]]; lappend words -clock $clock }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay - -source_latency_included - -network_latency_included - -clock_fall {
        lappend words $word
      }
      default { lappend values $word }
    }
  }
  if {$reference eq ""} {
    return [$command {*}$args]
  }
  if {[llength $values] != 2 || $clock eq "" || "-clock_fall" in $words} {
    error "$direction delay with a reference pin: no rising clock, delay and ports in '$args'"
  }
  lassign $values delay ports
  if {$sides eq ""} {
    set sides {max min}
  }
  set sign [expr {$direction eq "input" ? 1 : -1}]
  foreach side $sides {
    set arrival [nominal_arrival $reference [get_clocks $clock] $side]
    set value [expr {$delay + $sign * $arrival}]
    lappend ::reference_budgets [list $direction $side [get_name [get_clocks $clock]] \
                                   [get_full_name $reference] $arrival $delay $value]
    $command {*}$words -$side $value $ports
  }
}

# Read the settled constraints first. Only the nominal scene has clocks
# then, so the reference pin is the register nearest the mean nominal
# arrival, as in sign-off. In the other order, the written constraints'
# reference pins would refuse the settled delays on the same ports.
define_scene nominal -mode settled -liberty $libraries -spef_min nominal -spef_max nominal
set ::clock_tree_built $::env(TREE_BUILT)
rename set_input_delay written_set_input_delay
rename set_output_delay written_set_output_delay
proc set_input_delay {args} { settled_port_delay written_set_input_delay input {*}$args }
proc set_output_delay {args} { settled_port_delay written_set_output_delay output {*}$args }
read_sdc -mode settled $::env(SDC_FILE)
rename set_input_delay {}
rename set_output_delay {}
rename written_set_input_delay set_input_delay
rename written_set_output_delay set_output_delay
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
progress "read $::env(SDC_FILE) with [llength $reference_budgets] port delays settled at the nominal arrival"

# Read the constraints as written
define_scene written -mode written -liberty $libraries -spef_min nominal -spef_max nominal
read_sdc -mode written $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
progress "read $::env(SDC_FILE) as written"

# Pair the sets in the bound: early paths take the set without coupling
# and late paths the doubled one
define_scene bound -mode settled -liberty $libraries -spef_min early -spef_max late
if {[sta::cmd_mode_name] ne "settled"} {
  error "the session's commands go to mode [sta::cmd_mode_name], not to the settled one"
}
set scenes [dict create bound [sta::find_scene bound] nominal [sta::find_scene nominal]]

set out [open $::env(SUMMARY_FILE) w]
puts $out "session $::env(LEVEL) $::env(MODE) $::env(CORNER) [llength $tiles]"
puts $out "factors $::env(EARLY_FACTOR) $::env(LATE_FACTOR)"

# Count the loaded nets that a set leaves without parasitics
foreach set {early late nominal} {
  with_output_to_variable annotation [list report_parasitic_annotation -name $set -report_unannotated]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no annotation report of the $set set"
  }
  set missing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
      if {$missing <= 5} {
        puts "crosstalk: $set set has no parasitics on the loaded net of $name"
      }
    }
  }
  puts $out "annotation $set $missing $partial"
  progress "$set set: $missing loaded nets without parasitics, $partial partly annotated drivers"
}

# Wire capacitance of the probe nets in each scene, from which the driver
# reads back the coupling factor that each side of the bound applied
foreach name $::env(PROBE_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out "probe $name missing"
    continue
  }
  dict for {scene object} $scenes {
    foreach min_max {min max} {
      puts $out "probe $name $scene $min_max [$net wire_capacitance $object $min_max]"
    }
  }
}

# Show that the model wires have no pins, so that no path starts, passes or
# ends on one
if {[llength $model_wires]} {
  set pins 0
  foreach net $model_wires {
    incr pins [llength [get_pins -quiet -of_objects $net]]
  }
  puts $out "model_wires [llength $model_wires] $pins"
}

# Port budgets that were settled: direction, side, clock, reference pin,
# its nominal arrival, the written delay and the settled one
foreach budget $reference_budgets {
  puts $out "budget [join $budget]"
}

# Compare the settled constraints with the written ones on the nominal
# parasitics. Under either set, take the worst path of each path group from
# an input and to an output, and time the same path under the other set. A
# search frees the path ends of the one before, so their figures are copied
# out at once.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach check {max min} kind {setup hold} {
  foreach {scene other} {written nominal nominal written} {
    set found {}
    foreach ends [list [list -from $inputs] [list -to $outputs]] {
      foreach end [find_timing_paths -path_delay $check -scenes $scene {*}$ends -group_path_count 1 \
                     -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [expr {[$end slack] * 1e12}] [[[$end path] start_path] pin] [$end pin]]
      }
    }
    if {$found eq ""} {
      puts $out "reference $kind $scene none"
      continue
    }
    foreach path $found {
      lassign $path slack start_pin end_pin
      set same [lindex [find_timing_paths -path_delay $check -scenes $other -from $start_pin -to $end_pin \
                          -sort_by_slack] 0]
      set other_slack [expr {$same eq "" ? "none" : [$same slack] * 1e12}]
      puts $out "reference $kind $scene [get_full_name $start_pin] [get_full_name $end_pin] $slack $other_slack"
    }
    progress "$kind, [llength $found] port paths of the $scene scene timed in the $other scene"
  }
}

# Role and delay in ps of the graph arc between two path points
proc arc_delay {from_pin to_pin from_edge to_edge scene min_max} {
  foreach edge [get_timing_edges -from $from_pin -to $to_pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] eq $from_edge && [$arc to_edge_name] eq $to_edge} {
        return [list [$edge role] [expr {[$edge arc_delay $arc $scene $min_max] * 1e12}]]
      }
    }
  }
  return {}
}

# Points of a reported path: section, part, pin, edge and reported delay
# of each pin line. The launch section holds the launch clock and the
# data, the capture section the capture clock.
proc path_points {text} {
  set points {}
  set section launch
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {[string match "*data required time*" $line]} {
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time mark name cell]} {
      continue
    }
    if {$cell in {in out}} {
      set pin [sta::get_port_pin [get_ports $name]]
    } else {
      set pin [get_pins $name]
    }
    set part $section
    if {$section eq "launch" && ![sta::is_clock $pin]} {
      set part data
    }
    lappend points [list $section $part $pin [expr {$mark eq "^" ? "rise" : "fall"}] $delay]
  }
  return $points
}

# Stage delays of a path in both scenes, one entry per net: the arc into
# the net's driver and the wire to the next pin. Each arc is taken on the
# side, late or early, whose delay matches the report once derated.
proc net_stages {points scenes} {
  set stages [dict create]
  set previous ""
  foreach point $points {
    lassign $point section part pin edge delay
    if {$previous ne "" && [lindex $previous 0] eq $section} {
      lassign $previous - - from_pin from_edge
      set best ""
      foreach min_max {max min} {
        set bound [arc_delay $from_pin $pin $from_edge $edge [dict get $scenes bound] $min_max]
        if {[llength $bound] != 2} continue
        set ratio [expr {[lindex $bound 1] > 1e-3 ? abs($delay / [lindex $bound 1] - 1) : 0}]
        if {$best eq "" || $ratio < [lindex $best 0]} {
          set best [list $ratio $min_max {*}$bound]
        }
      }
      if {$best ne ""} {
        lassign $best - min_max role bound_delay
        set nominal_delay [lindex [arc_delay $from_pin $pin $from_edge $edge [dict get $scenes nominal] $min_max] 1]

        # Scale the raw arc delays by the derate that the report applied
        set derate [expr {$bound_delay > 1e-3 ? $delay / $bound_delay : 1.0}]
        set driver [expr {$role eq "wire" ? $from_pin : $pin}]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "NULL"} {
          # A port's pin reports no net, so take the net of its name
          set net [get_nets -quiet [get_full_name $driver]]
        }
        if {$net ne "" && $net ne "NULL"} {
          set key [list $part [get_full_name $net] $edge]
          set sum [expr {[dict exists $stages $key] ? [dict get $stages $key] : {0 0}}]
          dict set stages $key [list [expr {[lindex $sum 0] + $bound_delay * $derate}] \
                                    [expr {[lindex $sum 1] + $nominal_delay * $derate}]]
        }
      }
    }
    set previous $point
  }
  return $stages
}

# Worst and total negative slack of each check in each scene, with the
# failing endpoints, those on paths from or to a port, and the worst slack
# of a failing path between registers
set endpoint_count $::env(ENDPOINTS)
foreach check {max min} kind {setup hold} {
  dict for {scene object} $scenes {
    set worst [expr {[sta::worst_slack_scene $object $check] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $object $check] * 1e12}]
    set failing {}
    set at_ports 0
    set worst_internal met
    foreach end [find_timing_paths -path_delay $check -scenes $scene -slack_max 0 -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end_slack [expr {[$end slack] * 1e12}]
      if {$end_slack >= 0} continue
      dict set failing [get_full_name [$end pin]] 1
      if {[$end is_output_delay] || [get_ports -quiet [get_full_name [[[$end path] start_path] pin]]] ne ""} {
        incr at_ports
      } elseif {$worst_internal eq "met" || $end_slack < $worst_internal} {
        set worst_internal $end_slack
      }
    }
    puts $out "slack $scene $kind $worst $total [dict size $failing] $at_ports $worst_internal"
    progress "$kind $scene worst [format %.1f $worst] ps, [dict size $failing] failing endpoints, $at_ports on port paths"
  }

  # Report the worst path to each of the worst endpoints under the bound.
  # The report command runs in a scope of its own, so it is given as a list
  # with its values in place.
  with_output_to_variable report [list report_checks -path_delay $check -scenes bound \
    -group_path_count $endpoint_count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 3]
  set file [open $::env(REPORT_PREFIX).$kind.bound.rpt w]
  puts $file $report
  close $file
  set paths [regexp -all -inline -indices {Startpoint: } $report]
  set starts [lmap match $paths {lindex $match 0}]
  lappend starts [string length $report]
  set seen [dict create]
  set rank 0
  set coupling [dict create]
  set coupling_span [expr {$::env(LATE_FACTOR) - $::env(EARLY_FACTOR)}]
  set clock_example {0 0 "" 0 "" ""}
  foreach start [lrange $starts 0 end-1] stop [lrange $starts 1 end] {
    set text [string range $report $start [expr {$stop - 1}]]
    if {![regexp {Endpoint: (\S+)} $text -> endpoint] || ![regexp {Startpoint: (\S+)} $text -> startpoint]
        || ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
      error "unreadable path in the $kind report of the bound"
    }
    set path_kind [expr {[regexp {(?:Startpoint|Endpoint): \S+ \((?:input|output) port} $text] ? "port" : "internal"}]
    set points [path_points $text]
    set end_pin ""
    foreach point $points {
      if {[lindex $point 0] eq "launch"} {
        set end_pin [lindex $point 2]
      }
    }
    if {$end_pin eq ""} {
      error "no data path in the $kind report of the bound to $endpoint"
    }
    set end_name [get_full_name $end_pin]
    if {[dict exists $seen $end_name]} continue
    if {[dict size $seen] == $endpoint_count} break
    dict set seen $end_name 1
    incr rank

    # Nominal slack of the same endpoint
    set nominal_end [lindex [find_timing_paths -to $end_pin -scenes nominal -path_delay $check -sort_by_slack] 0]
    set nominal_slack [expr {$nominal_end eq "" ? "none" : [$nominal_end slack] * 1e12}]
    set stages [net_stages $points $scenes]
    puts $out "path $kind $rank $end_name $startpoint $path_kind $slack $nominal_slack [dict size $stages]"
    dict for {key delays} $stages {
      lassign $key part net edge
      puts $out "net $kind $rank $part $net $edge [format %.3f [lindex $delays 0]] [format %.3f [lindex $delays 1]]"

      # Keep the path whose capture clock crosses the most coupling on a
      # net of its own, which the common path pessimism leaves untouched,
      # from a register to a register where there is one
      if {$part eq "capture" && $coupling_span > 0 && ![dict exists $stages [list launch $net $edge]]} {
        if {![dict exists $coupling $net]} {
          set object [get_nets $net]
          dict set coupling $net [expr {([$object wire_capacitance [dict get $scenes bound] max]
                                         - [$object wire_capacitance [dict get $scenes bound] min]) / $coupling_span}]
        }
        set internal [expr {$path_kind eq "internal"}]
        lassign $clock_example best_internal best_coupling
        if {$internal > $best_internal || ($internal == $best_internal && [dict get $coupling $net] > $best_coupling)} {
          set through_pin [lindex [lsearch -inline -index 1 $points data] 2]
          set clock_example [list $internal [dict get $coupling $net] $net $rank $through_pin $end_pin]
        }
      }
    }
  }
  puts $out "paths $kind [dict size $seen]"
  progress "$kind, [dict size $seen] worst endpoints traced"

  # Report the clock example in both scenes
  lassign $clock_example - capacitance net rank through_pin end_pin
  if {$net ne ""} {
    foreach scene {bound nominal} {
      with_output_to_variable report [list report_checks -path_delay $check -scenes $scene -through $through_pin \
        -to $end_pin -format full_clock_expanded -fields {cap slew net input_pin} -digits 3]
      set file [open $::env(REPORT_PREFIX).$kind.clock.$scene.rpt w]
      puts $file $report
      close $file
    }
    puts $out "clock $kind $rank [get_full_name $through_pin] [get_full_name $end_pin] $net [expr {$capacitance * 1e15}]"
  } else {
    puts $out "clock $kind none"
  }
}
# Report the mean clock arrival at the candidate port's registers, early
# and late, in the nominal scene and under the bound
set port_clocks [get_pins -quiet -hierarchical {u_cand_buffer.held_data*/CLK}]
if {[llength $port_clocks]} {
  foreach scene {nominal bound} {
    set early 0.0
    set late 0.0
    foreach pin $port_clocks {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set at [string first "(clk ^) r " $text]
      if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f pin_early pin_late] != 2} {
        error "no arrival of clk at [get_full_name $pin] in the $scene scene"
      }
      set early [expr {$early + $pin_early}]
      set late [expr {$late + $pin_late}]
    }
    progress [format "candidate port registers, %d clock pins, %s scene: early %.1f ps, late %.1f ps" \
      [llength $port_clocks] $scene [expr {$early / [llength $port_clocks]}] [expr {$late / [llength $port_clocks]}]]
  }
}

puts $out "end"
close $out
progress "wrote $::env(SUMMARY_FILE)"
