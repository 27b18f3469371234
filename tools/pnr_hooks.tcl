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
