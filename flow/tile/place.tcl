# Tile placement

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
open_stage floorplan

# Route signals and the clock on the tile's layers
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains on the first placement
stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out 1.08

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
