# Port timing of the top, by its Liberty view or flat

# Read the side to be timed: the view in a wrapper, or the netlists with
# the tile's netlist and extraction in each of its places
if {$::env(SIDE) eq "view"} {
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_MODULE)
} else {
  foreach file $::env(LIBERTY) {
    read_liberty $file
  }
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design iso_top
  set tiles [lsort [lmap cell [get_cells u_tile_*] {get_name $cell}]]
  if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
  }

  # Read the top's parasitics before the tiles'. In the other order OpenSTA
  # drops the tile side of the nets that cross a tile's edge, which made
  # the flat scan outputs up to 91 ps early.
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}
puts "ports: $::env(SIDE) linked at $::env(CORNER)"
read_sdc $::env(SDC_FILE)

set out [open $::env(SUMMARY_FILE) w]
puts $out "time_unit [sta::unit_scale time]"

# Ports of each group: inputs, outputs, and the capture clock of the
# paths from the inputs when the group is timed in one domain only. The
# register clock and reset share the register port's prefix but carry no
# budget there. The register reset is released into both domains, each
# its own group.
proc group_ports {group} {
  switch -regexp -matchvar match -- $group {
    {^rst$} {
      return [list [get_ports rst_n] {} clk]
    }
    {^reg_rst$} {
      return [list [get_ports reg_rst_n] {} reg_clk]
    }
    {^reg_rst_clk$} {
      return [list [get_ports reg_rst_n] {} clk]
    }
    {^scan(\d+)$} {
      set chain [lindex $match 1]
      return [list [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"] {}]
    }
  }
  set inputs {}
  foreach port [get_ports -quiet "${group}_*" -filter "direction == input"] {
    if {[get_name $port] ni {reg_clk reg_rst_n}} {
      lappend inputs $port
    }
  }
  return [list $inputs [get_ports -quiet "${group}_*" -filter "direction == output"] {}]
}

# Worst slack of each port group, into the block and out of it
foreach group $::env(GROUPS) {
  lassign [group_ports $group] inputs outputs capture
  puts $out "ports $group [llength $inputs] [llength $outputs]"
  foreach side {in out} ports [list $inputs $outputs] option {-from -to} {
    if {[llength $ports] == 0} continue
    set ends {}
    if {$side eq "in" && $capture ne ""} {
      set ends [list -to [get_clocks $capture]]
    }
    foreach check {max min} kind {setup hold} {
      set paths [find_timing_paths $option $ports {*}$ends -path_delay $check]
      if {[llength $paths] == 0} {
        puts $out "slack $group $side $kind none"
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts $out "slack $group $side $kind $slack"
      puts "ports: $::env(SIDE) $::env(CORNER) $group $side $kind [format %.2f $slack] ps"
      with_output_to_variable report \
        [list report_checks $option $ports {*}$ends -path_delay $check -digits 2 -fields {fanout cap slew}]
      set file [open $::env(REPORT_PREFIX).$group.$side.$kind.rpt w]
      puts $file $report
      close $file
    }
  }
}

# Clock insertion of the flat netlists: the earliest and latest arrival of
# each edge at a register or macro clock pin, tiles' registers included.
# The views' clock tree paths hold it without derates, so the derates are
# taken off first.
if {$::env(SIDE) eq "flat" && $::env(INSERTION)} {
  unset_timing_derate
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} time [lmap at [$clock waveform] {sta::time_sta_ui $at}] {
      set early {}
      set late {}
      foreach pin [all_registers -clock_pins -clock $name] {
        set arrival [get_property $pin arrival_min_$edge]
        if {[string is double -strict $arrival]} {
          lappend early [expr {$arrival - $time}]
        }
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival]} {
          lappend late [expr {$arrival - $time}]
        }
      }
      if {[llength $early] == 0 || [llength $late] == 0} {
        puts $out "insertion $name $edge none none"
        continue
      }
      set first [tcl::mathfunc::min {*}$early]
      set last [tcl::mathfunc::max {*}$late]
      puts $out "insertion $name $edge $first $last"
      puts "ports: flat $::env(CORNER) $name $edge insertion [format %.2f $first] to [format %.2f $last] ps\
        at [llength $late] clock pins"
    }
  }
}
close $out
puts "ports: wrote $::env(SUMMARY_FILE)"
