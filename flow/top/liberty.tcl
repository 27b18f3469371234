# Top timing view of one corner

# Read the cells, memories and tiles of this corner alone, so that the view
# takes no other corner's delays
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db [file join $::env(STAGE_DIR) $::env(START_STAGE).odb]

# Read the view constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Read the extraction of the hand-off SPEF. The layout tool's own put about
# 9% more capacitance on the nets, and its views read up to 21 ps apart
# from flat timing on the hand-off SPEF.
read_spef $::env(VIEW_SPEF)

# Time the inputs of a gate that carry one signal one at a time, as
# sign-off's timer does, so that the view agrees with flat timing
source $::env(TIMER_HOOKS)
time_inputs_one_by_one

# Write the view
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(VIEW_FILE)

# Report the worst slack inside the level at this corner
set report [file join $::env(STAGE_DIR) reports view_$corner.slack.rpt]
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
