# Functional ECO hooks

# Bring a changed netlist into the routed database. Cells that still serve
# keep their masters, places and wires, and new cells get a place near their
# pins, not yet a legal one.
proc take_netlist {file} {
  set nets [update_netlist $file]
  puts "eco: the netlist update gave $nets nets other pins"
}
