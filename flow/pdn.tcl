source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/1_floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Vertical straps take their offsets in the chip frame, so that B0 keeps every
# strap and supply pin at A0's chip x.
proc local_offset {chip_offset pitch} {
  return [expr {fmod($chip_offset - $::frame_shift + 100.0 * $pitch, $pitch)}]
}
proc pair_spacing {width pitch} {
  return [expr {$pitch / 2.0 - $width}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set width [dict get $m5_cell_strap width]
add_pdn_stripe -grid core -layer M5 -width $width -pitch $cell_strap_pitch \
  -spacing [pair_spacing $width $cell_strap_pitch] \
  -offset [local_offset [dict get $m5_cell_strap offset] $cell_strap_pitch]

dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset \
    -spacing [pair_spacing $width $pitch]
}

set width [dict get $m7_strap width]
add_pdn_stripe -grid core -layer M7 -width $width -pitch $cell_strap_pitch \
  -spacing [pair_spacing $width $cell_strap_pitch] \
  -offset [local_offset [dict get $m7_strap offset] $cell_strap_pitch]

dict with m8_strap {
  add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -offset $offset \
    -spacing [pair_spacing $width $pitch]
}

set width [dict get $m9_strap width]
add_pdn_stripe -grid core -layer M9 -width $width -pitch $cell_strap_pitch \
  -spacing [pair_spacing $width $cell_strap_pitch] \
  -offset [local_offset [dict get $m9_strap offset] $cell_strap_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# M5 straps join the macros' M4 supply pins and meet the core grid's M6
# straps, which run over the macros. The macro grids stop inside the row halo,
# so that the rails beside a macro still meet core straps.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo $macro_grid_halo
dict with m5_macro_strap {
  add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset \
    -spacing [pair_spacing $width $pitch]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
# Nothing of the grid may leave the die, and no M5 pin may touch an M5 strap.
set die [$block getDieArea]
set m5_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend m5_pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set spacing [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set faults 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "grid shape of $net outside the die: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr faults
      }
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach pin $m5_pins {
        lassign $pin name x0 y0 x1 y1
        if {$x0 < [$box xMax] + $spacing && $x1 > [$box xMin] - $spacing && $y0 < [$box yMax] + $spacing && $y1 > [$box yMin] - $spacing} {
          puts "pin $name is too close to an M5 strap of $net"
          incr faults
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        puts "supply pin of $net on [[$box getTechLayer] getName]"
        incr faults
      }
    }
  }
}
if {$faults > 0} {
  error "$faults faults in the power grid"
}

save_stage 2_pdn
