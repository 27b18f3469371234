# Crosstalk trial: twice the spacing on listed nets of a routed top

source flow/common/open.tcl
set ::clock_tree_built 1
read_cells
read_db $::env(START_DB)
read_constraints
set block [ord::get_db_block]

# Give each listed net the rule and drop its wires
create_ndr -name coupling_space -spacing {M2:M7 *2}
set handle [open $::env(NET_LIST)]
set names [split [string trim [read $handle]] "\n"]
close $handle
remove_fillers
global_route -start_incremental
set count 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "trial: no net $name"
    continue
  }
  assign_ndr -ndr coupling_space -net $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
puts "trial: $count nets given twice the spacing"

# Route them again, then fill
global_route -end_incremental
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $::env(STAGE_DIR) spacing.drc.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
save_stage final
