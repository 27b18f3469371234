# Coupled parasitics of a routed level

# Read the cells' Liberty, which sets the units of the kit's resistances
foreach file $::env(LIBERTY) {
  read_liberty $file
}

# Read the level from its DEF
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(DEF_FILE)
puts "crosstalk: read $::env(DEF_FILE)"

# Add the model chip wires on the reserved M7 tracks
if {[info exists ::env(MODEL_WIRE_PREFIX)] && $::env(MODEL_WIRE_PREFIX) ne ""} {
  source [file join [file dirname [info script]] crosstalk_model_wires.tcl]
}

# Extract with the kit's rules and via resistances, as the hand-off does.
# The coupling capacitors are written out between the nets' nodes.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(SPEF_FILE)
puts "crosstalk: wrote $::env(SPEF_FILE)"
