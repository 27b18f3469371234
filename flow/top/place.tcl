# Top placement

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/top/scan_chains.tcl
source flow/top/repair.tcl
open_stage floorplan

# Route signals and the clock on M2 to M7
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Leave the layout tool's noise cures out of this and every later step
skip_noise_cures

# Place for timing, but keep none of the buffers that the placer adds on
# the way: repair buffers afterwards where the final places need it. Kept,
# they were 11,800 buffers in release 1.0, a fifth of the top's cells.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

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

# Repair slew, load and setup at the slow corner. The fanout cap serves
# the scan enable, on which repair once left one buffer driving 323 pins.
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design_top $::env(SLEW_MARGIN)
repair_timing -setup
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage place
save_stage place

# Route globally to read the congestion, without keeping the routes
global_route -verbose -allow_congestion -congestion_report_file [file join $::env(STAGE_DIR) reports place.congestion.rpt]
