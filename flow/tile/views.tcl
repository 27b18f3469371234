# Tile timing view of one corner

# Read the cells of this corner alone, so that the view takes no other
# corner's delays
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db [file join $::env(STAGE_DIR) $::env(START_STAGE).odb]

# Read the view constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Read OpenROAD's extraction, which the top's views, the hand-off SPEF and
# sign-off use too. The layout tool's own put about 9% more capacitance on
# the nets. A view under the crosstalk bound takes the coupling twice on
# late paths and not at all on early paths, so that its input constraints
# carry the tree's insertion as the bound reads it.
if {$::env(VIEW_BOUND)} {
  read_spef -max -keep_capacitive_coupling -coupling_reduction_factor 2 $::env(VIEW_SPEF)
  read_spef -min -keep_capacitive_coupling -coupling_reduction_factor 0 $::env(VIEW_SPEF)
} else {
  read_spef $::env(VIEW_SPEF)
}

# Write the view
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(VIEW_FILE)

# Report the tree at this corner: latency, skew and the slowest edge at a
# register clock pin
set report [file join $::env(STAGE_DIR) reports view_[expr {$::env(VIEW_BOUND) ? "bound_" : ""}]$corner.clock.rpt]
file delete $report
tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_clock_skew -digits 1}
set slowest 0.0
foreach pin [all_registers -clock_pins] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
set message [format "slowest register clock pin edge at %s: %.1f ps" $corner $slowest]
tee -file $report -append [list puts $message]
