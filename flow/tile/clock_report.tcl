# Clock tree reports

# Write skew and insertion delay of a stage at each corner
proc report_clock_tree {name} {
  set prefix [file join $::env(STAGE_DIR) reports $name]
  file delete $prefix.clock.rpt
  foreach corner {ss ff} {
    foreach command [list \
      "report_clock_skew -corner $corner -digits 1" \
      "report_clock_skew -hold -corner $corner -digits 1" \
      "report_clock_latency -corner $corner -digits 1"] {
      tee -file $prefix.clock.rpt -append $command
    }
  }
}
