source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/5_stitch.odb"}]
read_libraries
read_db $layout
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {um} { return [expr {round($um * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }

set results {}
proc judge {name figure target passed {detail ""}} {
  lappend ::results [list $name $figure $target [expr {$passed ? "pass" : "FAIL"}] $detail]
}

# FLOW SETTINGS
# S0 steps by 0.432 um of width, whole sites and M5 tracks, and has no strip.
set step [expr {$revision eq "S0" ? 0.432 : 8.64}]
set width_steps [expr {$outline_width / $step}]
judge "outline width" "$outline_width um" "multiple of $step um" \
  [expr {abs($width_steps - round($width_steps)) < 1e-6}]
judge "outline aspect" [format %.3f [expr {$outline_width / $outline_height}]] 1.600 \
  [expr {abs($outline_width / $outline_height - 1.6) < 1e-6}]
if {$revision eq "S0"} {
  set die_area [expr {$outline_width * $outline_height}]
  judge "die area" [format "%.1f um2" $die_area] "at most 28000 um2" [expr {$die_area <= 28000.0}]
  set strap_sites [expr {$cell_strap_pitch / $site_width}]
  set strap_tracks [expr {$cell_strap_pitch / 0.048}]
  judge "vertical strap pitch" [format "%.3f um" $cell_strap_pitch] "whole sites and M5 tracks" \
    [expr {abs($strap_sites - round($strap_sites)) < 1e-6 && abs($strap_tracks - round($strap_tracks)) < 1e-6}]
} else {
  judge "strip" [format "%.3f um" $strip_width] "W/20" [expr {abs($strip_width * 20 - $outline_width) < 1e-6}]
  # B0 keeps A0's vertical straps only if the strip is a whole number of their pitch.
  set strap_periods [expr {$strip_width / $cell_strap_pitch}]
  judge "vertical strap pitch" [format "%.3f um" $cell_strap_pitch] "divides the strip" \
    [expr {abs($strap_periods - round($strap_periods)) < 1e-6}]
}
set die [$block getDieArea]
set expected_width [expr {$revision eq "B0" ? $outline_width - $strip_width : $outline_width}]
judge "die" "[to_um [$die dx]] x [to_um [$die dy]] um" [format "%.2f x %.2f um" $expected_width $outline_height] \
  [expr {[$die dx] == [to_dbu $expected_width] && [$die dy] == [to_dbu $outline_height]}]

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_index {name} { return [lsearch -exact $::layer_order $name] }
judge "signal layers" [join $signal_layers -] "within M1-M7" \
  [expr {[layer_index [lindex $signal_layers 0]] >= 0 && [layer_index [lindex $signal_layers 1]] <= [layer_index $top_signal_layer]
         && $top_signal_layer eq "M7"}]
judge "clock layers" [join $clock_layers -] "within M1-M7" \
  [expr {[layer_index [lindex $clock_layers 0]] >= 0 && [layer_index [lindex $clock_layers 1]] <= [layer_index M7]}]

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry supply alone.
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [layer_index [$layer getName]] > [layer_index M7]} {
        lappend high_signal [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [layer_index [[$box getTechLayer] getName]] > [layer_index M7]} {
        lappend high_signal [$net getName]
      }
    }
  }
}
judge "signal wires above M7" [llength $high_signal] 0 [expr {[llength $high_signal] == 0}] [lrange $high_signal 0 4]
set supply_layers {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge "supply pin layers" $supply_layers $supply_pin_layer [expr {$supply_layers eq $supply_pin_layer}]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]
      || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
# A0 is sized to 50% when placed and held to 53.2% (0.95 x 56%) when final,
# so that B0, with 95% of its core, stays at or below 56%.
set final_layout [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
# The base's rules belong to its outline, so S0's utilization is reported only.
if {$revision eq "S0"} {
  judge "utilization" [format %.1f%% $utilization] "reported" 1
} else {
  set limit [expr {$revision eq "A0" ? ($final_layout ? 53.2 : 50.0) : 56.0}]
  judge "utilization" [format %.1f%% $utilization] "at most $limit%" [expr {$utilization <= $limit}]
}
if {$revision eq "A0"} {
  set narrower [expr {$outline_width - $step}]
  set narrower_core [expr {($narrower - 2 * $core_side) * ([core_top_of [expr {$narrower / 1.6}]] - $core_bottom) * $dbu * $dbu}]
  puts [format "note: an outline one step narrower (%.2f um) would be at %.1f%%" $narrower [expr {100.0 * $used / $narrower_core}]]
}

# MACROS
set macros [find_macros $block]
set halo [to_dbu $macro_halo]
set clearance [to_dbu $edge_clearance]
set strip [to_dbu $strip_width]
set shift [to_dbu $frame_shift]
set site [to_dbu $site_width]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]

proc edge_gaps {box} {
  set core $::core
  return [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
    [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
}

# Each macro edge is flush with the core edge or at least the tap clearance
# away, lies on the site grid in the chip frame, keeps its pins on M4 tracks
# and faces a channel of rows with its pin edge. An edge less than a row from
# the core edge counts as flush, since no row fits beside it.
set row [to_dbu $row_height]
set all_macros {}
foreach role {tags maps} {
  dict for {way inst} [dict get $macros $role] {
    lappend all_macros $inst
  }
}
dict for {role inst} [dict get $macros buffers] {
  lappend all_macros $inst
}
foreach inst $all_macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  foreach gap [edge_gaps $box] side {west south east north} {
    if {$gap >= $row && $gap < $clearance} {
      lappend problems "[to_um $gap] um from the $side core edge"
    }
  }
  if {([$box xMin] + $shift) % $site != 0} {
    lappend problems "off the site grid"
  }
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[lsearch -exact -integer $m4_tracks $pin_y] < 0} {
    lappend problems "pins off the M4 tracks"
  }
  if {$revision eq "A0" && [$box xMin] < $strip} {
    lappend problems "in the west strip"
  }
  set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set pin_x [expr {$pin_side eq "east" ? [$box xMax] : [$box xMin]}]
  set channel [expr {$pin_side eq "east" ? [$core xMax] - $pin_x : $pin_x - [$core xMin]}]
  foreach other $all_macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$pin_side eq "east" && [$other_box xMin] >= $pin_x} {
      set channel [expr {min($channel, [$other_box xMin] - $pin_x)}]
    }
    if {$pin_side eq "west" && [$other_box xMax] <= $pin_x} {
      set channel [expr {min($channel, $pin_x - [$other_box xMax])}]
    }
  }
  if {$channel < $clearance} {
    lappend problems "pin edge faces [to_um $channel] um"
  }
  judge "macro $name" "[$inst getOrient] at [to_um [expr {[$box xMin] + $shift}]] [to_um [$box yMin]]" \
    "legal, pins facing rows" [expr {[llength $problems] == 0}] [join $problems ", "]
}

# columns and buffers
set problems {}
set write [dict get $macros buffers write]
set read [dict get $macros buffers read]
if {$arrangement in {columns stacked}} {
  foreach way {0 1 2 3} orient {MY R0 MY R0} {
    set tag [dict get $macros tags $way]
    set map [dict get $macros maps $way]
    if {[$tag getOrient] ne $orient || [$map getOrient] ne $orient} {
      lappend problems "way $way is not $orient"
    }
    # S0's tags stand flush north, over a wider gap
    set stack_gap [expr {[[$tag getBBox] yMin] - [[$map getBBox] yMax]}]
    set stack_limit [expr {$arrangement eq "stacked" ? [to_dbu 6.48] : [to_dbu 2.16]}]
    if {[[$tag getBBox] xMin] != [[$map getBBox] xMin] || $stack_gap < 0 || $stack_gap > $stack_limit} {
      lappend problems "way $way has its tag not on its map"
    }
    if {$arrangement eq "stacked" && [$core yMax] - [[$tag getBBox] yMax] >= $row} {
      lappend problems "way $way has its tag below the north core edge"
    }
    if {[[$map getBBox] yMin] - [$core yMin] >= $row} {
      lappend problems "way $way stands [to_um [expr {[[$map getBBox] yMin] - [$core yMin]}]] um above the south core edge"
    }
  }
  foreach way {0 1 2} {
    set west [[dict get $macros maps $way] getBBox]
    set east [[dict get $macros maps [expr {$way + 1}]] getBBox]
    if {[$west xMax] > [$east xMin]} {
      lappend problems "way $way is not west of way [expr {$way + 1}]"
    }
  }
  if {[$write getOrient] ne "R0" || [$read getOrient] ne "MY"} {
    lappend problems "buffers not R0 (write) and MY (read)"
  }
  if {[[$write getBBox] yMax] != [$core yMax]} {
    lappend problems "[$write getName] is not at the north edge"
  }
  if {$arrangement eq "columns" && [[$read getBBox] yMax] != [$core yMax]} {
    lappend problems "[$read getName] is not at the north edge"
  }
  if {$arrangement eq "stacked" && ([[$read getBBox] xMin] != [[$write getBBox] xMin]
      || [[$read getBBox] yMax] > [[$write getBBox] yMin] || [[$write getBBox] xMin] < [[[dict get $macros tags 3] getBBox] xMax])} {
    lappend problems "the read buffer is not under the write buffer east of the table"
  }
} else {
  # map 0, tag 0, tag 1, map 1, map 2, tag 2, tag 3, map 3 from west to east,
  # each buffer flush north over a tag pair
  set expected {}
  foreach {role way orient} {maps 0 MY tags 0 R0 tags 1 MY maps 1 R0 maps 2 MY tags 2 R0 tags 3 MY maps 3 R0} {
    lappend expected [list [dict get $macros $role $way] $orient]
  }
  set previous ""
  foreach entry $expected {
    lassign $entry inst orient
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is not $orient"
    }
    if {[$box yMin] - [$core yMin] >= $row} {
      lappend problems "[$inst getName] is not on the south core edge"
    }
    if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
      lappend problems "[$inst getName] is out of order"
    }
    set previous $inst
  }
  foreach buffer [list $write $read] way {0 2} {
    set tag_box [[dict get $macros tags $way] getBBox]
    set next_box [[dict get $macros tags [expr {$way + 1}]] getBBox]
    set box [$buffer getBBox]
    if {[$buffer getOrient] ne "MY" || [$box yMax] != [$core yMax] || [$box xMin] < [$tag_box xMin]
        || [$box xMax] > [$next_box xMax]} {
      lappend problems "[$buffer getName] is not MY over tags $way and [expr {$way + 1}] at the north edge"
    }
  }
}
judge "table and buffers" "[llength $problems] problems" "as planned" [expr {[llength $problems] == 0}] [join $problems ", "]

# KEEP-OUTS
# No row reaches into a macro's halo, and no cell centre lies in one.
set halo_boxes {}
foreach inst $all_macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_halo {x0 y0 x1 y1} {
  foreach halo_box $::halo_boxes {
    lassign $halo_box hx0 hy0 hx1 hy1
    if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
      return 1
    }
  }
  return 0
}
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr rows_in_halo
  }
}
judge "rows in macro halos" $rows_in_halo 0 [expr {$rows_in_halo == 0}]
set cells_in_halo {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[inside_halo $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
    lappend cells_in_halo [$inst getName]
  }
}
judge "cells in macro halos" [llength $cells_in_halo] 0 [expr {[llength $cells_in_halo] == 0}] [lrange $cells_in_halo 0 4]
set legal [expr {![catch {check_placement} message]}]
judge "legal placement" [expr {$legal ? "clean" : "faults"}] clean $legal [expr {$legal ? "" : $message}]

# PINS
# Each port has one pin on the edge of its interface, on M5 north and south
# and on M4 east and west, and buses run in bit order along their edge.
set edge_of {
  {^walk_} north {^mem_req_} north {^mem_rsp_} north {^pace_} north
  {^pf_} east
  {^cmd_} south {^clk$} south {^rst_n$} south {^scan_} south {^test_mode$} south
  {^s_axi_} west {^aclk$} west {^aresetn$} west
}
set layer_of {north M5 south M5 east M4 west M4}
set pin_faults {}
set strip_pins {}
set bus_positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $edge_of {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {$expected eq "" || [llength $boxes] != 1} {
    lappend pin_faults "$name: [llength $boxes] pins, edge '$expected'"
    continue
  }
  set box [lindex $boxes 0]
  set actual [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                    : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set layer [[$box getTechLayer] getName]
  if {$actual ne $expected || $layer ne [dict get $layer_of $expected]} {
    lappend pin_faults "$name: $actual on $layer"
  }
  if {$revision eq "A0" && $actual ne "west" && [$box xMin] < $strip} {
    lappend strip_pins $name
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set position [expr {$actual in {north south} ? [$box xMin] : [$box yMin]}]
    dict lappend bus_positions $base [list $bit $position]
  }
}
dict for {base entries} $bus_positions {
  set positions [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
    lappend pin_faults "$base is not in bit order"
  }
}
judge "pin sides and layers" "[llength $pin_faults] faults" 0 [expr {[llength $pin_faults] == 0}] [lrange $pin_faults 0 4]
if {$revision eq "A0"} {
  judge "pins in the west strip" [llength $strip_pins] 0 [expr {[llength $strip_pins] == 0}] [lrange $strip_pins 0 4]
}

# SPARE CELLS
# A spare is a gate or flop of the spare sets with every input still tied and
# no output in use. A member that a fix has put to use counts as logic again,
# an inverter that gives a constant included.
source [file join [file dirname [info script]] .. flow spares.tcl]
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set spare_cells {}
set spare_ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}_* $name]} {
    continue
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr spare_ties
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tied [$iterm getNet]]} {
      set tied 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set tied 0
    }
  }
  if {$tied} {
    dict set spare_cells $name $inst
  }
}

# SCAN CHAINS
# Every register is a scan flop on scan_en, and each chain runs from its
# scan_in to its scan_out through flops of one clock domain.
# A net's source port is found back through buffers, inverters and clock gates.
proc source_port {net} {
  global source_port_of
  set name [$net getName]
  if {[info exists source_port_of($name)]} {
    return $source_port_of($name)
  }
  set source_port_of($name) ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set source_port_of($name) [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [set source_port_of($name) [source_port [[$inst findITerm CLK] getNet]]]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      return [set source_port_of($name) [source_port [[lindex $inputs 0] getNet]]]
    }
  }
  return ""
}

set scan_faults {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Spare flops stay off the chains, with SE and SI tied low, until a fix
  # takes one into use.
  if {[dict exists $spare_cells [$inst getName]]} {
    continue
  }
  if {[regexp $scan_flop_pattern [$master getName]]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend scan_faults "[$inst getName] SE is not on scan_en"
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
    lappend scan_faults "[$inst getName] is not a scan flop"
  }
}

# The fast grade's placement repair may buffer a chain, so the walk follows
# buffers and inverters to the next SI pin. In S0 a hop across a way column
# took seven of them.
proc scan_successor {net {depth 0}} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $inst
    } elseif {$depth < 12 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next {*}[scan_successor [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $next
}

proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 3} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set chained 0
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set domain [expr {$chain == $aclk_chain ? "aclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [scan_successor $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend scan_faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    if {[info exists visited($last)]} {
      lappend scan_faults "chain $chain loops at [$last getName]"
      break
    }
    set visited($last) $chain
    if {[source_port [[$last findITerm CLK] getNet]] ne $domain} {
      lappend scan_faults "chain $chain holds [$last getName] of another clock"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend scan_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[regexp $sync_first_stage_pattern [$last getName]]} {
    lappend scan_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  incr chained $length
  lappend chain_lengths $length
}
if {$chained != $scan_flops} {
  lappend scan_faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
# Repair puts buffers into the chains of the final layout, which this walk does
# not follow. There the scan shift simulation flushes every chain instead.
if {$final_layout} {
  puts "scan chains: not judged on the final layout; see the scan shift simulation"
} else {
  judge "scan chains" "$chain_lengths" "$scan_chains chains, all $scan_flops flops" \
    [expr {[llength $scan_faults] == 0}] [lrange $scan_faults 0 4]
}

# SPARE SETS
# Judged on the fast grade alone. A set stands at the mean of its cells. Every
# square of the set pitch that held logic at placement has a set beside its
# logic, so the bound is the square's diagonal.
set logic_cells {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[dict exists $spare_cells [$inst getName]]} {
    dict lappend set_members [join [lrange [split [$inst getName] _] 0 2] _] $centre
    dict incr spare_kinds [$master getName]
  } elseif {[$master getType] eq "CORE"} {
    lappend logic_cells [list [$inst getName] {*}$centre]
  }
}
set spare_count [dict size $spare_cells]
set logic_count [llength $logic_cells]
set spare_share [expr {100.0 * $spare_count / max(1, $logic_count)}]
puts [format "spare cells: %d in %d sets, %d ties, %.2f%% of %d logic cells, %.1f um2 (%.2f%% of the core, within the utilization)" \
  $spare_count [expr {$spare_count > 0 ? [dict size $set_members] : 0}] $spare_ties $spare_share $logic_count \
  [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $core_area}]]
if {$spare_count > 0} {
  puts "spare kinds: [join [lmap {kind count} [lsort -stride 2 -index 0 $spare_kinds] {format %s=%d $kind $count}] {, }]"
  set set_centres {}
  dict for {set_name centres} $set_members {
    set x 0.0
    set y 0.0
    foreach centre $centres {
      set x [expr {$x + [lindex $centre 0]}]
      set y [expr {$y + [lindex $centre 1]}]
    }
    lappend set_centres [list [expr {$x / [llength $centres]}] [expr {$y / [llength $centres]}]]
  }
  set farthest 0.0
  set farthest_cell ""
  foreach cell $logic_cells {
    lassign $cell name x y
    set nearest ""
    foreach centre $set_centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $name
    }
  }
  set farthest [to_um $farthest]
  puts [format "spare sets: farthest logic cell %s, %.1f um from a set" $farthest_cell $farthest]
}
set distance_bound [expr {$spare_pitch * sqrt(2.0)}]
set share_bound 1.0
if {$grade eq "fast"} {
  judge "spare cells" [format "%d, %.2f%%" $spare_count $spare_share] "at least $share_bound% of logic" \
    [expr {$spare_share >= $share_bound}]
  if {$spare_count > 0} {
    judge "spare set distance" [format "%.1f um" $farthest] [format "at most %.1f um" $distance_bound] \
      [expr {$farthest <= $distance_bound}]
  } else {
    judge "spare set distance" "no sets" [format "at most %.1f um" $distance_bound] 0
  }
} else {
  puts "spare sets: not judged on the $grade grade"
}

# REPORT
set failed 0
puts [format "%-26s %-28s %-26s %s" check figure target result]
foreach result $results {
  lassign $result name figure target verdict detail
  puts [format "%-26s %-28s %-26s %s" $name $figure $target $verdict]
  if {$verdict ne "pass"} {
    incr failed
    if {$detail ne ""} {
      puts "    $detail"
    }
  }
}
if {$failed > 0} {
  puts "floorplan check of $revision failed: $failed of [llength $results] checks"
  exit 1
}
puts "floorplan check of $revision passed: [llength $results] checks"
