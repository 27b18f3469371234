# Tile clock tree

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/tile/clock_report.tcl
open_stage $::env(START_STAGE)

# Estimate clock wires on the tree's layer
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Build the tree with bounded skew. The clock gates get branches of their
# own, balanced against the free registers. Every net above the leaves
# takes the tree builder's rule of twice the spacing, which halves its
# coupling to the neighbours.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_SKEW) -max_sink_slew $::env(CLOCK_SINK_SLEW) -apply_ndr $::env(CLOCK_RULE_LEVELS)
set_propagated_clock [all_clocks]
report_cts -out_file [file join $::env(STAGE_DIR) reports cts.tree.rpt]

# Read the constraints again on the built tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

# Repair slew and load, then setup at SS and hold at SS and FF
repair_design_all_nets
with_coupling {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
save_stage cts
