# Top repair steps

source $::env(TOP_HOOKS)

# Let repair take the delay cells while it pads hold. The kit's narrow
# cells are barred for pin access, and these are among them, but a delay
# cell pads as much as two to four buffers in the same rows.
proc with_hold_cells {body} {
  set cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $cells
  uplevel 1 $body
  set_dont_use $cells
}

proc repair_hold {margin} {
  with_hold_cells {
    repair_hold_missed $margin
  }
}

# Repair slew and load with some slew in hand. The scan enable is held by
# case analysis in both modes, so the timer gives its tree no edges, and
# with the case in place routing once took 35 scan enable pins to 389 ps
# against the limit of 320 ps. Take the case off while repair runs.
proc repair_design_top {slew_margin} {
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  repair_design_margin $slew_margin
  set_case_analysis 0 $enable
}
