source [file join [file dirname [info script]] corners.tcl]

# TIMING OF THE CHANGED PATHS
# Setup at SS and hold at FF and SS on extracted wires, for the whole layout
# and through each pin that the change rewired, on release 1.2's layout and
# on the ECO layout alike.
open_corner_stage $::env(TIMING_DB) 1 "" constraints/fast/func.sdc
lassign $repair_corners slow fast
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_slack $::env(TIMING_LABEL)

set table [open $::env(TIMING_TABLE) w]
puts $table "pin\tsetup_ss_ps\thold_ff_ps\thold_ss_ps"
foreach name $::env(TIMING_PINS) {
  set pin [get_pins $name]
  set row [list $name]
  foreach {side scene} [list max $slow min $fast min $slow] {
    set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $scene] 0]
    lappend row [expr {$path eq "" ? "constant" : [format %.1f [get_property $path slack]]}]
  }
  puts $table [join $row \t]
  report_checks -through $pin -path_delay max -scenes $slow -fields {cap slew fanout} -digits 1
}
close $table
