# Comparator tile, scan shift mode
set clock_period 5000
set scan_enable 1
set port_drivers 1

source [file join [file dirname [info script]] iso_tile_common.sdc]
