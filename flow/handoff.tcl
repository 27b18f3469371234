# Hand-off netlist of a routed level

source flow/common/open.tcl
set ::clock_tree_built 1
open_stage final
write_verilog [file join $::env(HANDOFF_DIR) $::env(LEVEL).v]
