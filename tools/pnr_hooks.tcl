# Layout hooks

# Repair slew and load on every net, the nets of ports under case analysis
# included, so that the scan enable gets its buffer tree
proc repair_design_all_nets {} {
  repair_design -case_ports
}
