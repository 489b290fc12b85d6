source [file join [file dirname [info script]] settings.tcl]

# ROUTING SESSION
# The router moves neighbouring wires when it routes new connections, even
# fixed ones. This session therefore reads the patched DEF (it fails on the
# database), turns every net that keeps its wires into a special net whose
# shapes are special wires, so that the router takes them as fixed, and
# routes only the opened nets. Their wiring goes back into the patched DEF.
read_libraries
read_def $results_dir/eco2_patched.def
set block [ord::get_db_block]

set opened {}
set names [open $results_dir/eco2_opened_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
  dict set opened $name 1
}
close $names

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[dict exists $opened [$net getName]]} {
    error "opened net [$net getName] still has wires"
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held"

# ROUTE
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal [join $signal_layers -]
global_route -verbose
detailed_route -output_drc $results_dir/eco2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $results_dir/eco2_route_drc.rpt]} {
  set report [open $results_dir/eco2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations: $violations"
write_def $results_dir/eco2_routed.def
