source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $netlist
link_design $top_module
if {$grant_select_merge} {
  merge_grant_selects
}

# OUTLINE
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_side $core_bottom [expr {$die_width - $core_side}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {um} { return [expr {round($um * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }

set macros [find_macros $block]
set tags [dict get $macros tags]
set maps [dict get $macros maps]
set buffers [dict get $macros buffers]

# MACRO PLACEMENT
set site [to_dbu $site_width]
proc snap_up {value} { return [expr {(($value + $::site - 1) / $::site) * $::site}] }
proc snap_down {value} { return [expr {($value / $::site) * $::site}] }

set tag_width [[[dict get $tags 0] getMaster] getWidth]
set map_height [[[dict get $maps 0] getMaster] getHeight]
set tag_height [[[dict get $tags 0] getMaster] getHeight]
set buffer_width [[[dict get $buffers write] getMaster] getWidth]
set buffer_height [[[dict get $buffers write] getMaster] getHeight]
# Macros stand on the first M4 track above the south core edge. It lies less
# than a row above the edge, so no row runs under them.
set track [to_dbu 0.048]
set y [expr {(([to_dbu $core_bottom] + $track - 1) / $track) * $track}]
set macro_bottom $y
set core_east [to_dbu [expr {$outline_width - $core_side}]]
set placements {}

if {$arrangement in {columns stacked}} {
  # Way columns are mirrored in pairs so that every pin edge faces a spine:
  # way 0 (MY) | spine A | way 1 (R0) way 2 (MY) | spine B | way 3 (R0).
  set column_gaps [list [to_dbu $spine_width] [to_dbu $macro_gap] [to_dbu $spine_width] [to_dbu $link_channel_width]]
  # In S0 a column is 3.3 um shorter than the core, and a tag that edge away
  # from the north core edge would leave rows too narrow for taps, so the tags
  # stand flush north and the maps flush south.
  set x [to_dbu [expr {$strip_width + $west_logic_width}]]
  set tag_y [expr {$y + $map_height + [to_dbu $macro_stack_gap]}]
  if {$arrangement eq "stacked"} {
    set tag_y [expr {[to_dbu $core_top] - $tag_height}]
  }
  foreach way {0 1 2 3} orient {MY R0 MY R0} gap $column_gaps {
    set x [snap_up $x]
    lappend placements [dict get $maps $way] $x $y $orient
    lappend placements [dict get $tags $way] $x $tag_y $orient
    set column_x($way) $x
    set x [expr {$x + $tag_width + $gap}]
  }
  set table_west $column_x(0)
  set table_east [expr {$column_x(3) + $tag_width}]
  set spines [list [list [expr {$column_x(0) + $tag_width}] $column_x(1)] \
    [list [expr {$column_x(2) + $tag_width}] $column_x(3)]]
}

if {$arrangement eq "columns"} {
  # The write buffer faces the link channel west of it and the read buffer
  # faces the east channel, back to back at the north edge.
  set buffer_y [expr {[to_dbu $core_top] - $buffer_height}]
  set write_x [snap_up $x]
  set read_x [snap_up [expr {$write_x + $buffer_width + [to_dbu $macro_gap]}]]
  set write_y $buffer_y
  set read_y $buffer_y
} elseif {$arrangement eq "stacked"} {
  # Both buffers in one column east of the link channel, the write buffer
  # flush north and the read buffer under it, facing the east channel.
  set write_x [snap_up $x]
  set read_x $write_x
  set write_y [expr {[to_dbu $core_top] - $buffer_height}]
  set read_y [expr {$write_y - [to_dbu $macro_stack_gap] - $buffer_height}]
  set buffer_y $write_y
} else {
  # One row along the south edge: map 0 | way 0's channel | tag 0, tag 1 back
  # to back | way 1's channel | map 1, map 2 | way 2's channel | tag 2, tag 3 |
  # way 3's channel | map 3. The maps at the ends are flush with the core
  # edges, and each buffer stands over a tag pair, flush north, facing east.
  set row_macros [list [dict get $maps 0] MY [dict get $tags 0] R0 [dict get $tags 1] MY [dict get $maps 1] R0 \
    [dict get $maps 2] MY [dict get $tags 2] R0 [dict get $tags 3] MY [dict get $maps 3] R0]
  set x [to_dbu $core_side]
  set last_x [snap_down [expr {$core_east - $tag_width}]]
  set channel [snap_down [expr {($last_x + $tag_width - $x - 8 * $tag_width - 3 * [to_dbu $macro_gap]) / 4}]]
  set spines {}
  set index 0
  foreach {inst orient} $row_macros {
    if {$index == 7} {
      lappend spines [list [expr {$x - $channel}] $last_x]
      set x $last_x
    }
    set x [snap_up $x]
    lappend placements $inst $x $y $orient
    set row_x($index) $x
    set x [expr {$x + $tag_width}]
    if {$index % 2 == 0} {
      if {$index < 6} {
        lappend spines [list $x [expr {$x + $channel}]]
      }
      set x [expr {$x + $channel}]
    } else {
      set x [expr {$x + [to_dbu $macro_gap]}]
    }
    incr index
  }
  set table_west [to_dbu $core_side]
  set table_east $core_east
  set write_x $row_x(1)
  set read_x $row_x(5)
  set write_y [expr {[to_dbu $core_top] - $buffer_height}]
  set read_y $write_y
  set buffer_y $write_y
  set map_top [expr {$y + $map_height}]
}

# The east channel takes what is left, and needs rows wide enough for taps.
set east_channel [expr {[to_dbu [expr {$outline_width - $core_side}]] - $read_x - $buffer_width}]
if {$east_channel < [to_dbu [expr {$edge_clearance + $macro_halo}]]} {
  error "the east channel is [to_um $east_channel] um, too narrow for tapped rows"
}
lappend placements [dict get $buffers write] $write_x $write_y [expr {$arrangement eq "row" ? "MY" : "R0"}]
lappend placements [dict get $buffers read] $read_x $read_y MY

set shift [to_dbu $frame_shift]
foreach {inst chip_x y orient} $placements {
  set local_x [to_um [expr {$chip_x - $shift}]]
  place_macro -macro_name [$inst getName] -location [list $local_x [to_um $y]] -orientation $orient
}

# SPINE FEET
# The columns' lowest pins escape into the spines along the south core edge,
# where the edge row of gcells also carries the south pins' wires. Keeping
# cells out of a band there leaves its tracks to routing. The blockage is
# soft, so the fixed end caps and taps of those rows stay legal.
set foot_top [expr {[to_dbu $core_bottom] + [to_dbu $spine_foot_height]}]
foreach spine $spines {
  lassign $spine foot_west foot_east
  set foot [odb::dbBlockage_create $block [expr {$foot_west - $shift}] [to_dbu $core_bottom] \
    [expr {$foot_east - $shift}] $foot_top]
  $foot setSoft
}

# PIN SLOTS
# Pins are placed on every other track of their layer. North and south pins
# keep clear of the M5 cell straps, whose chip x is the same in both revisions.
set outline [to_dbu $outline_width]
set top [to_dbu $die_height]
set corner [to_dbu $pin_corner_margin]
set strip [to_dbu $strip_width]
set tech [$db getTech]

proc track_slots {layer_name axis low high {every ""}} {
  if {$every eq ""} {
    set every $::pin_pitch_tracks
  }
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set offset [expr {$axis eq "x" ? $::shift : 0}]
  set slots {}
  set count 0
  foreach track $tracks {
    set chip [expr {$track + $offset}]
    if {$chip < $low || $chip > $high} {
      continue
    }
    if {$count % $every == 0} {
      lappend slots $chip
    }
    incr count
  }
  return $slots
}

proc clear_of_straps {x} {
  set pitch [to_dbu $::cell_strap_pitch]
  set width [to_dbu [dict get $::m5_cell_strap width]]
  set offset [to_dbu [dict get $::m5_cell_strap offset]]
  set keep [expr {$width / 2 + [to_dbu $::pin_strap_clearance] + [to_dbu $::pin_width] / 2}]
  foreach center [list $offset [expr {$offset + $pitch / 2}]] {
    set distance [expr {($x - $center) % $pitch}]
    if {$distance < $keep || $pitch - $distance < $keep} {
      return 0
    }
  }
  return 1
}

# A south pin under a macro that stands on the south edge would have to climb
# over it, so those macros and their halos keep the south edge free.
set halo [to_dbu $macro_halo]
set south_macros {}
foreach {inst chip_x macro_y orient} $placements {
  if {$macro_y == $macro_bottom} {
    lappend south_macros [list [expr {$chip_x - $halo}] [expr {$chip_x + [[$inst getMaster] getWidth] + $halo}]]
  }
}
proc under_column {x} {
  foreach span $::south_macros {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# The tracks between the slots are kept for a group that needs them.
set free(north) {}
set free(south) {}
set between(north) {}
foreach x [track_slots M5 x [expr {$strip + $corner}] [expr {$outline - $corner}]] {
  set on_grid($x) 1
}
foreach x [track_slots M5 x [expr {$strip + $corner}] [expr {$outline - $corner}] 1] {
  if {![clear_of_straps $x]} {
    continue
  }
  if {![info exists on_grid($x)]} {
    lappend between(north) $x
    continue
  }
  lappend free(north) $x
  if {![under_column $x]} {
    lappend free(south) $x
  }
}
set free(east) [track_slots M4 y $corner [expr {$top - $corner}]]
set free(west) $free(east)

# PIN GROUPS
# Ports of a bus are taken in bit order, and buses in the netlist's port order.
proc ports_matching {pattern} {
  set order {}
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} {
      continue
    }
    set base $name
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    if {[lsearch -exact $order $base] < 0} {
      lappend order $base
    }
    lappend bits [list [lsearch -exact $order $base] $bit $name]
  }
  set sorted {}
  foreach entry [lsort -command compare_port $bits] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}
proc compare_port {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return $difference
    }
  }
  return 0
}

set pin_side {}
proc place_group {side names low high} {
  global free pin_side
  set slots {}
  foreach slot $free($side) {
    if {$slot >= $low && $slot <= $high} {
      lappend slots $slot
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {[llength $slots] < $count} {
    error "$count pins do not fit on the $side edge between [to_um $low] and [to_um $high] um"
  }
  set taken {}
  foreach name $names index [spread $count [llength $slots]] {
    set slot [lindex $slots $index]
    lappend taken $slot
    dict set pin_side $name [list $side $slot]
  }
  set remaining {}
  foreach slot $free($side) {
    if {$slot ni $taken} {
      lappend remaining $slot
    }
  }
  set free($side) $remaining
}
proc spread {count slots} {
  if {$count == 1} {
    return [list [expr {$slots / 2}]]
  }
  set step [expr {double($slots - 1) / ($count - 1)}]
  set indices {}
  for {set i 0} {$i < $count} {incr i} {
    lappend indices [expr {int(round($i * $step))}]
  }
  return $indices
}
# A group that does not fit over its span takes the free slots nearest to it,
# or only those below it.
proc place_over {side names low high {grow both}} {
  global free
  set inside 0
  set below {}
  set above {}
  foreach slot [lsort -integer $free($side)] {
    if {$slot < $low} {
      set below [linsert $below 0 $slot]
    } elseif {$slot > $high} {
      lappend above $slot
    } else {
      incr inside
    }
  }
  while {$inside < [llength $names] && [llength $below] + ($grow eq "down" ? 0 : [llength $above]) > 0} {
    if {[llength $above] == 0 || $grow eq "down" || ([llength $below] > 0 && $low - [lindex $below 0] <= [lindex $above 0] - $high)} {
      set low [lindex $below 0]
      set below [lrange $below 1 end]
    } else {
      set high [lindex $above 0]
      set above [lrange $above 1 end]
    }
    incr inside
  }
  place_group $side $names $low $high
}
proc place_near {side name target} {
  global free
  set best {}
  foreach slot $free($side) {
    if {$best eq "" || abs($slot - $target) < abs($best - $target)} {
      set best $slot
    }
  }
  place_group $side [list $name] $best $best
}

set read_east [expr {$read_x + $buffer_width}]

if {$revision ne "S0"} {
  # north: each link bus over the channel its buffer faces, then the intake over
  # the table. The request bus spills west over the intake band, where its wires
  # reach the channel through rows. The response bus could spill only over the
  # read buffer, and its wires then crowd the corner of the buffer on their way
  # into the channel, so it takes every track over the channel first.
  place_over north [ports_matching {^mem_req_}] $table_east $write_x down
  foreach x $between(north) {
    if {$x > $read_east} {
      lappend free(north) $x
    }
  }
  set free(north) [lsort -integer $free(north)]
  place_over north [concat [ports_matching {^mem_rsp_}] [ports_matching {^pace_}]] $read_east [expr {$outline - $corner}]
  place_group north [ports_matching {^walk_}] $table_west $table_east

  # east: the prefetch port under the read buffer, in one block so that each
  # late grant stays near its lane; west: the whole edge
  set east_middle [expr {($buffer_y - $halo) / 2}]
  place_over east [ports_matching {^pf_}] $east_middle $east_middle
  place_group west [concat [ports_matching {^aclk$}] [ports_matching {^aresetn$}] [ports_matching {^s_axi_}]] 0 $top

  # south: clock and test controls under spine B, commands under the link
  # channel and the buffers, one scan pair under each chain's share of the core
  set spine_middle [expr {($column_x(2) + $tag_width + $column_x(3)) / 2}]
  place_near south clk $spine_middle
  place_near south rst_n $spine_middle
  place_near south scan_en $spine_middle
  place_near south test_mode $spine_middle
  place_group south [ports_matching {^cmd_}] $table_east $read_x
  set stripe [expr {($outline - $strip) / ($scan_chains - 1)}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $aclk_chain} {
      set target [expr {$strip + $corner}]
    } else {
      set target [expr {$outline - $corner - ($chain + 0.5) * $stripe}]
    }
    place_near south "scan_in\[$chain\]" $target
    place_near south "scan_out\[$chain\]" $target
  }
} else {
  # S0: every edge keeps the fast grade's order, which make reads from the
  # fast A0 floorplan, and each group spreads over the span of the logic that
  # it feeds, in the order listed, on the slots that groups before it left. A pin takes the free slot nearest its place in its group that
  # keeps the order and leaves enough slots for the pins after it.
  if {![info exists ::env(PIN_ORDER)] || ![file readable $::env(PIN_ORDER)]} {
    error "S0 takes its pin order from PIN_ORDER, which is not readable"
  }
  set handle [open $::env(PIN_ORDER)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lappend edge_order([lindex $line 0]) [lindex $line 1]
    }
  }
  close $handle

  # The M5 straps of a macro grid reach the north core edge over a macro
  # that stands flush with it, so no north pin goes over such a macro.
  set grid_halo [to_dbu $macro_grid_halo]
  set north_macros {}
  foreach {inst chip_x macro_y orient} $placements {
    if {$macro_y + [[$inst getMaster] getHeight] >= [to_dbu $core_top] - $halo} {
      lappend north_macros [list [expr {$chip_x - $grid_halo}] [expr {$chip_x + [[$inst getMaster] getWidth] + $grid_halo}]]
    }
  }
  set north_slots {}
  foreach slot $free(north) {
    set clear 1
    foreach span $north_macros {
      if {$slot >= [lindex $span 0] && $slot <= [lindex $span 1]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend north_slots $slot
    }
  }
  set free(north) $north_slots

  set top_corner [expr {$top - $corner}]
  set east_end [expr {$outline - $corner}]
  proc scan_target {chain} {
    global strip outline corner scan_chains aclk_chain
    if {$chain == $aclk_chain} {
      return [expr {$strip + $corner}]
    }
    set stripe [expr {($outline - $strip) / ($scan_chains - 1)}]
    return [expr {$outline - $corner - ($chain + 0.5) * $stripe}]
  }
  if {$arrangement eq "stacked"} {
    set spine_b [lindex $spines 1]
    set control [expr {([lindex $spine_b 0] + [lindex $spine_b 1]) / 2}]
    set pf_middle [expr {$read_y + $buffer_height / 2}]
    set groups [list \
      north {^mem_req_} [list $table_east $write_x down] \
      north {^(mem_rsp_|pace_)} [list $read_east $east_end up] \
      north {^walk_} [list $table_west $table_east] \
      east {^pf_} [list $pf_middle $pf_middle] \
      west {.} [list 0 $top] \
      south {^cmd_} [list $table_east $read_east] \
      south {^(clk|rst_n|scan_en|test_mode)$} [list $control $control]]
  } else {
    set above_row [expr {$map_top + $halo}]
    set control [lindex $spines 1 0]
    set groups [list \
      north {^(walk_|mem_req_)} [list [expr {$write_x + $buffer_width}] $read_x] \
      north {^(mem_rsp_|pace_)} [list $read_east $east_end up] \
      east {^pf_} [list $above_row $top_corner] \
      west {.} [list $above_row $top_corner] \
      south {^cmd_} [list [lindex $spines 1 0] [lindex $spines 2 1]] \
      south {^(clk|rst_n|scan_en|test_mode)$} [list $control $control]]
  }

  # slots of a span, widened until the group fits: on both sides, or only
  # down or up the edge where the other side is a buffer's corner
  proc span_slots {side low high count {grow both}} {
    set slots {}
    foreach slot [lsort -integer $::free($side)] {
      if {![info exists ::reserved($side,$slot)]} {
        lappend slots $slot
      }
    }
    set inside {}
    set below {}
    set above {}
    foreach slot $slots {
      if {$slot < $low} {
        set below [linsert $below 0 $slot]
      } elseif {$slot > $high} {
        lappend above $slot
      } else {
        lappend inside $slot
      }
    }
    if {$grow eq "down"} {
      set above {}
    } elseif {$grow eq "up"} {
      set below {}
    }
    while {[llength $inside] < $count && [llength $below] + [llength $above] > 0} {
      if {[llength $above] == 0 || ([llength $below] > 0 && $low - [lindex $below 0] <= [lindex $above 0] - $high)} {
        set low [lindex $below 0]
        set inside [linsert $inside 0 $low]
        set below [lrange $below 1 end]
      } else {
        set high [lindex $above 0]
        lappend inside $high
        set above [lrange $above 1 end]
      }
    }
    return $inside
  }

  foreach side {north east west south} {
    if {![info exists edge_order($side)]} {
      error "PIN_ORDER has no $side edge"
    }
    set names $edge_order($side)
    foreach name $names {
      set wanted($name) ""
    }
    foreach {group_side pattern span} $groups {
      if {$group_side ne $side} {
        continue
      }
      set members {}
      foreach name $names {
        if {[regexp $pattern $name] && $wanted($name) eq ""} {
          lappend members $name
        }
      }
      lassign $span low high grow
      set slots [span_slots $side $low $high [llength $members] [expr {$grow eq "" ? "both" : $grow}]]
      foreach name $members index [spread [llength $members] [llength $slots]] {
        set wanted($name) [lindex $slots $index]
        set reserved($side,$wanted($name)) 1
      }
    }
    foreach name $names {
      if {$wanted($name) eq "" && [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
        set wanted($name) [scan_target $chain]
      }
      if {$wanted($name) eq ""} {
        error "no span for $name on the $side edge"
      }
    }
    set slots [lsort -integer $free($side)]
    set count [llength $names]
    if {[llength $slots] < $count} {
      error "$count pins do not fit on the $side edge"
    }
    set first 0
    foreach name $names position [lsearch -all $names *] {
      set last [expr {[llength $slots] - ($count - $position)}]
      set best $first
      for {set index $first} {$index <= $last} {incr index} {
        if {abs([lindex $slots $index] - $wanted($name)) < abs([lindex $slots $best] - $wanted($name))} {
          set best $index
        }
        if {[lindex $slots $index] > $wanted($name)} {
          break
        }
      }
      dict set pin_side $name [list $side [lindex $slots $best]]
      set first [expr {$best + 1}]
    }
  }
}

# PIN SHAPES
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pin_side $name]} {
    lappend unplaced $name
    continue
  }
  lassign [dict get $pin_side $name] side slot
  set half [expr {$pin_length / 2.0}]
  switch $side {
    north {set layer M5; set location [list [to_um [expr {$slot - $shift}]] [expr {$die_height - $half}]]}
    south {set layer M5; set location [list [to_um [expr {$slot - $shift}]] $half]}
    east  {set layer M4; set location [list [expr {$die_width - $half}] [to_um $slot]]}
    west  {set layer M4; set location [list $half [to_um $slot]]}
  }
  set size [expr {$layer eq "M5" ? [list $pin_width $pin_length] : [list $pin_length $pin_width]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
if {[llength $unplaced] > 0} {
  error "ports with no edge: $unplaced"
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 1_floorplan
