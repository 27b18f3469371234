# Scan flops and chains

# Find the scan twin of a plain flop: SDFHxN takes the place of DFFHQNxN in
# the same flavour. Both give QN, and SDFH with SE low stores D, so the swap
# keeps the function.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_listed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every plain flop for its scan twin, but for the listed ones
proc swap_scan_flops {enable_port unscanned} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || [is_listed [$inst getName] $unscanned]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# Stitch the scan flops into chains by location. The core is cut into as
# many strips as there are chains, each with an equal share of the flops,
# and each chain runs up its strip in bands, west to east and back.
proc stitch_scan_chains {chains in_port out_port band_height} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set band [expr {round($band_height * $units)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]

    # Order the strip in bands, alternating direction
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Link scan_in, the flops and scan_out
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach flop $ordered {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_output_port [$block findBTerm "$out_port\[$chain\]"] $previous
    puts "scan: chain $chain has [llength $ordered] flops"
  }
}

# Move an output port onto a net, removing the tie cell that held it
proc connect_output_port {port net} {
  set old [$port getNet]
  foreach pin [$old getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $port disconnect
  $port connect $net
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
