# Tile abstract

read_db [file join $::env(STAGE_DIR) $::env(START_STAGE).odb]

# Write the pins, the M5 supply straps among them, and the obstructions
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
