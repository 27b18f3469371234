# Top timing under the crosstalk bound, on the routed wires

# Read the cells of both corners, and time each mode at each corner in a
# scene of its own, since the port budgets count from each corner's own
# nominal arrival
foreach file [concat $::env(LIBERTY_SLOW) $::env(LIBERTY_FAST)] {
  read_liberty $file
}
read_db $::env(BOUND_START_DB)
source $::env(PNR_HOOKS)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_dont_use $::env(DONT_USE)

# Read each mode's constraints with their port budgets against the ideal
# clock edge, then give the ports their settled budgets. With the tree
# taken as not built, the budgets' helper names no reference pin, so the
# settled budgets replace the written ones.
set ::clock_tree_built 0
set scenes {}
foreach mode {func shift} {
  foreach corner {ss ff} {
    set scene ${mode}_$corner
    lappend scenes $scene
    read_sdc -mode $scene constraints/iso_top_$mode.sdc
    set_mode $scene
    set_propagated_clock [all_clocks]
    source [file join $::env(BOUND_DIR) settled_$scene.tcl]
    set libraries [expr {$corner eq "ss" ? $::env(LIBERTY_SLOW) : $::env(LIBERTY_FAST)}]
    define_scene $scene -mode $scene -liberty $libraries
  }
}
set_mode func_ss
set ::clock_tree_built 1

# Read the bound: coupling twice on late paths and none on early paths
foreach scene $scenes {
  read_spef -corner $scene -max -keep_capacitive_coupling -coupling_reduction_factor 2 $::env(BOUND_SPEF)
  read_spef -corner $scene -min -keep_capacitive_coupling -coupling_reduction_factor 0 $::env(BOUND_SPEF)
}

proc report_bound {when} {
  set figures {}
  foreach scene $::scenes {
    lappend figures [format "%s %.1f/%.1f" $scene [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
  }
  puts "$::bound_step: $when, setup/hold in ps: [join $figures {, }]"
}
