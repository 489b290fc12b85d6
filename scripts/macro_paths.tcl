source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clocks.tcl]

# A stage's database with placement wires or with a SPEF. Before the tree
# (PATHS_IDEAL) the clocks are ideal, as placement times them.
set layout [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$results_dir/6_cts.odb"}]
set ideal [expr {[info exists ::env(PATHS_IDEAL)] && $::env(PATHS_IDEAL)}]
open_corner_stage $layout [expr {!$ideal}] {ss ff} [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : $flow_sdc}]
if {[info exists ::env(PATHS_SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(PATHS_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# MACRO CLOCKS
# Each macro's arrival against the registers' mean, at SS and FF, and the
# clock gate that feeds it, if any.
foreach corner {ss ff} {
  set mean($corner) [mean_register_arrival clk $corner]
}
puts [format "%-44s %9s %9s  %s" macro "ss ps" "ff ps" "gate"]
foreach pin [get_pins -hierarchical *u_macro/clk] {
  set name [get_full_name [get_property $pin instance]]
  set row {}
  foreach corner {ss ff} {
    lappend row [expr {[clock_arrival $pin clk $corner] - $mean($corner)}]
  }
  puts [format "%-44s %+9.1f %+9.1f  %s" $name {*}$row [expr {[is_gated $pin] ? "gated" : "free"}]]
}

# PATH GROUPS
# The worst setup path at SS and hold path at FF of each group around the
# macros, and the clock gating checks of every gate.
set tags [get_cells -hierarchical {u_table.*u_tag.u_macro}]
set maps [get_cells -hierarchical {u_table.*u_map.u_macro}]
set buffers [get_cells {u_wbuf.u_sram.u_macro u_rbuf.u_sram.u_macro}]
set macro_gates [get_pins -quiet -hierarchical *u_sram.u_clock_gate.u_icg/ENA]
set macro_gates [concat $macro_gates [get_pins -quiet -hierarchical {*u_tag.u_clock_gate.u_icg/ENA *u_map.u_clock_gate.u_icg/ENA}]]
set other_gates {}
foreach pin [get_pins -hierarchical */ENA] {
  if {[lsearch -exact $macro_gates $pin] < 0 && [string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend other_gates $pin
  }
}
set groups [list \
  "tag to compare" [list -from $tags] \
  "map out" [list -from $maps] \
  "into tags and maps" [list -to [concat $tags $maps]] \
  "buffers out" [list -from $buffers] \
  "into buffers" [list -to $buffers]]
if {[llength $macro_gates] > 0} {
  lappend groups "macro gate enables" [list -to $macro_gates]
}
if {[llength $other_gates] > 0} {
  lappend groups "register gate enables" [list -to $other_gates]
}
puts [format "%-24s %10s %10s  %s" group "setup ss" "hold ff" "worst setup path"]
foreach {label options} $groups {
  set setup [lindex [find_timing_paths {*}$options -path_delay max -scenes ss -sort_by_slack] 0]
  set hold [lindex [find_timing_paths {*}$options -path_delay min -scenes ff -sort_by_slack] 0]
  if {$setup eq "" || $hold eq ""} {
    error "no path for the group $label"
  }
  puts [format "%-24s %10.1f %10.1f  %s -> %s" $label [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
}
puts "macro gates: [llength $macro_gates], register gates: [llength $other_gates]"
if {[llength $macro_gates] > 0} {
  report_checks -to $macro_gates -path_delay max -scenes ss -format full_clock_expanded -digits 1
}
report_checks -from $tags -path_delay max -scenes ss -format full_clock_expanded -digits 1
