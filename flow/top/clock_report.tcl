# Top clock reports

# Write skew and insertion delay of both clocks at each corner, the spread
# of the registers' clock arrival about their mean, and the arrival at the
# memories' and tiles' clock pins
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

  # Register clock pins, macros and clock gates aside
  set file [open $prefix.clock.rpt a]
  foreach clock {clk reg_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    puts $file [format "Registers of %s: %d, late arrival %.1f to %.1f, early %.1f to %.1f, mean at ss %.1f, at ff %.1f" \
      $clock [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [mean_clock_arrival $clock ss] [mean_clock_arrival $clock ff]]
  }

  # Macro clock pins, at the late and the early corner
  puts $file "Macro clock pins: late and early rise arrival"
  foreach master {fakeram7_64x256 iso_tile} {
    foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
      set pin [get_pins -of_objects $inst -filter "direction == input && is_clock"]
      puts $file [format "  %-40s %7.1f %7.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  close $file
}
