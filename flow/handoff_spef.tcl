# Hand-off parasitics of a routed level

# Read the routed level from its DEF, and the cells' Liberty, which sets
# the units that the kit's resistances are given in
foreach file $::env(LIBERTY_SLOW) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Extract with the kit's rules and its via resistances, as sign-off does.
# The layout tool's own extraction put about 9% more capacitance on the
# top's nets, which read back up to 12 ps short of sign-off's setup slack.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(SPEF_FILE)
