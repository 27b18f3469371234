# Top placement

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/top/scan_chains.tcl
open_stage floorplan

# Route signals and the clock on M2 to M7
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains on the first placement
stitch_top_chains scan_in scan_out reg_clk 1.08

# Release the port regions once their registers are placed. Buffers that
# repair adds on their nets would join a region and be legalized into it,
# however far away they were placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports. The scan enable is held by case analysis, so the port
# buffers leave it out: give it a buffer of its own, and let repair build its
# tree.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# Repair slew, load and setup at the slow corner
estimate_parasitics -placement
repair_design_all_nets
repair_timing -setup
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage place
save_stage place

# Route globally to read the congestion, without keeping the routes
global_route -verbose -allow_congestion -congestion_report_file [file join $::env(STAGE_DIR) reports place.congestion.rpt]
