# Top power grid

# Join the supply pins of cells, memories and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps wherever there is no tile, M6 straps over
# the whole die and M7 straps as the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.352 -pitch 5.4 -offset 1.2 -snap_to_grid

# Keep the M7 straps in the free tracks. The reserved tracks are 0 to 15 of
# each group of 48 from the die's west edge; a pair of straps sits on tracks
# 20 and 28 of every fourth group, which leaves over 80% of the free tracks
# to the signals that cross the tile rows.
set m7_pitch 0.064
set m7_group [expr {48 * $m7_pitch}]
set m7_width 0.288
set m7_first [expr {0.016 + 20 * $m7_pitch}]
set m7_gap [expr {8 * $m7_pitch - $m7_width}]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDefUnits])}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch [expr {4 * $m7_group}] \
  -offset [expr {$m7_first - $core_x}]

# Join the layers. The M6 to M7 cuts are spread to the deck's via spacing,
# which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Land the M5 straps on the memories' M4 supply stripes
define_pdn_grid -name memory -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_connect -grid memory -layers {M4 M5}

# Land the M6 straps on the tiles' M5 supply pins
define_pdn_grid -name tile -macro -cells iso_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
