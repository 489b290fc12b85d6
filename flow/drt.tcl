source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $results_dir/7_grt.odb
set stage_start [clock seconds]

# DETAILED ROUTE
# Signals stay on M2 to M7, with M1 only to reach the pins. M8 and M9 carry
# the supply mesh and its pins.
lassign $signal_layers bottom_layer top_layer
set route_iterations 64
detailed_route -output_drc $results_dir/8_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# CHECKS
set violations 0
if {[file exists $results_dir/8_route_drc.rpt]} {
  set report [open $results_dir/8_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations: $violations"
check_antennas -report_file $results_dir/8_route_antennas.rpt

# The database is written before extraction, which drops the router's
# patches.
save_stage 8_route
write_sdc $results_dir/8_route.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route.spef
read_spef $results_dir/8_route.spef
report_stage_slack "detailed route"
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
puts [format "stage time: %d s" [expr {[clock seconds] - $stage_start}]]
