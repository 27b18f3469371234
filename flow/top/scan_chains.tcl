# Top scan chains

# Find the clock port behind a flop's clock pin, through clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Order flops in bands of the given height, alternating direction
proc order_in_bands {flops band} {
  set ordered {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  lmap flop $ordered { lindex $flop 2 }
}

# Link a list of scan flops after a net, and give back the last output
proc link_flops {previous flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# Hang a tile's chains one after another behind a net
proc link_tile {previous tile} {
  set block [ord::get_db_block]
  set chains [llength [lsearch -all [lmap pin [$tile getITerms] { [$pin getMTerm] getName }] {scan_in*}]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$tile findITerm "scan_in\[$chain\]"]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    remove_dead_tie $old
    set output [$tile findITerm "scan_out\[$chain\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$tile getName]_scan_out_$chain"]
      $output connect $previous
    }
  }
  return $previous
}

# Remove a tie cell whose net has no load left
proc remove_dead_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend ties [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the compute flops into one chain per tile and the register port's
# flops into a chain of their own. The compute flops are cut into strips
# west to east, one for each tile in column order, and each chain runs
# through its strip in bands and then through its tile's chains.
proc stitch_top_chains {in_port out_port register_clock band_height} {
  set block [ord::get_db_block]
  set band [expr {round($band_height * [$block getDefUnits])}]

  set compute {}
  set register {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {[clock_port_of $inst] eq $register_clock} {
      lappend register $entry
    } else {
      lappend compute $entry
    }
  }

  set tiles {}
  foreach inst [$block getInsts] {
    if {[regexp {u_tile_(\d)_(\d)$} [$inst getName] -> half column]} {
      lappend tiles [list $column $half $inst]
    }
  }
  set tiles [lsort -integer -index 1 $tiles]
  set tiles [lsort -integer -index 0 $tiles]

  set compute [lsort -integer -index 0 $compute]
  set total [llength $compute]
  set chains [llength $tiles]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $compute [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set flops [order_in_bands $strip $band]
    set last [link_flops [[$block findBTerm "$in_port\[$chain\]"] getNet] $flops]
    set tile [lindex $tiles $chain 2]
    set last [link_tile $last $tile]
    connect_output_port [$block findBTerm "$out_port\[$chain\]"] $last
    puts "scan: chain $chain has [llength $flops] flops and the chains of [$tile getName]"
  }

  set flops [order_in_bands $register $band]
  set last [link_flops [[$block findBTerm "$in_port\[$chains\]"] getNet] $flops]
  connect_output_port [$block findBTerm "$out_port\[$chains\]"] $last
  puts "scan: chain $chains has [llength $flops] flops of $register_clock"
}
