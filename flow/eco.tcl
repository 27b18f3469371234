# Timing ECO on the routed database

source flow/common/open.tcl
source flow/common/reports.tcl
set ::clock_tree_built 1
open_stage $::env(START_STAGE)
source $::env(ECO_HOOKS)

# Time on the sign-off's own extraction of this database
foreach corner {ss ff} {
  set spef [file join $::env(ECO_PARASITICS) [string toupper $corner].spef]
  if {![file exists $spef]} {
    puts "eco: FAIL  no parasitics at $spef; run the sign-off on this database first"
    exit 1
  }
  read_spef -corner $corner $spef
}

proc report_slacks {when} {
  set setup [worst_slack -max -corner ss]
  set hold_ss [worst_slack -min -corner ss]
  set hold_ff [worst_slack -min -corner ff]
  puts [format "eco: %s  setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    $when $setup $hold_ss $hold_ff]
  return [list $setup [expr {min($hold_ss, $hold_ff)}]]
}

lassign [report_slacks before] setup_slack hold_slack
if {$setup_slack >= $::env(SETUP_MARGIN) && $hold_slack >= $::env(HOLD_MARGIN)} {
  puts "eco: every path meets its margin, so the database is saved unchanged"
  save_stage eco
  exit 0
}

# Note each cell's master, place and status, then take the fill out
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

# Repair with the wires kept, setup first. Cells stay where they are and the
# die is not placed again, since their wires are already routed.
global_route -start_incremental
repair_routed_setup $::env(SETUP_MARGIN)
repair_routed_hold $::env(HOLD_MARGIN)

# Legalize the new, resized and moved cells only. Every other cell is locked,
# so that its wires stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 2]
  }
}

# Drop the wires of every net on a changed cell, so that both routers take
# them again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental

# Route the changed nets, then fill and tie to the supplies again
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set report_folder [file join $::env(STAGE_DIR) reports]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $report_folder eco.drc.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage eco

# Report on the flow's extraction, since the sign-off's no longer fits
extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
report_slacks after
report_stage eco
