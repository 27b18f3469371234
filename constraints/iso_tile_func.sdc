# Comparator tile, functional mode
set clock_period 891
set scan_enable 0
set port_drivers 1

source [file join [file dirname [info script]] iso_tile_common.sdc]
