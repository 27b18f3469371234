# Picture of the routed tile

read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Show the signal layers over the cells, without tracks, fill and names
set hidden {Tracks/* Misc/Instances/names Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 480 {*}$options $::env(PICTURE_FILE)
