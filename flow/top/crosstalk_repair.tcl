# Top repair under the crosstalk bound

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/repair.tcl
source $::env(ECO_HOOKS)

set bound_step "crosstalk repair"
source flow/top/bound_session.tcl
report_bound before

# Note each cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with every wired cell in place: setup first, where the bound
# leaves it under the margin, then hold at the ends under the margin
repair_routed_setup $::env(SETUP_MARGIN)
with_hold_cells {
  repair_routed_hold_missed $::env(HOLD_MARGIN)
}
report_bound after

# Report the ends that still miss, at each scene
foreach scene $scenes {
  report_checks -path_delay min -corner $scene -slack_max 0 -group_path_count 20 -format end -digits 1
  report_checks -path_delay max -corner $scene -slack_max 0 -group_path_count 20 -format end -digits 1
}

# List the cells that are new, resized or moved, for the routing that follows
set changes [open $::env(BOUND_CHANGES) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  puts $changes $name
  incr count
}
close $changes
puts "crosstalk repair: $count cells added, resized or moved"
write_db $::env(BOUND_OUT_DB)
