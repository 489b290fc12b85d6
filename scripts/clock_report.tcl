set port_register_limit 30.0          ;# ps from the mean arrival

# SESSION
# A stage sources this report with its design loaded. Run alone, it opens
# CLOCK_REPORT_DB at every corner with the functional constraints, reads
# CLOCK_REPORT_SPEF if given, and fails on a port register beyond the limit.
set clock_report_standalone [info exists ::env(CLOCK_REPORT_DB)]
if {$clock_report_standalone} {
  source [file join [file dirname [info script]] .. flow corners.tcl]
  set report_sdc constraints/func.sdc
  foreach name {CLOCK_REPORT_SDC FUNC_SDC} {
    if {[info exists ::env($name)]} {
      set report_sdc $::env($name)
      break
    }
  }
  open_corner_stage $::env(CLOCK_REPORT_DB) 1 {ss tt ff} $report_sdc
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
source [file join [file dirname [info script]] .. flow clocks.tcl]
set_propagated_clock [all_clocks]

# REGISTER GROUPS
set port_cells [port_registers]
set crossing_cells [crossing_registers]

# ARRIVALS BY CLOCK AND CORNER
set corners [lmap scene [sta::scenes] {$scene name}]
set clock_report_faults 0
array unset crossing_arrivals
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  puts [format "clock %s: largest slew at a clock pin %.1f ps, over all corners loaded" $clock \
    [tcl::mathfunc::max 0 {*}$slews]]
  foreach corner $corners {
    set registers {}
    set gated {}
    set free {}
    set macros {}
    set ports {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      set inst [get_full_name [get_property $pin instance]]
      switch [sink_kind $pin] {
        macro {
          lappend macros [list $inst $arrival]
        }
        register {
          lappend registers $arrival
          if {[is_gated $pin]} {
            lappend gated $arrival
          } else {
            lappend free $arrival
          }
          if {[dict exists $port_cells $inst]} {
            lappend ports [list $inst $arrival]
          }
          if {[dict exists $crossing_cells $inst] && [lindex [dict get $crossing_cells $inst] 0] eq $clock} {
            lappend crossing_arrivals($clock,$corner) $arrival
          }
        }
      }
    }
    if {[llength $registers] == 0} {
      puts "clock $clock at $corner: no register sees a propagated edge"
      incr clock_report_faults
      continue
    }
    set clock_mean [mean $registers]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    puts [format "clock %s at %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
      $clock $corner [llength $registers] $clock_mean $low $high [expr {$high - $low}]]
    foreach {label group} [list "behind gates" $gated "free" $free] {
      if {[llength $group] > 0} {
        puts [format "  %s: %d registers, mean %.1f ps (%+.1f)" $label [llength $group] [mean $group] \
          [expr {[mean $group] - $clock_mean}]]
      }
    }
    foreach entry $macros {
      lassign $entry inst arrival
      puts [format "  macro %s: %.1f ps (%+.1f)" $inst $arrival [expr {$arrival - $clock_mean}]]
    }

    # DR-14: port registers within the limit of the mean
    set worst ""
    set outside 0
    foreach entry $ports {
      lassign $entry inst arrival
      set offset [expr {$arrival - $clock_mean}]
      if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
        set worst [list $inst $offset]
      }
      if {abs($offset) > $port_register_limit} {
        incr outside
        if {$outside <= 10} {
          puts [format "  port register %s: %+.1f ps from the mean" $inst $offset]
        }
      }
    }
    if {$worst ne ""} {
      puts [format "  port registers: %d, worst %+.1f ps (%s), %d beyond %.0f ps" \
        [llength $ports] [lindex $worst 1] [lindex $worst 0] $outside $port_register_limit]
    }
    incr clock_report_faults $outside
  }
}

# CLOCK CROSSINGS
# clk and aclk are timed as one clock, so the registers between them should
# see both edges together.
foreach corner $corners {
  if {![info exists crossing_arrivals(clk,$corner)] || ![info exists crossing_arrivals(aclk,$corner)]} {
    continue
  }
  set core [mean $crossing_arrivals(clk,$corner)]
  set axi [mean $crossing_arrivals(aclk,$corner)]
  puts [format "crossing registers at %s: clk %d at %.1f ps, aclk %d at %.1f ps, clk later by %+.1f ps" $corner \
    [llength $crossing_arrivals(clk,$corner)] $core [llength $crossing_arrivals(aclk,$corner)] $axi \
    [expr {$core - $axi}]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {$clock_report_faults > 0} {
  puts "CLOCK REPORT: $clock_report_faults port registers beyond $port_register_limit ps of the mean"
  if {$clock_report_standalone} {
    exit 1
  }
} else {
  puts "CLOCK REPORT: every port register within $port_register_limit ps of the mean"
}
