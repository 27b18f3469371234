# Top clock tree

source flow/common/open.tcl
source flow/common/reports.tcl
source flow/top/clock_report.tcl
source flow/common/scan.tcl
source flow/top/scan_order.tcl
source flow/top/repair.tcl
source flow/top/port_clock.tcl
open_stage $::env(START_STAGE)
set block [ord::get_db_block]

# Estimate clock wires on the tree's layer
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Take the memories' clock pins off the clock net. The tree builder would
# put them on a macro tree of their own with the tiles, ahead of the
# registers that write them, and each of their 1,280 inputs needs 50 ps of
# hold even so.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_pins] memory clock pins taken off the tree"

# Build the trees with bounded skew. The tiles are sinks with their own
# insertion delay, which the registers are balanced against. Every net
# above the leaves takes the tree builder's rule of twice the spacing,
# which halves its coupling to the neighbours. The leaves, the nets into
# the tiles among them, keep the default rule, since the tiles' clock pins
# are single M5 tracks.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_SKEW) -max_sink_slew $::env(CLOCK_SINK_SLEW) -apply_ndr $::env(CLOCK_RULE_LEVELS)
report_cts -out_file [file join $::env(STAGE_DIR) reports cts.tree.rpt]

# Buffer the register port's clock if the tree builder left it without a
# tree, as it may for a clock of few registers
set register_clock [[$block findBTerm reg_clk] getNet]
if {[llength [$register_clock getITerms]] > 1} {
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [$register_clock getName] \
    -buffer_name reg_clk_root -net_name reg_clk_tree
  puts "cts: reg_clk buffered at its port"
}

# Give the register port's clock from its port to the buffer the rule of
# the compute clock's root
set root_rule [[[$block findBTerm clk] getNet] getNonDefaultRule]
if {$root_rule eq "NULL"} {
  error "cts: the compute clock's root net carries no rule"
}
set register_root [[$block findBTerm reg_clk] getNet]
if {[$register_root getNonDefaultRule] eq "NULL"} {
  assign_ndr -ndr [$root_rule getName] -net [$register_root getName]
  puts "cts: reg_clk root net given rule [$root_rule getName]"
}

# Time the built tree, with the port budgets counted from the registers'
# mean clock arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

# Find the leaf nets of the register tree: nets driven by a tree buffer
# that reach register clock pins
proc register_leaf_nets {buffers} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "CLK" \
          && [regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [[[$driver getInst] getMaster] getName] in $buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Net that drives a tree buffer's input, and its late arrival there
proc tree_input {buffer} {
  set net [[$buffer findITerm A] getNet]
  return [list $net [get_property [get_pins [$buffer getName]/A] arrival_max_rise]]
}

# Give each memory its own tree buffer, fed from the branch of the nearest
# leaf buffer of the register tree, so that the memory takes its clock with
# the registers around it. Each of its 1,280 inputs needs 50 ps of hold, so
# the buffer hangs from the first net up that branch which the clock
# reaches the given lead before the leaf's input: the inputs then meet hold
# by arrival, and the read data leaves as much earlier. The pin loads as
# much as 40 flops do, and on a register leaf it would slow the edges there.
set lead $::env(MEMORY_CLOCK_LEAD)
set leaves [register_leaf_nets $::env(CLOCK_BUFFERS)]
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest [$driver getInst]
        set nearest_distance $distance
      }
    }
  }
  lassign [tree_input $nearest] branch leaf_arrival
  set feed $nearest
  while {1} {
    set driver ""
    foreach other [$branch getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CLOCK_BUFFERS)} {
      break
    }
    set arrival [lindex [tree_input $driver] 1]
    set feed $driver
    set branch [[$driver findITerm A] getNet]
    if {$arrival <= $leaf_arrival - $lead} {
      break
    }
  }
  set macro [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "${macro}_clock_buffer"]
  set net [odb::dbNet_create $block "${macro}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s fed from the input of %s, %.1f ps ahead of the input of %s" $macro [$feed getName] \
    [expr {$leaf_arrival - [get_property [get_pins [$feed getName]/A] arrival_max_rise]}] [$nearest getName]]
}
global_connect

# Give the candidate port's registers their own branch
if {$::env(PORT_CLOCK_REGISTERS) ne ""} {
  build_port_branch clk
  global_connect
}

# Order the scan chains by clock net, now that the leaves are known
order_chains_by_clock scan_in

# Read the constraints again on the built tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement
report_clock_tree cts_built

# Repair slew and load, then setup at SS and hold at SS and FF with
# coupling in the timing
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design_top $::env(SLEW_MARGIN)
with_coupling {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_hold $::env(HOLD_MARGIN)
}
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
save_stage cts
