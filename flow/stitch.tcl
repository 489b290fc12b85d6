source [file join [file dirname [info script]] settings.tcl]

open_stage $results_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through
# buffers, inverters and clock gates.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  global clock_port_of
  set name [$net getName]
  if {[info exists clock_port_of($name)]} {
    return $clock_port_of($name)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "clock net $name has no driver"
  }
  if {[string match "*dbBTerm*" $driver]} {
    set port [$driver getName]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "clock net $name passes through [$inst getName] ($master)"
      }
      set upstream [lindex $inputs 0]
    }
    set port [clock_port [$upstream getNet]]
  }
  set clock_port_of($name) $port
  return $port
}

set flops(clk) {}
set flops(aclk) {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    error "[$inst getName] is clocked from $port, which has no chain"
  }
  set box [$inst getBBox]
  lappend flops($port) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan flops: [llength $flops(clk)] on clk, [llength $flops(aclk)] on aclk"

# CHAIN ORDER
# Each chain climbs the west half of its share in rows of bands and comes back
# down the east half, so that it starts and ends near its pins on the south edge.
set band_height [expr {round(10.8 * $dbu)}]

proc snake {members descending} {
  global band_height
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == $descending ? $x : -$x}]
    lappend keyed [list $band $along $member]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

proc chain_order {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  return [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 0] [snake [lrange $by_x $half end] 1]]
}

# Clock chains take equal shares of the clk flops from west to east, the
# westmost being the highest chain number, as the scan pins are placed.
set clock_chains [expr {$scan_chains - 1}]
set by_x [lsort -integer -index 1 $flops(clk)]
set share [expr {double([llength $by_x]) / $clock_chains}]
for {set stripe 0} {$stripe < $clock_chains} {incr stripe} {
  set first [expr {int(round($stripe * $share))}]
  set last [expr {int(round(($stripe + 1) * $share)) - 1}]
  set chain_members([expr {$clock_chains - 1 - $stripe}]) [chain_order [lrange $by_x $first $last]]
}
set chain_members($aclk_chain) [chain_order $flops(aclk)]

# No chain may end on a synchronizer's first stage.
foreach chain [array names chain_members] {
  set members $chain_members($chain)
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage_pattern [[lindex $members $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set chain_members($chain) [concat [lreplace $members $index $index] [list [lindex $members $index]]]
}

# STITCHING
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc is_tie {iterm} {
  return [string match TIE* [[[$iterm getInst] getMaster] getName]]
}

# scan_out is tied low in the RTL. The tie is replaced by the chain's last QN,
# behind the port buffer where synthesis put one.
proc connect_scan_out {chain net} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver eq ""} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  if {[is_tie $driver]} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set source [expr {[llength $inputs] == 1 ? [driver_of [[lindex $inputs 0] getNet]] : ""}]
  if {$source eq "" || [string match "*dbBTerm*" $source] || ![is_tie $source]} {
    error "scan_out\[$chain\] is not tied off, so the chains may be stitched already"
  }
  set input [lindex $inputs 0]
  $input disconnect
  $input connect $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  foreach member $chain_members($chain) {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  connect_scan_out $chain $net
  puts "chain $chain: [llength $chain_members($chain)] flops"
}

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# SPARE CELLS
# The fast grade's spares go in once the chains are stitched, so that no spare
# flop is on a chain, and before the tree, so that repair and the tree
# builder work around them.
if {$grade eq "fast"} {
  source [file join [file dirname [info script]] spares.tcl]
  insert_spares
}

# FLOW CHECKS
# The flow stops on an unconstrained endpoint, a constraint that matched
# nothing, an illegal macro or an unconnected supply.
set faults {}

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "timing: [string trim $line]"
  }
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no match|matches nothing} $line]} {
    lappend faults "constraints: [string trim $line]"
  }
}

set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] leaves the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts $fault
  }
  error "[llength $faults] flow check faults"
}

# TIMING
estimate_parasitics -placement

# At 909 ps the deep paths of the memory interface, the expander and the
# configuration counters missed by up to 74 ps on the synthesized sizes, one
# of them through an AND5x1 at a 265 ps slew. The fast grade repairs them
# here, so that placed timing is what the tree is built on.
if {$grade eq "fast"} {
  report_worst_slack -max -digits 1
  repair_design
  repair_timing -setup
  detailed_placement
  check_placement
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_stitch
write_verilog $results_dir/5_stitch.v
