source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $results_dir/9_eco.odb
set block [ord::get_db_block]
set stage_start [clock seconds]

# FILL
# Every gap in the rows gets filler cells of each flavour, so that a gap
# takes the implant of its neighbours, and the taps stay. Decap cells are
# left out because their M1 can break spacing to wires routed before them.
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Every site of every row must now be taken.
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    incr covered [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$covered != $row_area} {
  error [format "fill leaves %.3f um2 of the rows empty" [expr {double($row_area - $covered) / $dbu / $dbu}]]
}

# FINAL DATABASE
save_stage final
write_verilog -remove_cells [concat $filler_cells [list $tap_master]] $results_dir/final.v
write_sdc $results_dir/final.sdc
report_design_area
puts [format "stage time: %d s" [expr {[clock seconds] - $stage_start}]]
