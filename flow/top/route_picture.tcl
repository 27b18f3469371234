# Picture of the routed top

read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Show the signal layers over the macros, without the supply grid, tracks,
# fill and names
set hidden {Tracks/* Nets/Power Nets/Ground Misc/Instances/names Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
