# Parasitics and netlist of a stage

# Read the stage
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(DATABASE)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
puts "parasitics: read $::env(DATABASE), wires $::env(WIRES)"

# Extract routed wires, else estimate them from the routes or the placement
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
switch $::env(WIRES) {
  extracted {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(SPEF_FILE)
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $::env(SPEF_FILE)
  }
  placement {
    estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
  }
  default {
    error "unknown wire source $::env(WIRES)"
  }
}

# Write the netlist from the same database
write_verilog $::env(NETLIST_FILE)
puts "parasitics: wrote $::env(SPEF_FILE) and $::env(NETLIST_FILE)"
