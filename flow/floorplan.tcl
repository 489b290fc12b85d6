source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $netlist
link_design $top_module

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
# Way columns are mirrored in pairs so that every pin edge faces a spine:
# way 0 (MY) | spine A | way 1 (R0) way 2 (MY) | spine B | way 3 (R0).
# The write buffer faces the link channel west of it and the read buffer faces
# the east logic, back to back at the north edge.
set site [to_dbu $site_width]
proc snap_up {value} { return [expr {(($value + $::site - 1) / $::site) * $::site}] }

set tag_width [[[dict get $tags 0] getMaster] getWidth]
set map_height [[[dict get $maps 0] getMaster] getHeight]
set column_gaps [list [to_dbu $spine_width] [to_dbu $macro_gap] [to_dbu $spine_width] [to_dbu $link_channel_width]]
# columns start on a row that is also an M4 track, clear of the south edge
set row [to_dbu $row_height]
set track [to_dbu 0.048]
set y [to_dbu $core_bottom]
while {$y < [to_dbu [expr {$core_bottom + $edge_clearance}]] || $y % $track != 0} {
  incr y $row
}
set x [to_dbu [expr {$strip_width + $west_logic_width}]]
set placements {}
foreach way {0 1 2 3} orient {MY R0 MY R0} gap $column_gaps {
  set x [snap_up $x]
  lappend placements [dict get $maps $way] $x $y $orient
  lappend placements [dict get $tags $way] $x [expr {$y + $map_height + [to_dbu $macro_stack_gap]}] $orient
  set column_x($way) $x
  set x [expr {$x + $tag_width + $gap}]
}
set buffer_width [[[dict get $buffers write] getMaster] getWidth]
set buffer_height [[[dict get $buffers write] getMaster] getHeight]
set buffer_y [expr {[to_dbu $core_top] - $buffer_height}]
set write_x [snap_up $x]
set read_x [snap_up [expr {$write_x + $buffer_width + [to_dbu $macro_gap]}]]
lappend placements [dict get $buffers write] $write_x $buffer_y R0
lappend placements [dict get $buffers read] $read_x $buffer_y MY

set shift [to_dbu $frame_shift]
foreach {inst chip_x y orient} $placements {
  set local_x [to_um [expr {$chip_x - $shift}]]
  place_macro -macro_name [$inst getName] -location [list $local_x [to_um $y]] -orientation $orient
}

# PIN SLOTS
# Pins are placed on every other track of their layer. North and south pins
# keep clear of the M5 cell straps, whose chip x is the same in both revisions.
set outline [to_dbu $outline_width]
set top [to_dbu $die_height]
set corner [to_dbu $pin_corner_margin]
set strip [to_dbu $strip_width]
set tech [$db getTech]

proc track_slots {layer_name axis low high} {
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
    if {$count % $::pin_pitch_tracks == 0} {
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

set free(north) {}
set free(south) {}
foreach x [track_slots M5 x [expr {$strip + $corner}] [expr {$outline - $corner}]] {
  if {[clear_of_straps $x]} {
    lappend free(north) $x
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

set table_west $column_x(0)
set table_east [expr {$column_x(3) + $tag_width}]
set east_logic [expr {$read_x + $buffer_width}]

# north: intake over the table, each link bus over the channel its buffer faces
place_group north [ports_matching {^walk_}] $table_west $table_east
place_group north [ports_matching {^mem_req_}] $table_east $write_x
place_group north [concat [ports_matching {^mem_rsp_}] [ports_matching {^pace_}]] $east_logic [expr {$outline - $corner}]

# east and west
place_group east [ports_matching {^pf_}] 0 $top
place_group west [concat [ports_matching {^aclk$}] [ports_matching {^aresetn$}] [ports_matching {^s_axi_}]] 0 $top

# south: clock and test controls under the table, commands under the link channel,
# one scan pair under each chain's share of the core
set table_middle [expr {($column_x(1) + $tag_width + $column_x(2)) / 2}]
place_near south clk $table_middle
place_near south rst_n $table_middle
place_near south scan_en $table_middle
place_near south test_mode $table_middle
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
