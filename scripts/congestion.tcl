source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/5_stitch.odb"}]
set out_dir [expr {[info exists ::env(CONGESTION_DIR)] ? $::env(CONGESTION_DIR) : "$results_dir/congestion"}]
file mkdir $out_dir
open_stage $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# OUTLINE AND MACROS
set file [open $out_dir/outline.csv w]
puts $file "kind,name,x0,y0,x1,y1"
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $file "$kind,$kind,[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $file "macro,[$inst getName],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
  }
}
close $file

# NET BOXES AND PINS
# Every signal pin counts once, at its centre; macro pins are taken at their
# shapes on the macro edge.
set nets [open $out_dir/nets.csv w]
set pins [open $out_dir/pins.csv w]
puts $nets "net,pins,x0,y0,x1,y1"
puts $pins "x,y"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} {
      continue
    }
    set box [$iterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [expr {[llength $points] / 2}]
  if {$count < 2} {
    continue
  }
  set x0 [lindex $points 0]
  set x1 $x0
  set y0 [lindex $points 1]
  set y1 $y0
  foreach {x y} $points {
    puts $pins "[um $x],[um $y]"
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  puts $nets "[$net getName],$count,[um $x0],[um $y0],[um $x1],[um $y1]"
}
close $nets
close $pins

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
with_output_to_variable route_log {global_route -verbose -allow_congestion}
puts $route_log

set file [open $out_dir/layers.csv w]
puts $file "layer,resource,demand,usage_pct,overflow_h,overflow_v,overflow"
set in_table 0
foreach line [split $route_log "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
    continue
  }
  if {$in_table && [regexp {^(M[0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $line -> layer resource demand usage high_h high_v total]} {
    puts $file "$layer,$resource,$demand,$usage,$high_h,$high_v,$total"
  }
  if {$in_table && [string match "Total*" $line]} {
    break
  }
}
close $file

# usage and capacity of each gcell, layer by layer
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set file [open $out_dir/gcells.csv w]
puts $file "layer,column,row,x,y,capacity,usage"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set name [$layer getName]
  set column 0
  foreach x $xs {
    set row 0
    foreach y $ys {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      if {$capacity > 0 || $usage > 0} {
        puts $file "$name,$column,$row,[um $x],[um $y],$capacity,$usage"
      }
      incr row
    }
    incr column
  }
}
close $file
puts "placement estimates written to $out_dir"
