source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

# START
# Every cell of release 1.2, fill included, with its master, place and
# orientation, so that the stage can prove the change metal-only.
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_cells [cell_places]
puts "start: [dict size $start_cells] cells"

# PATCH
# The generated patch calls these procedures. Only spare cells take new
# inputs, and a net that exists already, or a cell or net that is missing,
# stops the stage.
set touched {}
set held_back {}

# Spare gates and their tie nets are dont_touch. They are freed for the
# change and held again after it.
proc eco_free {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_back $object
  }
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the layout"
  }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO net $name exists already"
  }
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
}

proc eco_connect {cell pin net_name} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL" || ![string match spare_* $cell]} {
    error "$cell is not a spare cell"
  }
  eco_free $inst
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$cell/$pin is connected already"
  }
  $iterm connect [eco_find_net $net_name]
  dict set ::touched $net_name 1
}

proc eco_rewire {cell pin net_name} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    error "ECO cell $cell is not in the layout"
  }
  eco_free $inst
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "$cell/$pin is not connected"
  }
  eco_free $old
  dict set ::touched [$old getName] 1
  $iterm disconnect
  $iterm connect [eco_find_net $net_name]
  dict set ::touched $net_name 1
  puts "ECO: $cell/$pin from [$old getName] to $net_name"
}

source $::env(ECO_PATCH)
foreach object $held_back {
  $object setDoNotTouch 1
}

if {[cell_places] ne $start_cells} {
  error "the patch changed a cell"
}

# OPENED NETS
# Each net whose pins changed loses its wires and is routed again. Every other
# net keeps its wires, and the routing session holds them.
set opened [open $results_dir/eco2_opened_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $opened $name
}
close $opened
puts "nets opened: [dict size $touched]"
write_def $results_dir/eco2_patched.def
