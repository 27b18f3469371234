# Port placement regions

# Gather registers into a region that other cells may share. Only registers
# keep their unit's name, and the logic between them follows. The regions
# guide global placement alone, and placement removes them before repair.
proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "regions: $name holds $members registers"
}

# Find a square of the core beside a port
proc beside_port {port reach} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set pin [$block findBTerm $port]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {round($reach * $units)}]
  set x_low [expr {max([$core xMin], min($x - $side / 2, [$core xMax] - $side))}]
  set y_low [expr {max([$core yMin], min($y - $side / 2, [$core yMax] - $side))}]

  # Slide the square sideways off any macro and its row halo
  set halo [expr {round(1.08 * $units)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set west [expr {[$macro xMin] - $halo}]
    set east [expr {[$macro xMax] + $halo}]
    if {$x_low < $east && $x_low + $side > $west && $y_low < [$macro yMax] && $y_low + $side > [$macro yMin]} {
      set x_low [expr {$x > ($west + $east) / 2 ? $east : $west - $side}]
    }
  }
  list $x_low $y_low [expr {$x_low + $side}] [expr {$y_low + $side}]
}

# Keep each ready and acknowledge register beside its port, with the copy of
# the reset synchronizer that gates it. The synchronizer's reset input comes
# from the east edge and would pull it away from the port, and the output
# budget leaves no time for that wire. Each ingest's frame error counter
# joins them beside the first flag's port: it counts from the port in the
# same cycle, and the register file's read of the count would otherwise pull
# it to the east end.
add_region candidate_port [beside_port {cand_data[63]} 20] \
  {u_cand_buffer.ready_q* u_cand_ready_reset_sync.* u_cand_buffer.frame_error*}
add_region particle_port [beside_port {part_data[63]} 20] \
  {u_part_ingest.ready_q* u_part_ready_reset_sync.* u_part_ingest.frame_error*}
add_region register_port [beside_port reg_ack 8] {u_reg_bridge.ack_register* u_ack_reset_sync.*}
