# Open a stage

# Read the cells at the slow and fast corners
proc read_cells {} {
  define_corners ss ff
  foreach file $::env(LIBERTY_SLOW) {
    read_liberty -corner ss $file
  }
  foreach file $::env(LIBERTY_FAST) {
    read_liberty -corner ff $file
  }
}

# Read the netlist of synthesis
proc open_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach file $::env(CELL_LEFS) {
    read_lef $file
  }
  read_cells
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  read_constraints
}

# Read the database of an earlier stage
proc open_stage {name} {
  read_cells
  read_db [file join $::env(STAGE_DIR) $name.odb]
  read_constraints
}

proc read_constraints {} {
  source $::env(PNR_HOOKS)
  read_sdc $::env(SDC_FILE)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_dont_use $::env(DONT_USE)
}

# Write the database, a DEF and the netlist of a stage
proc save_stage {name} {
  write_db [file join $::env(STAGE_DIR) $name.odb]
  write_def [file join $::env(STAGE_DIR) $name.def]
  write_verilog [file join $::env(STAGE_DIR) $name.v]
}
