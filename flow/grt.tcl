source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $results_dir/6_cts.odb
set stage_start [clock seconds]
set before [cell_summary]

# ROUTING RESOURCES
# M2 to M4 keep the cut of the congestion estimate at placement. M5 to M7
# have wide pitches and few pin accesses, so they take a smaller one. With a
# quarter on every layer, two gcell edges beside the pins of way 3 kept one
# track of overflow each.
set upper_adjustment 0.15
set_global_routing_layer_adjustment [lindex $signal_layers 0]-M4 $routing_adjustment
set_global_routing_layer_adjustment M5-[lindex $signal_layers 1] $upper_adjustment

# Routes are kept even with overflow, so that the congestion of a floorplan
# can be judged from the report. Such a database is saved under another
# name, and the stage fails before detailed routing.
set congestion_report $results_dir/7_grt_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage_slack "global route"

# REPAIR ON GLOBAL ROUTES
set setup_margin 0
# Sign-off's extraction read up to 0.4 ps less hold than the router's on input
# paths, so repair keeps 2 ps in hand.
set hold_margin 2
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$grade eq "fast"} {
  repair_hold_on_branches -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ANTENNAS
# The platform's technology LEF carries no antenna rules, so this repairs
# nothing today, but a kit update would be caught here.
if {[check_antennas -report_file $results_dir/7_grt_antennas.rpt] > 0} {
  global_route -start_incremental
  repair_antennas
  detailed_placement
  global_route -end_incremental -allow_congestion
  check_antennas -report_file $results_dir/7_grt_antennas.rpt
}

# FIGURES
estimate_parasitics -global_routing
report_stage_slack "global route repaired"
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
report_cell_growth $before
puts [format "stage time: %d s" [expr {[clock seconds] - $stage_start}]]

if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  save_stage 7_grt_overflow
  error "global route leaves overflow, see $congestion_report"
}
save_stage 7_grt
write_guides $results_dir/7_grt.guide
write_sdc $results_dir/7_grt.sdc
