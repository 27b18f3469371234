# Crosstalk trial: repair on the routed wires after new spacing

source flow/common/open.tcl
source flow/top/repair.tcl
set ::clock_tree_built 1
read_cells
read_db $::env(START_DB)
read_constraints

# Repair the ends that miss, as at the top's own routing, then fill again
remove_fillers
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
with_hold_cells {
  repair_routed_missed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(ROUTING_LAYERS) $rules
}
filler_placement $::env(FILL_CELLS)
global_connect
save_stage final
