source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $results_dir/8_route.odb
read_spef $results_dir/8_route.spef
set block [ord::get_db_block]
set stage_start [clock seconds]
set before [cell_summary]
lassign $repair_corners slow fast
report_stage_slack "routed"

# REPAIR ROUNDS
# The ECO repairs only ends that fail on extracted wires, in rounds, since
# the wires of one round's repairs can move a neighbour's slack. A margin
# just under zero keeps repair from padding ends that already meet. A
# database that meets timing passes through unchanged. Each round writes
# the database before extraction, which drops the router's patches.
set setup_margin 0
# Sign-off's extraction read up to 0.4 ps less hold than the router's on input
# paths, so repair keeps 2 ps in hand.
set hold_margin 2
set eco_rounds 3
lassign $signal_layers bottom_layer top_layer
file copy -force $results_dir/8_route.spef $results_dir/9_eco.spef

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[worst_slack -max -corner $slow] >= 0 && [worst_slack -min] >= 0} {
    break
  }

  # Cells, their places and their nets before the repair
  set cells_before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  if {$grade eq "fast"} {
    repair_hold_on_branches -hold_margin $hold_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement

  # Nets of new, resized, moved or removed cells lose their wires and are
  # routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 1] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
    dict unset cells_before $name
  }
  dict for {name entry} $cells_before {
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
  set rerouted 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results_dir/9_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file $results_dir/9_eco_antennas.rpt
  save_stage 9_eco
  write_sdc $results_dir/9_eco.sdc

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/9_eco.spef
  read_spef $results_dir/9_eco.spef
  puts "ECO round $round: $rerouted nets routed again"
  report_stage_slack "ECO round $round"
}
if {$round == 1} {
  save_stage 9_eco
  write_sdc $results_dir/9_eco.sdc
}
report_cell_growth $before
puts [format "stage time: %d s" [expr {[clock seconds] - $stage_start}]]
