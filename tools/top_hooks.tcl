# Top layout hooks

# Repair slew and load on every net, as repair_design_all_nets does, with
# a slew margin in percent kept in hand for what routing adds
proc repair_design_margin {slew_margin} {
  repair_design -case_ports -slew_margin $slew_margin
}

# Repair hold at the ends under the margin alone. Left to itself, repair
# also pads ends that meet the margin, to keep slack in hand.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair setup and hold on extracted wires as repair_routed does, with hold
# repair at the ends under the margin alone
proc repair_routed_missed {setup_margin hold_margin layers rules} {
  lassign $layers bottom_layer top_layer
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Leave out the layout tool's cures for noise on nets into or over hardened
# blocks, resets among them. No limit of the specification asks for them,
# sign-off has no crosstalk analysis, and at the top they buffered about
# 8,000 nets over the tiles at global route. Slew and load limits still
# hold. The setting is kept in the database.
proc skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Keep nets to a range of routing layers, which the routers and repairs
# hold to and which nets behind new buffers take over
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers {*}$nets
}
