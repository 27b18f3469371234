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
# after each round, and keep only the rounds that gain
proc repair_routed {setup_margin hold_margin layers rules} {
  lassign $layers bottom_layer top_layer
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Run repairs with the layout tool's crosstalk terms in its timing: late
# edges slow and early edges speed up by each net's share of coupling and
# the neighbours whose windows meet them. The fitted terms and the layout
# parts of the aim stay off, so that nominal timing is otherwise the
# sign-off's, and the aim ends with the body.
proc with_coupling {body} {
  set_signoff_parts -layout 0 -fitted_terms 0
  set_signoff_aim -coupling 2 -share 1 -early 1 -ports 0
  uplevel 1 $body
  set_signoff_aim -off
}
