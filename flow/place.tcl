source [file join [file dirname [info script]] settings.tcl]

open_stage $results_dir/3_scan_swap.odb

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# Legalized here so that the chains are stitched, and the floorplan and early
# checks judged, on cells that sit in rows.
detailed_placement

# TIMING
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_place
