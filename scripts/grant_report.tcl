source [file join [file dirname [info script]] .. flow corners.tcl]

# SESSION
# Opens GRANT_REPORT_DB at SS and FF with the functional constraints and the
# extracted SPEF, and fails when a grant reaches a register through more than
# one level of logic, or when a hold buffer on a grant's cone feeds more than
# one register.
set report_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
open_corner_stage $::env(GRANT_REPORT_DB) 1 {ss ff} $report_sdc
read_spef $::env(GRANT_REPORT_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set grant_ports {pf_l0_grant pf_l1_grant}
set faults 0

# STRUCTURE
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master]} {
    return register
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return buffer
  }
  return logic
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Walks the fan-out of a net and records, for every register input reached,
# the logic levels on the way and the hold buffers passed.
proc walk {net levels holds} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    switch [cell_kind $inst] {
      register {
        lappend ::reached [list "$name/[[$iterm getMTerm] getName]" $levels $holds]
      }
      buffer {
        set passed $holds
        if {[string match hold* $name]} {
          lappend passed $name
        }
        foreach next [output_nets $inst] {
          walk $next $levels $passed
        }
      }
      logic {
        if {$levels >= 4} {
          lappend ::reached [list "$name (deeper)" [expr {$levels + 1}] $holds]
          continue
        }
        foreach next [output_nets $inst] {
          walk $next [expr {$levels + 1}] $holds
        }
      }
    }
  }
}

foreach port $grant_ports {
  set ::reached {}
  walk [[$block findBTerm $port] getNet] 0 {}
  set deepest_at [dict create]
  foreach entry $::reached {
    lassign $entry pin levels
    if {![dict exists $deepest_at $pin] || [dict get $deepest_at $pin] < $levels} {
      dict set deepest_at $pin $levels
    }
  }
  set depths [lsort -integer -unique [dict values $deepest_at]]
  set deepest [tcl::mathfunc::max {*}$depths]
  set loads [dict create]
  foreach entry $::reached {
    foreach hold [lindex $entry 2] {
      dict lappend loads $hold [lindex $entry 0]
    }
  }
  set shared {}
  dict for {hold pins} $loads {
    if {[llength [lsort -unique $pins]] > 1} {
      lappend shared "$hold ([llength [lsort -unique $pins]] register inputs)"
    }
  }
  set by_depth [lmap depth $depths {format "%d at %d" [llength [lsearch -all [dict values $deepest_at] $depth]] $depth}]
  puts [format "%s: %d register inputs (%s levels of logic), %d hold buffers, on shared segments: %s" $port \
    [dict size $deepest_at] [join $by_depth ", "] [dict size $loads] [expr {[llength $shared] ? [join $shared ", "] : "none"}]]
  if {$deepest > 1} {
    puts "FAULT $port reaches a register through $deepest levels of logic"
    dict for {pin levels} $deepest_at {
      if {$levels > 1} {
        puts "  $pin: $levels levels"
      }
    }
    incr faults
  }
  if {[llength $shared]} {
    puts "FAULT $port has a hold buffer on a segment shared by several registers"
    incr faults
  }
}

# TIMING
proc grant_slacks {label} {
  foreach port $::grant_ports {
    set setup [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scenes ss] 0]
    set hold [lindex [find_timing_paths -from [get_ports $port] -path_delay min -scenes ff] 0]
    puts [format "%s %s: setup at ss %.1f ps to %s, hold at ff %.1f ps to %s" $label $port \
      [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
      [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  }
}
grant_slacks "grant at 591 ps"
report_checks -from [get_ports $grant_ports] -path_delay max -scenes ss -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1

# The same paths with the grant at the released 650 ps, for a neighbour that
# does not speed up.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 650 [get_ports $grant_ports]
grant_slacks "grant at 650 ps"

if {$faults} {
  error "$faults grant structure faults"
}
puts "grant report: pass"
