# Hand-off constraints of a routed level at one corner

# Read the level as sign-off times it: this corner's cells alone, the final
# DEF and the hand-off extraction, all before the constraints. Each port
# budget counts from the register nearest the mean clock arrival, which
# sign-off picks anew in each one-corner session, and the written
# constraints must name the register that it picks at this corner.
foreach file $::env(LIBERTY_$::env(HANDOFF_CORNER)) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the constraints as the timer holds them
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
