# Flat timing of the top with the tiles inside

# Read one corner's cells and both levels' netlists
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design iso_top
set tiles [lsort [lmap cell [get_cells u_tile_*] {get_name $cell}]]
puts "flat: linked iso_top with [llength $tiles] tiles at $::env(CORNER), mode $::env(MODE)"
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}

# Read the top's parasitics, then the tile's into each copy. The top comes
# first because OpenSTA's top-level read replaces the whole network of a net
# and so drops the tile's side of every net at a tile pin. This timer merges
# both sides in either order, but the reads should not rely on it.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
set out [open $::env(SUMMARY_FILE) w]

# Read the drivers without parasitics, or with part of them
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set listed {unannotated {} partial {}}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $name -> count(unannotated)]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $name -> count(partial)]} {
    set section partial
  } elseif {$name ne ""} {
    if {$section eq ""} {
      error "unread line of the annotation report: $line"
    }
    dict lappend listed $section $name
  }
}
foreach section {unannotated partial} {
  if {![info exists count($section)] || $count($section) != [llength [dict get $listed $section]]} {
    error "the annotation report gives no count of $section drivers, or one that its list does not match"
  }
}

# Find the loads that no parasitic network joins to their driver
set missing [dict create]
proc cut_loads {driver loads} {
  set cut {}
  foreach load $loads {
    foreach edge {rise fall} {
      set elmore [sta::find_elmore $driver $load $edge max]
      if {$elmore eq "" || $elmore <= 0} {
        lappend cut $load
        break
      }
    }
  }
  return $cut
}

# Take every load of an unannotated driver, and those of a partly
# annotated driver that its network leaves out
foreach section {unannotated partial} {
  foreach name [dict get $listed $section] {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "no pin or port $name of the annotation report"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set loads [sta::net_load_pins $net]
    if {$section eq "partial"} {
      set loads [cut_loads $driver $loads]
    }
    foreach load $loads {
      dict set missing "[get_full_name $driver] [get_full_name $load]" [get_full_name $net]
    }
  }
}

# Check every load of the nets at tile pins. Such a net takes one side from
# each file, merged into one network, and the timer counts a driver whose
# network holds one side alone as annotated. So every load must have an
# Elmore delay from every driver.
set boundary [dict create]
foreach pin [get_pins -of_objects [get_cells u_tile_*]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set boundary [get_full_name $net] $net
  }
}
set pairs 0
dict for {name net} $boundary {
  set loads [sta::net_load_pins $net]
  foreach driver [sta::net_driver_pins $net] {
    incr pairs [llength $loads]
    foreach load [cut_loads $driver $loads] {
      dict set missing "[get_full_name $driver] [get_full_name $load]" $name
    }
  }
}

# Write what is missing
dict for {pins net} $missing {
  puts $out "missing $net $pins"
}
puts $out "parasitics [dict size $boundary] $pairs $count(unannotated) [dict size $missing]"
puts "flat: $count(unannotated) drivers without parasitics, [dict size $boundary] nets at tile pins with $pairs loads,\
  [dict size $missing] loads without parasitics"

# Read the mode's constraints. The port budgets count from the mean clock
# arrival once the top has a tree, so parasitics come first.
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Worst and total negative slack
set checks {min}
if {$::env(CORNER) eq "ss"} {
  set checks {max min}
}
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  with_output_to_variable worst { report_worst_slack -$check -digits 1 }
  with_output_to_variable total { report_tns -$check -digits 1 }

  # Pass on the last word of each report as it stands, so that an INF reaches
  # the summary and an empty report cannot repeat the previous check's value
  if {![regexp {(\S+)\s*$} [string trim $worst] -> worst_value]} {
    set worst_value unreadable
  }
  if {![regexp {(\S+)\s*$} [string trim $total] -> total_value]} {
    set total_value unreadable
  }
  puts $out "slack $kind $worst_value $total_value"
  with_output_to_variable paths { report_checks -path_delay $check -group_path_count 5 -digits 1 }
  set report [open $::env(REPORT_PREFIX).$kind.worst.rpt w]
  puts $report $paths
  close $report
  puts "flat: $::env(MODE) $::env(CORNER) $kind worst $worst_value tns $total_value"
}

# Worst paths into the tiles and out of them
set into [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set out_of [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  foreach {side pins} [list into $into out_of $out_of] {
    with_output_to_variable paths {
      report_checks -path_delay $check -through $pins -group_path_count 3 -digits 1 -fields {fanout}
    }
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $paths]
    set worst_value "none"
    if {[llength $slacks] > 0} {
      set worst_value [lindex $slacks 1]
    }
    puts $out "boundary $kind $side $worst_value"
    puts "flat: $::env(MODE) $::env(CORNER) $kind worst path $side tiles $worst_value"
    set report [open $::env(REPORT_PREFIX).$kind.$side.rpt w]
    puts $report $paths
    close $report
  }
}
close $out
puts "flat: wrote $::env(SUMMARY_FILE)"
