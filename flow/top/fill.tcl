# Top fill

source flow/common/open.tcl
set ::clock_tree_built 1
open_stage $::env(START_STAGE)

# Fill the gaps of every row and tie the fill to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage fill
