# Top global route

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/clock_report.tcl
source flow/top/modes.tcl
source flow/top/repair.tcl
source flow/top/long_nets.tcl
set ::clock_tree_built 1
open_stage $::env(START_STAGE)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Plan the long data nets of each group. The buses that run along the
# spine or cross a tile row take twice the spacing and the upper layers.
# The spine's own buses between the feeders, the tiles and the reduction
# are short and fill the spine, so they keep the default rule. Every long
# net gets a driver of at least the least drive.
set long_net_groups {
  candidate  u_cand_buffer.*       g_column*u_feeder.*  spaced
  threshold  u_threshold_sender.*  g_column*u_feeder.*  spaced
  read_data  u_part_buffer.*       g_column*u_feeder.*  spaced
  least_pt   u_threshold_sender.*  u_part_buffer.*      spaced
  tile_in    g_column*u_feeder.*   u_tile_*             default
  tile_out   u_tile_*              u_reduce.*           default
}
plan_long_nets $long_net_groups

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
with_coupling {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_hold $::env(HOLD_MARGIN)
}

# Repair hold in the shift mode as well. Hold repair keeps the setup slack
# of both modes, so this pads only paths that the functional mode leaves.
add_shift_mode
with_coupling {
  repair_hold $::env(SHIFT_HOLD_MARGIN)
}

# Plan the nets of new repeaters on long routes too
plan_long_nets $long_net_groups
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
