# Top final database

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/clock_report.tcl
set ::clock_tree_built 1
open_stage $::env(START_STAGE)

# Check the routed design once more with the fill in place
set report_folder [file join $::env(STAGE_DIR) reports]
detailed_route -check_only -output_drc [file join $report_folder final.drc.rpt]
check_placement

# Save before extraction, which drops the router's patches
save_stage final

# Report on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
report_stage final
report_clock_tree final
