# Endpoint slack of one routed design

# Read one corner's cells, the routed design and its extraction
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
puts "endpoints: read the $::env(DESIGN) design at $::env(CORNER), mode $::env(MODE)"

# Read the mode's constraints. The port budgets count from the mean clock
# arrival of the tree, so parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(RESULT_FILE) w]
puts $out "time_unit [sta::unit_scale time]"

# Count the loaded nets that the extraction leaves out. A driver with no
# net at all needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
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
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
    if {$missing <= 5} {
      puts "endpoints: no parasitics on the net of $name"
    }
  }
}
puts $out "unannotated $missing"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $out "reference $clock $pin"
}

# Find the listed cells, pins and ports by name
set cells_by_name [dict create]
foreach cell [get_cells *] {
  dict set cells_by_name [get_full_name $cell] $cell
}
set ports_by_name [dict create]
foreach port [get_ports *] {
  dict set ports_by_name [get_full_name $port] $port
}

proc find_objects {path} {
  global cells_by_name ports_by_name
  set cells {}
  set pins {}
  set ports {}
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    lassign [split $line " "] kind name pin_name
    if {$kind eq "port"} {
      if {![dict exists $ports_by_name $name]} {
        error "no port $name in $::env(DEF_FILE)"
      }
      lappend ports [dict get $ports_by_name $name]
      continue
    }
    if {![dict exists $cells_by_name $name]} {
      error "no cell $name in $::env(DEF_FILE)"
    }
    set cell [dict get $cells_by_name $name]
    if {$kind eq "cell"} {
      lappend cells $cell
    } elseif {$kind eq "pin"} {
      set found ""
      foreach pin [get_pins -of_objects $cell] {
        if {[get_full_name $pin] eq "$name/$pin_name"} {
          set found $pin
        }
      }
      if {$found eq ""} {
        error "no pin $name/$pin_name in $::env(DEF_FILE)"
      }
      lappend pins $found
    } else {
      error "unknown entry in $path: $line"
    }
  }
  return [list $cells $pins $ports]
}
lassign [find_objects $::env(DISABLE_FILE)] disabled_cells disabled_pins disabled_ports
puts $out "disabled [llength $disabled_cells] [llength $disabled_pins] [llength $disabled_ports]"

# Note every endpoint that the whole design times
set timed [dict create max {} min {}]
foreach check {max min} {
  foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    dict set timed $check [get_full_name [get_property $end endpoint]] 1
  }
}

# Note the clock pins of the registers and macros that have a clock
proc clocked_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return $sinks
}
set clocked [clocked_sinks]

# Take the changed cells and the pins with a new driver out of the timing
foreach objects [list $disabled_cells $disabled_pins $disabled_ports] {
  if {[llength $objects] > 0} {
    set_disable_timing $objects
  }
}

# Write the worst slack of every endpoint that is still timed, with the
# start of its worst path
proc write_ends {out kind check ends} {
  set names [dict create]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $out "$kind $check $endpoint [get_property $end slack] $startpoint"
    dict set names $endpoint 1
  }
  return $names
}
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set names [write_ends $out slack $check $ends]
  puts "endpoints: $::env(DESIGN) $::env(MODE) $::env(CORNER) $check: [dict size $names] untouched endpoints"

  # List the endpoints that the changes leave untimed
  foreach name [dict keys [dict get $timed $check]] {
    if {![dict exists $names $name]} {
      puts $out "untimed $check $name"
    }
  }
}

# List the clock pins that lost their clock with the changes out
set still [clocked_sinks]
set unclocked {}
dict for {name pin} $clocked {
  if {![dict exists $still $name]} {
    lappend unclocked $pin
    puts $out "unclocked $name"
  }
}

# Time the whole design again for the paths through the changes: through
# the cells and pins, and from and to the registers whose clock passes a
# changed cell, which a data path does not pass through
if {$::env(THROUGH_FILE) ne ""} {
  foreach objects [list $disabled_cells $disabled_pins $disabled_ports] {
    if {[llength $objects] > 0} {
      unset_disable_timing $objects
    }
  }
  lassign [find_objects $::env(THROUGH_FILE)] through_cells through_pins through_ports
  set through [concat $through_pins $through_ports]
  if {[llength $through_cells] > 0} {
    set through [concat $through [get_pins -of_objects $through_cells]]
  }
  set registers [lmap pin $unclocked {get_cells -of_objects $pin}]
  foreach check {max min} {
    set count 0
    if {[llength $through] > 0} {
      incr count [dict size [write_ends $out new $check [find_timing_paths -path_delay $check -through $through \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]]
    }
    if {[llength $unclocked] > 0} {
      incr count [dict size [write_ends $out new $check [find_timing_paths -path_delay $check -from $unclocked \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]]
      incr count [dict size [write_ends $out new $check [find_timing_paths -path_delay $check -to $registers \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]]
    }
    puts "endpoints: $::env(DESIGN) $::env(MODE) $::env(CORNER) $check: $count ends of new paths"
  }
}

puts $out "end"
close $out
puts "endpoints: wrote $::env(RESULT_FILE)"
