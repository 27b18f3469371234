# Top scan chain order by clock leaf

# Find where a chain goes on from a net: the scan input of a flop, a tile's
# scan input or a scan output port, through any buffers and inverters on
# the way. Give
# back its kind and the load pin on the net itself that leads there.
proc chain_next {net} {
  set queue {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend queue [list $pin $pin]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      return [list port $port $port]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry pin first
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SI" && [is_scan_flop $inst]} {
      return [list flop $pin $first]
    }
    if {[string match scan_in* $name] && [[$inst getMaster] isBlock]} {
      return [list tile $pin $first]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach port [$output getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        return [list port $port $first]
      }
    }
    foreach next [$output getITerms] {
      if {![$next isOutputSignal]} {
        lappend queue [list $next $first]
      }
    }
  }
  return ""
}

# Remove buffers and inverters that drive nothing, and the nets behind them.
# The spare cells are under a don't-touch and stay.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Order the top's part of each chain by the clock net at the flops. Each
# chain keeps its flops, so chain lengths stay, and each leaf's flops follow
# one another in their old order, from where the first of them stood. A
# link inside one leaf then has only the leaf's own wire between launch and
# capture clock, and needs no hold delay.
proc order_chains_by_clock {in_port} {
  set block [ord::get_db_block]
  set links 0
  set leaves 0
  foreach port [$block getBTerms] {
    if {![string match "$in_port\\\[*" [$port getName]]} {
      continue
    }
    set flops {}
    set next [chain_next [$port getNet]]
    set head ""
    while {[lindex $next 0] eq "flop"} {
      set inst [[lindex $next 1] getInst]
      if {$head eq ""} {
        set head [[$inst findITerm SI] getNet]
      }
      lappend flops $inst
      set next [chain_next [[$inst findITerm QN] getNet]]
    }
    if {$next eq "" || [llength $flops] == 0} {
      error "scan order: chain from [$port getName] has no end"
    }

    # Gather the flops of each clock net at the place of its first flop.
    # The last flop stays last, since the pin after it may sit behind a
    # buffer that also drives the flop's functional loads.
    set last [lindex $flops end]
    set order {}
    set members [dict create]
    foreach inst [lrange $flops 0 end-1] {
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $members $clock]} {
        lappend order $clock
      }
      dict lappend members $clock $inst
    }
    set ordered {}
    foreach clock $order {
      lappend ordered {*}[dict get $members $clock]
    }
    lappend ordered $last

    # Link the flops again. Only scan inputs move, so no functional load
    # changes its driver. A link may lose the inverters that repair put on
    # it, and the chain flush counts the inversions that it finds.
    set previous $head
    foreach inst $ordered {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr links [llength $ordered]
    incr leaves [llength $order]
    puts "scan order: [$port getName] has [llength $ordered] flops on [llength $order] clock nets"
  }
  set removed [remove_dead_buffers]
  puts "scan order: $links flops on $leaves clock nets, $removed buffers left without loads removed"
}
