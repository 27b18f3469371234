# Top global route

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/clock_report.tcl
source flow/top/modes.tcl
source flow/top/repair.tcl
set ::clock_tree_built 1
open_stage $::env(START_STAGE)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Route signals on M2 to M7 and the tree's trunks from M5 up, as the tree
# was built for, with some capacity kept back on each layer for the
# detailed router. The reserved M7 tracks carry routing blockages from the
# floorplan, so the router leaves them free.
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $::env(CLOCK_LAYER)-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $::env(LAYER_ADJUSTMENT)
set report_folder [file join $::env(STAGE_DIR) reports]
global_route -verbose -congestion_report_file [file join $report_folder global_route.congestion.rpt]

# Repair on the routed wires and update the routes of the changed nets
estimate_parasitics -global_routing
global_route -start_incremental
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design_top $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

# Repair hold in the shift mode as well. Hold repair keeps the setup slack
# of both modes, so this pads only paths that the functional mode leaves.
add_shift_mode
repair_hold $::env(SHIFT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_folder global_route.congestion.rpt]
check_placement

# Check antennas on the routes. The kit's LEF has no antenna rules and no
# diode cell, so this only confirms that nothing is left to repair.
check_antennas -report_file [file join $report_folder global_route.antenna.rpt]

# Report and save
estimate_parasitics -global_routing
report_stage global_route
report_clock_tree global_route
save_stage global_route
