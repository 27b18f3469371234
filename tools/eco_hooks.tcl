# Timing ECO hooks

# Repair a routed database without moving the cells that are wired already
# and without placing the die again
proc repair_routed_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}

proc repair_routed_hold {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_placing_again
}

proc repair_routed_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}
