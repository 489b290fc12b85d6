# SPARE SETS
# The floorplan check reads these settings too: its bound on the distance from
# a logic cell to a set is the diagonal of a square of the pitch.
set spare_prefix spare
if {![info exists spare_pitch]} {
  set spare_pitch 30.24               ;# um, 14 row and M4 track steps
}
set spare_reach 10.8                  ;# um, farthest row searched for free sites
set spare_tie TIELOx1_ASAP7_75t_R
set spare_set {
  flop  SDFHx1_ASAP7_75t_R
  nor3  NOR3x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  ao32  AO32x1_ASAP7_75t_R
  oa21  OA21x2_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  inv2  INVx1_ASAP7_75t_R
}

# Free sites nearest a point, from the row segments and what already stands in
# them: {x y orient}, or "" where none is within reach
proc spare_site {width x y} {
  global spare_rows spare_taken spare_reach_dbu spare_site_width
  set best ""
  foreach row $spare_rows {
    lassign $row row_y row_x0 row_x1 orient
    set rise [expr {abs($row_y - $y)}]
    if {$rise > $spare_reach_dbu} {
      continue
    }
    set gap_start $row_x0
    foreach interval [concat [dict get $spare_taken $row_y] [list [list $row_x1 $row_x1]]] {
      lassign $interval taken_x0 taken_x1
      set gap_end [expr {min($taken_x0, $row_x1)}]
      if {$gap_end - $gap_start >= $width} {
        set site_x [expr {max($gap_start, min($x - $width / 2, $gap_end - $width))}]
        set site_x [expr {$row_x0 + (($site_x - $row_x0 + $spare_site_width - 1) / $spare_site_width) * $spare_site_width}]
        if {$site_x + $width <= $gap_end} {
          set cost [expr {abs($site_x + $width / 2 - $x) + $rise}]
          if {$best eq "" || $cost < [lindex $best 3]} {
            set best [list $site_x $row_y $orient $cost]
          }
        }
      }
      set gap_start [expr {max($gap_start, $taken_x1)}]
    }
  }
  return [lrange $best 0 2]
}

# The core is cut into squares of the pitch, and every square that holds logic
# gets a set on the free sites nearest the logic cell at the mean of its logic,
# so that no placed cell moves. Every input is tied low, the gates' from one
# tie cell and the flop's (D, SI, SE and CLK) from another. The gates, their
# tie and its net are dont_touch, so that repair neither sizes nor buffers
# them. The flop and its tie stay free, because a dont_touch flop stops the
# tree builder.
proc insert_spares {} {
  global spare_prefix spare_pitch spare_reach spare_tie spare_set macro_halo
  global spare_rows spare_taken spare_reach_dbu spare_site_width
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set spare_reach_dbu [expr {round($spare_reach * $dbu)}]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]

  # rows and the sites taken in them
  set spare_rows {}
  set spare_taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    dict set spare_taken [$box yMin] {}
    set spare_site_width [$row getSpacing]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {row_y intervals} $spare_taken {
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        dict lappend spare_taken $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {row_y intervals} $spare_taken {
    dict set spare_taken $row_y [lsort -integer -index 0 $intervals]
  }

  # keep-outs: macro halos and the cell-free bands
  set halo [expr {round($macro_halo * $dbu)}]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # logic cells by square
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set kept_out 0
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set kept_out 1
        break
      }
    }
    if {!$kept_out} {
      dict lappend squares [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] \
        [list $x [$box yMin]]
    }
  }

  # sets
  set created 0
  foreach square [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $squares]]] {
    set cells [dict get $squares $square]
    set mean_x 0.0
    set mean_y 0.0
    foreach cell $cells {
      set mean_x [expr {$mean_x + [lindex $cell 0]}]
      set mean_y [expr {$mean_y + [lindex $cell 1]}]
    }
    set mean_x [expr {$mean_x / [llength $cells]}]
    set mean_y [expr {$mean_y / [llength $cells]}]
    set nearest ""
    foreach cell $cells {
      set distance [expr {hypot([lindex $cell 0] - $mean_x, [lindex $cell 1] - $mean_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $cell
        set nearest_distance $distance
      }
    }
    lassign $nearest anchor_x anchor_y

    set set_name ${spare_prefix}_[join $square _]
    set members {}
    set ties {}
    foreach role {gates flop} suffix {tie flop_tie} net_suffix {low flop_low} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${set_name}_$suffix]
      set net [odb::dbNet_create $block ${set_name}_$net_suffix]
      [$tie findITerm L] connect $net
      dict set ties $role [list $tie $net]
    }
    foreach {kind master_name} $spare_set {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no spare master $master_name"
      }
      set inst [odb::dbInst_create $block $master ${set_name}_$kind]
      set role [expr {[$master isSequential] ? "flop" : "gates"}]
      lassign [dict get $ties $role] tie net
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend members $inst
      incr created
    }
    foreach role {gates flop} {
      lappend members [lindex [dict get $ties $role] 0]
    }

    foreach inst $members {
      [$inst findITerm VDD] connect $vdd
      [$inst findITerm VSS] connect $vss
      set width [[$inst getMaster] getWidth]
      set site [spare_site $width $anchor_x $anchor_y]
      if {$site eq ""} {
        error "no free sites for [$inst getName] within $spare_reach um of its set"
      }
      lassign $site site_x site_y orient
      $inst setOrient $orient
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus PLACED
      dict lappend spare_taken $site_y [list $site_x [expr {$site_x + $width}]]
      dict set spare_taken $site_y [lsort -integer -index 0 [dict get $spare_taken $site_y]]
    }
    lassign [dict get $ties gates] tie net
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    $net setDoNotTouch 1
  }

  # Every spare already stands on free sites, so legalization should move
  # nothing.
  detailed_placement
  puts [format "spare cells: %d in %d sets of %d, pitch %.2f um" $created [dict size $squares] \
    [expr {[llength $spare_set] / 2}] $spare_pitch]
}
