# Top hold buffers, power and clock arrival by group

define_corners ss ff tt
foreach corner {ss ff tt} variable {LIBERTY_SS LIBERTY_FF LIBERTY_TT} {
  foreach file $::env($variable) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
puts "budget: read $::env(DATABASE)"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_propagated_clock [all_clocks]
switch $::env(WIRES) {
  extracted {
    extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  placement {
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
    estimate_parasitics -placement
  }
  default {
    error "budget: unknown wires $::env(WIRES)"
  }
}
puts "budget: wires $::env(WIRES)"
set out [open $::env(OUT_FILE) w]

# Cell kinds by master name
proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}
proc is_register {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

# Follow buffers forward from a net to the pins where they end
proc sinks_of {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $pin
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found $port
      }
    }
  }
  return $found
}

# Follow buffers back from a net to the pin or port that drives it
proc source_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return $port
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return $driver
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  error "budget: buffer chain without end at [$net getName]"
}

# Clock of a register, by the timer
proc register_clock {inst} {
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk}} {
      continue
    }
    set sta_pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
    if {$sta_pin ne ""} {
      set clocks [get_property $sta_pin clocks]
      if {[llength $clocks] > 0} {
        return [get_name [lindex $clocks 0]]
      }
    }
  }
  return ""
}

# Group of one hold buffer, by where its chain starts and ends
proc hold_group {inst} {
  set input ""
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      set input [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      set output [$pin getNet]
    }
  }
  set ends [sinks_of $output]
  set start [source_of $input]
  set scan_ends 0
  foreach end $ends {
    if {[string match "*dbITerm*" $end] && [[$end getMTerm] getName] eq "SI"} {
      incr scan_ends
    }
  }
  if {$scan_ends > 0 && $scan_ends == [llength $ends]} {
    return scan_shift
  }
  foreach end $ends {
    if {[string match "*dbITerm*" $end] && [[[$end getInst] getMaster] getName] eq "fakeram7_64x256"} {
      return memory_inputs
    }
  }
  if {$start ne "" && [string match "*dbBTerm*" $start]} {
    switch -glob -- [$start getName] {
      part_* { return particle_ingest }
      cand_* { return candidate_port }
      reg_* { return register_port }
      scan_* { return scan_shift }
    }
  }
  foreach end $ends {
    if {[string match "*dbITerm*" $end] && [is_register [[$end getInst] getMaster]] \
        && [register_clock [$end getInst]] eq "reg_clk"} {
      return register_port
    }
  }
  foreach end $ends {
    if {[string match "*dbITerm*" $end] && [string match "u_tile_*" [[$end getInst] getName]]} {
      return tile_inputs
    }
  }
  if {$start ne "" && [string match "*dbITerm*" $start] && [string match "u_tile_*" [[$start getInst] getName]]} {
    return tile_outputs
  }
  return other
}

# Hold buffers by group
set groups {particle_ingest candidate_port memory_inputs register_port scan_shift tile_inputs tile_outputs other}
set hold_count [dict create]
foreach group $groups {
  dict set hold_count $group 0
}
set hold_names [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set group [hold_group $inst]
    dict incr hold_count $group
    dict set hold_names [$inst getName] $group
  }
}
set total 0
foreach group $groups {
  puts $out "hold_buffers $group [dict get $hold_count $group]"
  incr total [dict get $hold_count $group]
}
puts $out "hold_buffers total $total"
puts "budget: $total hold buffers"

# Cells without taps, end caps, fill and decaps
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst getName] eq "" \
      || [string match "PHY_EDGE*" [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
}
puts $out "cells placed $cells"

# Clock arrival at the registers of each port and at the memories: the late
# arrival at SS and the early one at FF, as the timer has them with derates
proc arrival_figures {label pins} {
  global out
  if {[llength $pins] == 0} {
    puts $out "arrival $label none"
    return
  }
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set count [llength $late]
  puts $out [format "arrival %s %d %.1f %.1f %.1f %.1f %.1f %.1f" $label $count \
    [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::max {*}$early]]
}

# Register clock pins of a set of cells
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers at each port, and the memories and tiles
set port_groups {
  particle_ingest input {part_valid part_data[*]}
  candidate_port input {cand_valid cand_data[*]}
  result_port output {res_*}
  ready_outputs output {part_ready cand_ready}
  register_port_inputs input {reg_req reg_write reg_addr[*] reg_wdata[*]}
  register_port_outputs output {reg_ack reg_rdata[*]}
}
foreach {label direction patterns} $port_groups {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set cells [get_cells -quiet -of_objects [get_pins -quiet $pins]]
  arrival_figures $label [clock_pins $cells]
}
foreach clock {clk reg_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni {fakeram7_64x256 iso_tile} && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  arrival_figures registers_$clock $pins
}
arrival_figures memories [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "is_clock"]
arrival_figures tiles [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == iso_tile"] -filter "is_clock"]

# Power group of one instance
proc power_group {inst} {
  global hold_names
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "iso_tile"} {
    return tiles
  }
  if {$name eq "fakeram7_64x256"} {
    return memories
  }
  if {[dict exists $hold_names [$inst getName]]} {
    return hold_buffers
  }
  if {[is_register $master]} {
    return registers
  }
  if {[string match ICG* $name]} {
    return clock_tree
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  return other_logic
}

# Power at TT on the workload's activity: a table of pin and port names, in
# transitions per second and duty, as the sign-off's activity run writes it.
# Pins that it does not name, such as those of cells that this layout added,
# take the activity that the timer carries through from their inputs.
proc read_activity {file} {
  set table [dict create]
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set table $name [list $density $duty]
    }
  }
  close $stream
  if {[dict size $table] == 0} {
    error "budget: no activity in $file"
  }
  set matched 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
      incr matched
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
      incr matched
    }
  }
  return [list [dict size $table] $matched]
}

if {![info exists ::env(ACTIVITY)] || $::env(ACTIVITY) eq ""} {
  error "budget: no activity file given"
}
lassign [read_activity $::env(ACTIVITY)] named matched
puts $out "power_activity $::env(ACTIVITY) $named $matched"
puts "budget: activity for $matched of $named names"
set power [dict create]
foreach group {clock_tree registers hold_buffers other_logic tiles memories} {
  dict set power $group {0.0 0.0 0.0}
}
set corner [sta::find_corner tt]
set detail ""
if {[info exists ::env(INSTANCE_FILE)] && $::env(INSTANCE_FILE) ne ""} {
  set detail [open $::env(INSTANCE_FILE) w]
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $name]} {
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    continue
  }
  lassign [sta::instance_power $sta_inst $corner] internal switching leakage
  set group [power_group $inst]
  if {$detail ne ""} {
    puts $detail [join [list [$inst getName] $name $group $internal $switching $leakage] \t]
  }
  lassign [dict get $power $group] sum_internal sum_switching sum_leakage
  dict set power $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]
}
if {$detail ne ""} {
  close $detail
}
dict for {group values} $power {
  lassign $values internal switching leakage
  puts $out [format "power %s %.4f %.4f %.4f" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}]]
}
close $out
puts "budget: wrote $::env(OUT_FILE)"
