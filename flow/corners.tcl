source [file join [file dirname [info script]] settings.tcl]

# CORNERS
# Setup is repaired at SS and hold at FF, so the stages after placement load
# both. The macros have a typical view only, which serves every corner.
set corner_tags {ss SS tt TT ff FF}
set library_stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set repair_corners {ss ff}

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, so that any drop analysis on the grid can run.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Repair must not bring back a flop without a scan twin.
lappend dont_use_cells DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

proc read_corner_libraries {corners} {
  global platform_dir vt_tags macro_masters corner_tags library_stamps
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $vt_tags {
      foreach {group stamp} $library_stamps {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${stamp}.lib*]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
  source $platform_dir/liberty_suppressions.tcl
  # The FF file of the SIMPLE cells adds an unconditional arc to the XOR
  # cells that the SS file lacks. Their conditional arcs still time both.
  suppress_message STA 1122
}

# Behind the tree the constraints are read with ::clock_tree_built set, so
# that port budgets count from the mean clock arrival at the registers.
proc open_corner_stage {odb {tree_built 1} {corners ""} {sdc ""}} {
  global flow_sdc platform_dir dont_use_cells signal_layers clock_layers repair_corners upper_layer_rc
  if {$corners eq ""} {
    set corners $repair_corners
  }
  if {$sdc eq ""} {
    set sdc $flow_sdc
  }
  read_corner_libraries $corners
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Setup at SS and hold at FF, the figures of the stage logs and the run
# table, with the worst paths of both
proc report_stage_slack {stage} {
  global repair_corners
  lassign $repair_corners slow fast
  puts [format "%s: setup at %s WNS %.1f ps TNS %.1f ps, hold at %s WNS %.1f ps TNS %.1f ps" $stage \
    $slow [worst_slack -max -corner $slow] [total_negative_slack -max -corner $slow] \
    $fast [worst_slack -min -corner $fast] [total_negative_slack -min -corner $fast]]
  puts [format "%s: hold at %s WNS %.1f ps" $stage $slow [worst_slack -min -corner $slow]]
  report_checks -path_delay max -scenes $slow -group_path_count 1 -format end
  report_checks -path_delay min -scenes $fast -group_path_count 1 -format end
}

# Standard cells without taps and fill, and their area in um2
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $count $area]
}

proc report_cell_growth {before} {
  lassign $before count area
  lassign [cell_summary] now_count now_area
  puts [format "cells: %d before, %d now (%+.1f%%); area %.1f um2 before, %.1f um2 now (%+.1f%%)" \
    $count $now_count [expr {100.0 * ($now_count - $count) / $count}] \
    $area $now_area [expr {100.0 * ($now_area - $area) / $area}]]
  report_design_area
}
