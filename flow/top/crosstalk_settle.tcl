# Port budgets of the crosstalk bound, one corner

set ::clock_tree_built 1

# Read the cells of one corner, the routed top and its nominal extraction.
# This runs in OpenROAD, whose timer picks the reference registers as the
# bound's and the sign-off's do.
foreach file $::env(BOUND_LIBERTY) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(BOUND_START_DEF)
read_spef $::env(BOUND_SPEF)

# Count each port budget from its reference register's nominal arrival in
# place of the reference pin, as the bound does: an input's launch follows
# the reference's arrival, so it is added, and an output's required time
# follows it too, so it is taken off. The chip balances its tree to the
# block's nominal insertion, so the neighbour's launch does not move with
# this block's coupling. Write the settled budgets, one port a line.
set settled [open $::env(BOUND_SETTLED) w]
set count 0
proc settled_delay {direction args} {
  set reference ""
  set side ""
  set clock ""
  set value ""
  set objects ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -reference_pin { set reference [lindex $args [incr index]] }
      -clock { set clock [lindex $args [incr index]] }
      -max - -min { set side [string range $word 1 end] }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return
  }
  if {$side eq "" || $value eq "" || $objects eq ""} {
    error "crosstalk settle: $direction delay without side, value or ports in '$args'"
  }
  set arrival [get_property $reference arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "crosstalk settle: no $side arrival at [get_full_name $reference]"
  }
  set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  puts [format "crosstalk settle: %s %s %.1f ps from %s at %.1f ps, %d ports" $direction $side $delay \
    [get_full_name $reference] $arrival [llength $objects]]
  foreach port $objects {
    set name [string map {[ \\[ ] \\]} [get_full_name $port]]
    puts $::settled [format "set_%s_delay -clock %s -%s %.3f \[get_ports {%s}\]" $direction $clock $side $delay $name]
    incr ::count
  }
}
rename set_input_delay written_set_input_delay
rename set_output_delay written_set_output_delay
proc set_input_delay {args} {
  written_set_input_delay {*}$args
  settled_delay input {*}$args
}
proc set_output_delay {args} {
  written_set_output_delay {*}$args
  settled_delay output {*}$args
}
read_sdc $::env(BOUND_SDC)
close $settled
puts "crosstalk settle: $count port budgets written to $::env(BOUND_SETTLED)"
if {$count == 0} {
  error "crosstalk settle: no port budget counts from a reference register"
}
