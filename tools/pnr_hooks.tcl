# Layout hooks

# Repair slew and load on every net, the nets of ports under case analysis
# included, so that the scan enable gets its buffer tree
proc repair_design_all_nets {} {
  repair_design -case_ports
}

# Tell a notice about the kit's own Liberty from a finding about the design.
# The fast-corner Liberty lacks some XOR and XNOR timing groups, and the
# layout tool reports each such arc when timing starts.
proc is_library_notice {line} {
  return [string match {*STA-1122*the linked cell has no such group*} $line]
}

# Repair setup and hold on extracted wires, routing and extracting again
# after each round, and keep only the rounds that gain. With hold_missed
# set, hold repair pads only the ends under the margin and keeps no slack
# in hand at the others.
proc repair_routed {setup_margin hold_margin layers rules {hold_missed 0}} {
  lassign $layers bottom_layer top_layer
  set hold_args {}
  if {$hold_missed} {
    set hold_args [list -hold_missed_only]
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_args \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Repair hold at the ends under the margin alone. Left to itself, repair
# also pads ends that meet the margin, to keep slack in hand.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
