# Top timing modes

# Time the shift mode beside the functional one, at both corners. The
# functional mode holds the scan enable low and gives the scan ports no
# budget, so only the shift mode times the paths from the scan inputs.
proc add_shift_mode {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_ss -mode shift -liberty $::env(LIBERTY_SLOW)
  define_scene shift_ff -mode shift -liberty $::env(LIBERTY_FAST)
  set_mode func
}
