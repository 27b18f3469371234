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

# Place the M6 pairs at an eighth of the pitch of the chip's feed rows,
# which cross the die at four evenly spaced rows. The pair is 0.384 um
# centre to centre, with VSS below and VDD above the row, so that both nets
# have M6 to M7 via stacks within 0.25 um of every row, where the chip's M8
# straps land. At a ninth, a VSS strap lay on the north tiles' pin edge
# and the router left shorts there.
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set core_y [expr {[[$block getCoreArea] yMin] / $units}]
set die_height [expr {[[$block getDieArea] dy] / $units}]
set feed_pitch [expr {$die_height / 4}]
set m6_pitch [expr {$feed_pitch / 8}]
set m6_width 0.288
set m6_gap 0.096
set m6_first [expr {fmod($feed_pitch / 2 - ($m6_width + $m6_gap) / 2, $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_gap -pitch $m6_pitch \
  -offset [expr {$m6_first - $core_y}] -snap_to_grid

# Keep the M7 straps in the free tracks. The reserved tracks are 0 to 15 of
# each group of 48 from the die's west edge. A pair of 0.544 um straps, VSS
# on track 22 and VDD on track 38, sits in every third group. It takes 22
# of every 96 free tracks and carries the SRAM strip's current to the
# northern feed row.
set m7_pitch 0.064
set m7_group [expr {48 * $m7_pitch}]
set m7_width 0.544
set m7_first [expr {0.016 + 22 * $m7_pitch}]
set m7_gap [expr {16 * $m7_pitch - $m7_width}]
set core_x [expr {[[$block getCoreArea] xMin] / $units}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch [expr {3 * $m7_group}] \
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
