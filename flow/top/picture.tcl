# Top layout picture of a DEF

read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Show macros, cells and pins without the supply grid, which would hide
# them, and without the routing tracks. Below about 2,400 pixels across the
# viewer leaves the cells out.
set hidden {Tracks/* Nets/Power Nets/Ground Misc/Instances/names Misc/Instances/Pins}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options $::env(PICTURE_FILE)
