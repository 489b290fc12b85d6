source [file join [file dirname [info script]] settings.tcl]

# FINAL DATABASE
# The spliced DEF is the layout of record. The database and the netlist are
# read back from it.
read_libraries
read_def $results_dir/final.def
set block [ord::get_db_block]
write_db $results_dir/final.odb

set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat $filler_cells [list $tap_master]] $results_dir/final.v
