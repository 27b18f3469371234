# Long data nets of the top

# Tell a register, memory or tile from logic that a path passes through
proc is_path_end {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

# Nets that a path from the start registers can reach before it ends
proc nets_after {starts} {
  set found [dict create]
  set front {}
  foreach inst $starts {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend front [$pin getNet]
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [$net getName]
      if {[dict exists $found $name] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set found $name $net
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [is_path_end $inst]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Nets that a path can take into the end registers' data pins
proc nets_before {ends} {
  set found [dict create]
  set front {}
  foreach inst $ends {
    set block [[$inst getMaster] isBlock]
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      if {$block ? ![regexp {^(clk|scan_|rst)} $name] : $name eq "D"} {
        lappend front [$pin getNet]
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [$net getName]
      if {[dict exists $found $name] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set found $name $net
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isOutputSignal] || [is_path_end $inst]} {
          continue
        }
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Instances whose names match a pattern
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Span of a net's pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach pin [$net getBTerms] {
    set box [$pin getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($dx + $dy) / $units}]
}

# The driving instance of a net, or an empty string for a port
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Give every long net of each group a driver of at least the least drive,
# and to those of the spaced groups the rule and the upper layers. Each
# group is named by the instances that launch it and those that capture
# it.
proc plan_long_nets {groups} {
  set rule [[ord::get_db_block] findNonDefaultRule $::env(LONG_NET_RULE)]
  if {$rule eq "NULL"} {
    create_ndr -name $::env(LONG_NET_RULE) -spacing $::env(LONG_NET_SPACING) -width $::env(LONG_NET_WIDTH)
  }
  set least_drive $::env(LONG_NET_DRIVE)
  set planned {}
  foreach {group launch capture spacing} $groups {
    set after [nets_after [insts_matching $launch]]
    set before [nets_before [insts_matching $capture]]
    set nets {}
    set upsized 0
    set length 0.0
    dict for {name net} $after {
      if {![dict exists $before $name]} {
        continue
      }
      set span [net_span $net]
      if {$span < $::env(LONG_NET_SPAN)} {
        continue
      }
      lappend nets $name
      set length [expr {$length + $span}]
      if {$spacing eq "spaced"} {
        assign_ndr -ndr $::env(LONG_NET_RULE) -net $name
      }

      # Drive the net with at least the least drive of its family
      set driver [net_driver $net]
      if {$driver eq "" || [is_path_end $driver]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(INV|BUF)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> family drive flavour]
          && $drive < $least_drive} {
        replace_cell [$driver getName] ${family}x${least_drive}_ASAP7_75t_$flavour
        incr upsized
      }
    }
    if {[llength $nets] && $spacing eq "spaced"} {
      keep_net_layers $nets $::env(LONG_NET_LAYERS)
    }
    lappend planned $nets
    puts [format "long nets: %-10s %-7s %4d nets of %4d in the group over %.0f um, %.0f um in all, %d drivers sized up" \
      $group $spacing [llength $nets] [dict size $before] $::env(LONG_NET_SPAN) $length $upsized]
  }
  return [concat {*}$planned]
}
