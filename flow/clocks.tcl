# A register's arrival is taken midway between its early and late rising
# edge, as the port budgets take it. Macros and clock gates are no sinks of
# the tree and are counted apart.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc sink_kind {pin} {
  set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# {pin arrival} of every register of the clock at one corner
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[sink_kind $pin] ne "register"} {
      continue
    }
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals $pin $arrival
    }
  }
  return $arrivals
}

proc mean_register_arrival {clock corner} {
  return [mean [dict values [register_arrivals $clock $corner]]]
}

proc is_clock_buffer {master_name} {
  return [regexp {^(BUF|INV|CKINV)} $master_name]
}

proc is_gated {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return 0
    }
    set inst [get_property [lindex $drivers 0] instance]
    set name [get_property [get_property $inst liberty_cell] name]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![is_clock_buffer $name]} {
      return 0
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
  }
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port.
# Clocks, resets (bounded by set_max_delay, not by a budget) and the two test
# enables (held by case analysis in sign-off) are left out.
proc port_registers {} {
  set quiet_ports {clk aclk rst_n aresetn scan_en test_mode}
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $quiet_ports} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output" *]
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] \
                      [get_fanin -to $outputs -startpoints_only -trace_arcs enabled]] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[sink_kind $pin] eq "macro"} {
      continue
    }
    dict set registers [get_full_name [get_property $pin instance]] 1
  }
  return $registers
}

# CROSSING REGISTERS
# Registers at either end of a path between clk and aclk, as name and
# {clock clock-pin}, found from the aclk side, which is far smaller.
proc clock_pins_by_register {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[sink_kind $pin] eq "register"} {
      dict set pins [get_full_name [get_property $pin instance]] $pin
    }
  }
  return $pins
}

proc crossing_registers {} {
  set found {}
  if {[llength [get_clocks -quiet {clk aclk}]] != 2} {
    return $found
  }
  set core_pins [clock_pins_by_register clk]
  dict for {name pin} [clock_pins_by_register aclk] {
    set inst [get_property $pin instance]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    foreach end [concat [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] \
                        [get_fanin -to $inputs -startpoints_only -trace_arcs enabled]] {
      if {[get_property $end is_port]} {
        continue
      }
      set other [get_full_name [get_property $end instance]]
      if {[dict exists $core_pins $other]} {
        dict set found $other [list clk [dict get $core_pins $other]]
        dict set found $name [list aclk $pin]
      }
    }
  }
  return $found
}

# TREE NETS
# {net inverted} for the net and every net below it through buffers and
# inverters; clock gates end the walk, so a sink moved among these nets stays
# on or off its gate.
proc tree_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lappend found $entry
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_clock_buffer $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree nets, upright and passing within reach of the pin, as {net x y}, by
# how near their driver's edge comes to the target arrival at the corner;
# x and y are the point on the net nearest the pin, in database units. Nets
# driven by the cells in skip are passed by.
proc tree_net_candidates {pin root clock corner target reach {skip {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [iterm_center $pin] pin_x pin_y
  set found {}
  foreach entry [tree_nets $root] {
    lassign $entry net inverted
    set driver [net_driver $net]
    if {$inverted || $driver eq "" || [[$driver getInst] getName] in $skip} {
      continue
    }
    set distance ""
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin} {
        continue
      }
      lassign [iterm_center $iterm] x y
      set span [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance eq "" || $span < $distance} {
        set distance $span
        set point [list $x $y]
      }
    }
    if {$distance eq "" || $distance > $reach} {
      continue
    }
    set arrival [clock_arrival [odb_pin $driver] $clock $corner]
    if {$arrival ne ""} {
      lappend found [list [expr {abs($arrival - $target)}] $net {*}$point]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lrange $entry 1 end}]
}

# The net that a sink's tree grows from: up through buffers and inverters to a
# port or a clock gate.
proc tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_clock_buffer [[$inst getMaster] getName]]} {
      return $net
    }
    set upstream ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    if {$upstream eq ""} {
      return $net
    }
    set net $upstream
  }
}

proc odb_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc sta_pin_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_port_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set upstream ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set upstream [$iterm getNet]
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set net $upstream
  }
}

# Mean delay of the last stage of a tree, from the input of a leaf buffer to
# its registers' clock pins
proc leaf_stage_delay {root clock corner} {
  set stages {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 0]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]
          && [$master getType] ne "BLOCK"} {
        lappend sinks [clock_arrival [odb_pin $iterm] $clock $corner]
      }
    }
    if {$input eq "" || [llength $sinks] == 0} {
      continue
    }
    set start [clock_arrival [odb_pin $input] $clock $corner]
    if {$start ne ""} {
      lappend stages [expr {[mean $sinks] - $start}]
    }
  }
  return [expr {[llength $stages] > 0 ? [mean $stages] : 0.0}]
}
