source [file join [file dirname [info script]] corners.tcl]

# Each corner's Liberty is written in a session that loads that corner alone,
# since with several loaded the fast view takes the slow clock-to-output.
# Without VIEW_CORNER the session writes the views that no corner changes.
set views_dir $results_dir/views
file mkdir $views_dir
set func_sdc constraints/func.sdc

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)

  # The driving cell of the clock port would count into every arc of the
  # model, so the views are timed from a copy of the functional constraints
  # without it.
  set source [open $func_sdc]
  set lines [split [read $source] "\n"]
  close $source
  set view_sdc $views_dir/view_$corner.sdc
  set copy [open $view_sdc w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $copy $line
    }
  }
  close $copy

  # The kit has one set of extraction rules, so every corner reads the SPEF
  # of the hand-off.
  open_corner_stage $results_dir/final.odb 1 [list $corner] $view_sdc
  read_spef $views_dir/$top_module.spef
  write_timing_model -scene $corner -library_name ${top_module}_$corner -cell_name $top_module \
    $views_dir/${top_module}_$corner.lib
} else {
  open_corner_stage $results_dir/final.odb 1 [lindex $repair_corners 0] $func_sdc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$top_module.spef
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
  set physical_cells [list $tap_master]
  foreach vt $vt_tags {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical_cells $views_dir/$top_module.v
  read_spef $views_dir/$top_module.spef
  write_sdc $views_dir/$top_module.sdc
}
