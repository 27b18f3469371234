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

# Read the mode's constraints. The port budgets count from the mean clock
# arrival once the top has a tree, so parasitics come first.
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set out [open $::env(SUMMARY_FILE) w]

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
