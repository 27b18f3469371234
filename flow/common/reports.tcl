# Stage reports

# Count the cells by threshold flavour, leaving out taps and fill
proc report_flavours {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  dict for {flavour count} $counts {
    puts [format "cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts [format "cells    %6d" $total]
}

# Write the timing and area reports of a stage
proc report_stage {name} {
  set folder [file join $::env(STAGE_DIR) reports]
  file mkdir $folder
  set prefix [file join $folder $name]
  report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $prefix.hold_ff.rpt
  report_checks -path_delay max -corner ss -group_path_count 200 -format end -digits 1 > $prefix.setup_ends.rpt
  file delete $prefix.summary.rpt
  foreach command {
    {report_worst_slack -digits 1}
    {report_tns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_design_area}
    {report_flavours}
  } {
    tee -file $prefix.summary.rpt -append $command
  }
}
