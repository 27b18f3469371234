# Tile global route

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/tile/clock_report.tcl
set ::clock_tree_built 1
open_stage $::env(START_STAGE)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Route signals and the clock on the tile's layers, with some capacity kept
# back on each for the detailed router
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $::env(LAYER_ADJUSTMENT)
set report_folder [file join $::env(STAGE_DIR) reports]
global_route -verbose -congestion_report_file [file join $report_folder global_route.congestion.rpt]

# Repair on the routed wires, with coupling in the timing, and update the
# routes of the changed nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all_nets
with_coupling {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_folder global_route.congestion.rpt]
check_placement

# Check antennas on the routes
check_antennas -report_file [file join $report_folder global_route.antenna.rpt]

# Report and save
estimate_parasitics -global_routing
report_stage global_route
report_clock_tree global_route
save_stage global_route
