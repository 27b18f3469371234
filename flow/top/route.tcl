# Top detailed route

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/clock_report.tcl
source flow/top/repair.tcl
set ::clock_tree_built 1
open_stage $::env(START_STAGE)

# Route on the layers of the global route
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set report_folder [file join $::env(STAGE_DIR) reports]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $report_folder route.drc.rpt]

# Repair setup and hold on the extracted wires with coupling in the timing,
# routing again what changes
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
with_hold_cells {
  with_coupling {
    repair_routed_missed $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) $::env(ROUTING_LAYERS) $rules
  }
}

# Check antennas on the routed wires
check_antennas -report_file [file join $report_folder route.antenna.rpt]

# Save before extraction, which drops the router's patches
save_stage route

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_stage route
report_clock_tree route
