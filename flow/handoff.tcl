# Hand-off views of a routed level

source flow/common/open.tcl
set ::clock_tree_built 1
open_stage final
set folder $::env(HANDOFF_DIR)
set level $::env(LEVEL)

# Write the netlist and the constraints as the timer holds them
write_verilog [file join $folder $level.v]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file join $folder ${level}_$::env(HANDOFF_MODE).sdc]
