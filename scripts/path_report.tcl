source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/5_stitch.odb"}]
open_stage $layout
estimate_parasitics -placement

# PATH GROUPS
# The worst setup path of each group that binds the floorplan: the late
# prefetch grants, the link between the north pins and both buffers, and the
# table's read, compare and merge loop.
set table_macros [get_cells -hierarchical {u_table.*u_macro}]
set groups [list \
  "any path" {} \
  "grant" [list -from [get_ports {pf_l0_grant pf_l1_grant}]] \
  "link in (mem_rsp_ pins)" [list -from [get_ports mem_rsp_*]] \
  "link into read buffer" [list -to [get_cells u_rbuf.u_sram.u_macro]] \
  "link out of write buffer" [list -from [get_cells u_wbuf.u_sram.u_macro]] \
  "link out (mem_req_ pins)" [list -to [get_ports mem_req_*]] \
  "table read and merge" [list -from $table_macros] \
  "table write" [list -to $table_macros]]

puts [format "%-26s %9s  %s" group "slack ps" "start -> end"]
foreach {label options} $groups {
  set path [lindex [find_timing_paths {*}$options -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    error "no path for the group $label"
  }
  puts [format "%-26s %9.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
