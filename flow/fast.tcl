# FAST GRADE (release 1.2)
# Read last by flow/settings.tcl when GRADE is fast. The outline, the pins and
# the power grid are release 1.0's; what differs is set here, each with the
# path or congestion report that gave its reason (doc/floorplan notes in the
# README and the run records).

# GRANT HOLD REPAIR
# The prefetch grants arrive 591 ps into the cycle, so a hold buffer on a net
# that several of their registers share would delay paths that are short of
# setup. Hold is repaired with those nets held, so that buffers go on the
# branches of single registers only.
proc grant_cone_registers {net} {
  global grant_cone_seen
  set name [$net getName]
  if {[info exists grant_cone_seen($name)]} {
    return $grant_cone_seen($name)
  }
  set grant_cone_seen($name) {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
      lappend registers [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend registers {*}[grant_cone_registers [$output getNet]]
      }
    }
  }
  set grant_cone_seen($name) [lsort -unique $registers]
  return $grant_cone_seen($name)
}

proc grant_shared_nets {} {
  global grant_cone_seen
  array unset grant_cone_seen
  set block [ord::get_db_block]
  foreach port {pf_l0_grant pf_l1_grant} {
    grant_cone_registers [[$block findBTerm $port] getNet]
  }
  set shared {}
  foreach name [array names grant_cone_seen] {
    if {[llength $grant_cone_seen($name)] > 1} {
      lappend shared $name
    }
  }
  return $shared
}

proc repair_hold_on_branches {args} {
  set nets [get_nets [grant_shared_nets]]
  puts "grant hold repair: [llength $nets] shared grant nets held"
  set_dont_touch $nets
  repair_timing -hold {*}$args
  unset_dont_touch $nets
}
