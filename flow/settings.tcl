# SESSION
# Four threads a session, so that both revisions can run side by side.
set_thread_count 4

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# DESIGN
set top_module ifr_engine
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ifr_engine.v"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set results_dir $::env(RESULTS)
set revision $::env(REVISION)
if {$revision ni {A0 B0 S0}} {
  error "REVISION must be A0, B0 or S0, not $revision"
}
# The fast grade (release 1.2) keeps each revision's outline and pins, and
# reads its own settings from flow/fast.tcl after these.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "base"}]
if {$grade ni {base fast}} {
  error "GRADE must be base or fast, not $grade"
}

# OUTLINE
# The A0 frame is the chip frame. B0 gives up the west strip and takes its
# origin at its own west edge, so a chip x is a B0 x plus the strip. The
# compact derivative S0 takes its outline, macro arrangement, pin plan, grid
# pitch and spare pitch from flow/s0.tcl.
set outline_width 241.92
set west_strip 1
set arrangement columns
if {$revision eq "S0"} {
  source [file join [file dirname [info script]] s0.tcl]
}
set outline_height [expr {$outline_width / 1.6}]
set strip_width [expr {$west_strip ? $outline_width / 20.0 : 0.0}]
set frame_shift [expr {$revision eq "B0" ? $strip_width : 0.0}]
set die_width [expr {$outline_width - $frame_shift}]
set die_height $outline_height
set site_width 0.054
set row_height 0.27
# The core keeps the grid off the die edges, where its shapes would become
# supply pins. Its north edge is the highest point at least a row below the
# die edge where rows (0.27 um) and M4 tracks (0.048 um) meet, every 2.16 um,
# so that the buffers flush with it keep their pins on tracks.
set core_side 0.108
set core_bottom $row_height
set track_row_step 2.16
proc core_top_of {height} {
  global row_height track_row_step
  return [expr {floor(($height - $row_height) / $track_row_step + 1e-6) * $track_row_step}]
}
set core_top [core_top_of $die_height]

# MACRO PLACEMENT (chip frame, um)
set macro_halo 1.08
set macro_grid_halo 0.54
set west_logic_width 15.66            ;# AXI4-Lite, registers, reset synchronizers, 14 um rows in B0
set spine_width 16.2                  ;# slices of two ways
if {![info exists link_channel_width]} {
  set link_channel_width 16.2         ;# write buffer pins and mem_req_ registers, rows as wide as a spine's
}
set edge_clearance 14.0               ;# rows narrower than this beside a macro get no taps
# Abutting macros leave the router no room between the pins at one edge and the
# obstruction of the next, so neighbours keep these gaps. A tag stands 2.16 um
# (45 M4 tracks) above its map, because the wires that cross a column between
# the spines crowded the pin edges at a narrower junction.
set macro_gap 1.08                    ;# 20 sites
set macro_stack_gap 2.16

# PINS
set pin_length 0.24
set pin_width 0.024
set pin_corner_margin 1.08
set pin_pitch_tracks 2
set pin_strap_clearance 0.1

# POWER GRID
set supply_pin_layer M9
if {![info exists cell_strap_pitch]} {
  set cell_strap_pitch $strip_width    ;# vertical pitches equal the strip, so B0 keeps A0's chip x
}
set m5_cell_strap {width 0.12 offset 3.24}
set m5_macro_strap {width 0.12 pitch 4.32 offset 2.3}
set m6_strap {width 0.288 pitch 5.4 offset 1.863}        ;# no strap in the edge row of gcells, where the south pins turn
set m7_strap {width 0.544 offset 1.62}
set m8_strap {width 1.6 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 offset 4.86}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_signal_layer M7
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.60
set spine_foot_height 2.16            ;# cell-free band at the south end of each spine

# SCAN
set scan_chains 8
set aclk_chain 7
set scan_flop_pattern {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$}
set plain_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set sync_first_stage_pattern {(^|[./])stage1([$\[_]|$)}

proc read_libraries {} {
  global platform_dir tech_lef vt_tags macro_masters
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  source $platform_dir/liberty_suppressions.tcl
}

# Macros are found by master, ways by the index in their hierarchical name and
# the two buffers by their role in it.
proc find_macros {block} {
  set tags {}
  set maps {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
      fakeram_256x64 -
      fakeram_256x128 {
        if {![regexp {way[^0-9./]{0,3}([0-9]+)} $name -> way]} {
          error "no way index in macro $name"
        }
        set role [expr {$master eq "fakeram_256x64" ? "tags" : "maps"}]
        if {[dict exists [set $role] $way]} {
          error "way $way has two $master macros"
        }
        dict set $role $way $inst
      }
      fakeram7_64x256 {
        if {[regexp {wbuf|write|wr_buf} $name]} {
          set role write
        } elseif {[regexp {rbuf|read|rd_buf} $name]} {
          set role read
        } else {
          error "cannot tell the buffer role of $name"
        }
        if {[dict exists $buffers $role]} {
          error "two $role buffers"
        }
        dict set buffers $role $inst
      }
    }
  }
  foreach way {0 1 2 3} {
    foreach role {tags maps} {
      if {![dict exists [set $role] $way]} {
        error "way $way has no macro in $role"
      }
    }
  }
  foreach role {write read} {
    if {![dict exists $buffers $role]} {
      error "no $role buffer macro"
    }
  }
  return [dict create tags $tags maps $maps buffers $buffers]
}

proc open_stage {odb} {
  global flow_sdc platform_dir dont_use_cells signal_layers clock_layers
  read_libraries
  read_db $odb
  # A stage that can't read its constraints stops: placement and repair
  # without them would run untimed.
  if {![file readable $flow_sdc]} {
    error "no constraints at $flow_sdc: the stage stops rather than run untimed"
  }
  set ::sdc_messages ""
  with_output_to_variable ::sdc_messages {read_sdc $flow_sdc}
  puts -nonewline $::sdc_messages
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# GRADE
if {$grade ne "base"} {
  source [file join [file dirname [info script]] $grade.tcl]
}

# STEPPING
# A stepping of the grade (LP, release 1.5) reads its own settings last.
set macro_clock_gates 0
set grant_select_merge 0
if {[info exists ::env(STEPPING)]} {
  source [file join [file dirname [info script]] $::env(STEPPING).tcl]
}
