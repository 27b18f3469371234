# Timing of a level from its hand-off views at one corner

# Read this corner's cells alone, with the constraints written for it
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
puts "views: linked $::env(LEVEL) at [join $corners {, }], mode $::env(MODE)"

# Read the extraction and the written constraints
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

set out [open $::env(SUMMARY_FILE) w]
puts $out "time_unit [sta::unit_scale time]"

# Count the loaded nets that the extraction leaves out. A driver with no
# net at all (an unused adder output) needs no parasitics.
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
      puts "views: no parasitics on the net of $name"
    }
  }
}
puts $out "unannotated $missing"

# Find the register nearest each clock's mean arrival, as the project's
# constraints pick it, for the check to compare with the written one
set ::clock_tree_built 1
source $::env(ARRIVAL_PROCS)

# at_mean_arrival leaves the macros out of the mean by the database's block
# masters, and this session reads no database, so name them. Without this
# the SRAMs and tiles at the top join the mean and move the pick.
proc ::clock_arrival::macros {} {
  return $::env(MACRO_CELLS)
}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
  puts $out "reference [get_name $clock] $pin"
  puts "views: $::env(MODE) [get_name $clock] nearest the mean arrival: $pin"
}

# Worst setup and hold slack at each corner, with the path behind each
foreach corner $corners {
  foreach check {max min} kind {setup hold} {
    set paths [find_timing_paths -path_delay $check -scenes $corner]
    if {[llength $paths] == 0} {
      puts $out "slack $corner $kind none"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts $out "slack $corner $kind $slack"
    puts "views: $::env(MODE) $corner $kind worst slack [format %.2f $slack] ps"
    with_output_to_variable report \
      [list report_checks -path_delay $check -scenes $corner -digits 2 -fields {fanout cap slew}]
    set file [open $::env(REPORT_PREFIX).$corner.$kind.rpt w]
    puts $file $report
    close $file
  }
}
close $out
puts "views: wrote $::env(SUMMARY_FILE)"
