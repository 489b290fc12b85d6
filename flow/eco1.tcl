source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set stage_start [clock seconds]
lassign $repair_corners slow fast
lassign $signal_layers bottom_layer top_layer
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# START
# Cells of release 1.0 with their places, so that the stage can prove that
# none moved, changed or went away.
set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $filler_cells} {
    dict set start_cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
puts "start: [dict size $start_cells] cells without fill"

global_route -start_incremental

proc check_start {step} {
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "cell $name of release 1.0 is gone after $step"
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $::start_cells $name]} {
      error "cell $name of release 1.0 changed after $step: [dict get $::start_cells $name] to $now"
    }
  }
}

# PATCH
# The generated patch calls these procedures. A name that exists already, or
# one that is missing, stops the stage.
set eco_cells {}
set eco_groups {}
set eco_clocked {}
set eco_touched {}
set removed {}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master group} {
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO cell $name exists already"
  }
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  odb::dbInst_create $::block $lib_master $name
  lappend ::eco_cells $name
  dict lappend ::eco_groups $group $name
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the layout"
  }
  return $net
}

proc eco_connect {cell pin net_name} {
  set inst [$::block findInst $cell]
  set net [eco_find_net $net_name]
  [$inst findITerm $pin] connect $net
  dict set ::eco_touched $net_name 1
}

proc eco_rewire {cell pin net_name} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    error "ECO cell $cell is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  dict set ::eco_touched [$old getName] 1
  $iterm disconnect
  $iterm connect [eco_find_net $net_name]
  dict set ::eco_touched $net_name 1
}

# A new register takes the clock leaf and the scan enable of its reference
# register, and its chain runs into the reference's scan input.
proc eco_reference_net {cell pin reference} {
  set inst [$::block findInst $reference]
  if {$inst eq "NULL"} {
    error "reference register $reference is not in the layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "reference register $reference has no $pin net"
  }
  eco_connect $cell $pin [$net getName]
}

proc eco_clock {cell pin reference} {
  eco_reference_net $cell $pin $reference
  lappend ::eco_clocked $cell
}

proc eco_scan_enable {cell pin reference} {
  eco_reference_net $cell $pin $reference
}

proc eco_chain {reference args} {
  set inst [$::block findInst $reference]
  set scan_in [[$inst findITerm SI] getNet]
  foreach cell $args {
    eco_connect $cell SI [$scan_in getName]
    set scan_in [[[$::block findInst $cell] findITerm QN] getNet]
  }
  eco_rewire $reference SI [$scan_in getName]
}

source $::env(ECO_PATCH)
puts "patch: [llength $eco_cells] cells, [llength $eco_clocked] registers"

# PLACES
# Each new cell starts at the mean place of the cells on its nets, found by
# repeated averaging with the existing cells fixed, so that a cone spreads
# between its sources and its register. Clock, scan and wide nets are left
# out of the mean.
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc net_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {CLK SE SI} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[$other getInst] ne $inst && (![dict exists $::cell_group $name]
          || [dict get $::cell_group $name] eq [dict get $::cell_group [$inst getName]])} {
        lappend neighbours $name
      }
    }
  }
  return $neighbours
}

# A net between two groups, such as the pulse from the response check to
# the link error registers, is a long wire and pulls neither.
set cell_group {}
dict for {group names} $eco_groups {
  foreach name $names {
    dict set cell_group $name $group
  }
}
set place {}
set neighbours {}
foreach name $eco_cells {
  dict set neighbours $name [net_neighbours [$block findInst $name]]
}
dict for {group names} $eco_groups {
  set points {}
  foreach name $names {
    foreach other [dict get $neighbours $name] {
      if {[dict exists $start_cells $other]} {
        lappend points [lindex [dict get $start_cells $other] 1]
      }
    }
  }
  if {![llength $points]} {
    error "ECO group $group touches no existing cell"
  }
  foreach name $names {
    dict set place $name [mean_point $points]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach name $eco_cells {
    set points {}
    foreach other [dict get $neighbours $name] {
      if {[dict exists $place $other]} {
        lappend points [dict get $place $other]
      } elseif {[dict exists $start_cells $other]} {
        lappend points [lindex [dict get $start_cells $other] 1]
      }
    }
    if {[llength $points]} {
      dict set place $name [mean_point $points]
    }
  }
}
foreach name $eco_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $place $name]
  $inst setPlacementStatus PLACED
}

# CLOCK LEAVES
# With all new registers on their reference leaves, the leaf that took
# seventeen of them broke the clock slew limit (93.8 ps against 60 at TT on
# A0). A leaf that takes more than four new registers therefore hands them to
# a leaf buffer of their own: the master of the leaf's driver, on the
# driver's input net, at the middle of those registers, so that their clock
# arrives as their neighbours' does and the leaf keeps its released load.
set leaf_share 4
set new_leaves {}
foreach cell $eco_clocked {
  set leaf [[[$block findInst $cell] findITerm CLK] getNet]
  dict lappend new_leaves [$leaf getName] $cell
}
set leaf_buffers {}
dict for {leaf_name cells} $new_leaves {
  if {[llength $cells] <= $leaf_share} {
    continue
  }
  set driver NULL
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "clock leaf $leaf_name has no driving cell"
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "the driver of clock leaf $leaf_name is not a buffer"
  }
  set input [lindex $inputs 0]
  set number [expr {[llength $leaf_buffers] + 1}]
  set buffer eco1_clkbuf_leaf_$number
  set buffer_net eco1_clknet_leaf_$number
  if {[$block findInst $buffer] ne "NULL"} {
    error "ECO cell $buffer exists already"
  }
  eco_net $buffer_net
  [$block findNet $buffer_net] setSigType CLOCK
  set inst [odb::dbInst_create $block [[$driver getInst] getMaster] $buffer]
  eco_connect $buffer [[$input getMTerm] getName] [[$input getNet] getName]
  eco_connect $buffer [[$driver getMTerm] getName] $buffer_net
  set points {}
  foreach cell $cells {
    eco_rewire $cell CLK $buffer_net
    lappend points [dict get $place $cell]
  }
  $inst setLocation {*}[mean_point $points]
  $inst setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  puts "clock leaf $leaf_name: [llength $cells] new registers moved to $buffer ([[$inst getMaster] getName])"
}

# Fill is taken out only nearest each new cell, six times its width, so
# that the rest of the rows stay as released. Every other cell is locked
# while the new ones are legalized.
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {round($row_height * $dbu)}]
set removed_fill 0

proc free_sites {names} {
  global block filler_cells row_pitch removed_fill
  set fill_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
      lassign [$inst getLocation] fx fy
      dict lappend fill_rows [expr {$fy / $row_pitch}] [list $fx [[$inst getMaster] getWidth] $inst]
    }
  }
  set removed {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_pitch}]
    set need [expr {6 * [[$inst getMaster] getWidth]}]
    set near {}
    for {set r [expr {$row - 8}]} {$r <= $row + 8} {incr r} {
      if {![dict exists $fill_rows $r]} {
        continue
      }
      foreach filler [dict get $fill_rows $r] {
        lassign $filler fx width handle
        lappend near [list [expr {abs($fx - $x) + 4 * $row_pitch * abs($r - $row)}] $width $handle]
      }
    }
    set freed 0
    foreach entry [lsort -integer -index 0 $near] {
      if {$freed >= $need} {
        break
      }
      lassign $entry distance width handle
      if {![dict exists $removed $handle]} {
        dict set removed $handle 1
        odb::dbInst_destroy $handle
        incr freed $width
        incr removed_fill
      }
    }
  }
}

proc new_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] && [[$inst getMaster] getName] ni $::filler_cells} {
      lappend names $name
    }
  }
  return $names
}

proc legalize_new {} {
  set held {}
  set new [new_cells]
  free_sites $new
  foreach inst [$::block getInsts] {
    if {[$inst getName] ni $new} {
      dict set held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }
}

legalize_new
check_start "legalization"

# REPAIR
# Only new cells are sized or added. The existing ones keep their masters,
# so new buffers take the loads that the patch put on tapped nets.
set held_cells [get_cells [dict keys $start_cells]]
set_dont_touch $held_cells
set held_status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getName] in $filler_cells} {
    dict set held_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
repair_design
check_start "design repair"
# Options of the router's repair that OpenROAD's repair_timing lacks (cells
# of release 1.0 stay where they are; ends that meet hold are left alone; a
# price of area against period) come from a hook that ECO_REPAIR_HOOK names.
set repair_options {}
set hold_options {}
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
}
repair_timing -setup -setup_margin 40 {*}$repair_options
check_start "setup repair"
report_checks -path_delay min -scenes $fast -group_path_count 5 -format end
repair_timing -hold -hold_margin 2 {*}$hold_options {*}$repair_options
check_start "hold repair"
unset_dont_touch $held_cells
dict for {inst status} $held_status {
  $inst setPlacementStatus $status
}
legalize_new
puts "fill cells removed: $removed_fill"

# PROOF OF THE START
check_start "the patch"

# ROUTING
# The new nets and those whose pins changed lose their wires and are routed
# again, with the rest left as they are.
foreach name [new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_touched [$net getName] 1
    }
  }
}
# Their names go to eco1_opened_nets.txt, which scripts/net_wires.py holds
# against a comparison of every net between the two layouts.
set rerouted 0
set opened_list [open $results_dir/eco1_opened_nets.txt w]
foreach net_name [lsort [dict keys $eco_touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $opened_list $net_name
  incr rerouted
}
close $opened_list
puts "nets to route: $rerouted"
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $results_dir/eco1_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations 0
if {[file exists $results_dir/eco1_drc.rpt]} {
  set report [open $results_dir/eco1_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations: $violations"
check_antennas -report_file $results_dir/eco1_antennas.rpt
check_placement -verbose

# FINAL DATABASE
save_stage final
write_verilog -remove_cells [concat $filler_cells [list $tap_master]] $results_dir/final.v
write_sdc $results_dir/final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_stage_slack "ECO 1.1"
puts [format "ECO 1.1: %d cells added, %d nets routed again, stage time %d s" [llength [new_cells]] $rerouted \
  [expr {[clock seconds] - $stage_start}]]
