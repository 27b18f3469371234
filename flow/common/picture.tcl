# Layout picture of a DEF

read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Show cells and pins over the M5 straps, without rails and tracks
set hidden {Tracks/* Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Misc/Instances/names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(PICTURE_FILE)
