# Top views

read_db [file join $::env(STAGE_DIR) $::env(START_STAGE).odb]

# Write the abstract with its pins, the M7 supply straps among them, and the
# netlist without fill
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $::env(LEVEL).lef]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $::env(VIEW_DIR) $::env(LEVEL).v]
