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
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
  read_spef $::env(TOP_SPEF)
}
puts "ports: $::env(SIDE) linked at $::env(CORNER)"
read_sdc $::env(SDC_FILE)

set out [open $::env(SUMMARY_FILE) w]
puts $out "time_unit [sta::unit_scale time]"

# Worst slack of each port group, into the block and out of it. The
# register clock and reset share the register port's prefix but carry no
# budget.
foreach group $::env(GROUPS) {
  set inputs {}
  foreach port [get_ports -quiet "${group}_*" -filter "direction == input"] {
    if {[get_name $port] ni {reg_clk reg_rst_n}} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -quiet "${group}_*" -filter "direction == output"]
  puts $out "ports $group [llength $inputs] [llength $outputs]"
  foreach side {in out} ports [list $inputs $outputs] option {-from -to} {
    if {[llength $ports] == 0} continue
    foreach check {max min} kind {setup hold} {
      set paths [find_timing_paths $option $ports -path_delay $check]
      if {[llength $paths] == 0} {
        puts $out "slack $group $side $kind none"
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts $out "slack $group $side $kind $slack"
      puts "ports: $::env(SIDE) $::env(CORNER) $group $side $kind [format %.2f $slack] ps"
      with_output_to_variable report \
        [list report_checks $option $ports -path_delay $check -digits 2 -fields {fanout cap slew}]
      set file [open $::env(REPORT_PREFIX).$group.$side.$kind.rpt w]
      puts $file $report
      close $file
    }
  }
}
close $out
puts "ports: wrote $::env(SUMMARY_FILE)"
