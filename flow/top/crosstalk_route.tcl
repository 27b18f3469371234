# Top routing after the repair under the crosstalk bound

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/clock_report.tcl
set ::clock_tree_built 1
read_cells
read_db $::env(BOUND_START_DB)
read_constraints
set block [ord::get_db_block]

# Find the cells that the repair added, resized or moved
set changed {}
set changed_names [dict create]
set names [split [string trim [read [open $::env(BOUND_CHANGES)]]] "\n"]
foreach name [lsort -unique $names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}

# Legalize the changed cells alone, every other cell locked, so that the
# wires already routed stay valid
global_route -start_incremental
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {![dict exists $changed_names [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "crosstalk route: [llength $changed] cells added, resized or moved"
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# Connect the pins of every changed cell again, so that the router takes
# their nets as changed, and drop those nets' wires
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "crosstalk route: [dict size $nets] nets routed again"
global_route -end_incremental
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set report_folder [file join $::env(STAGE_DIR) reports]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $report_folder $::env(BOUND_OUT_STAGE).drc.rpt]
check_antennas -report_file [file join $report_folder $::env(BOUND_OUT_STAGE).antenna.rpt]
save_stage $::env(BOUND_OUT_STAGE)

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
report_stage $::env(BOUND_OUT_STAGE)
report_clock_tree $::env(BOUND_OUT_STAGE)
