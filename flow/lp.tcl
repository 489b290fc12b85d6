# LP STEPPING (release 1.5)
# Read last by flow/settings.tcl when STEPPING is lp. The fast grade's outline,
# pins, grid, spares and repair stay; what differs is set here.

# MACRO CLOCK GATES
# Each macro takes its clock through its own gate from the RTL and then its
# buffer. The gate comes off the tree with the macro and is hung on the tree
# net that still gives the macro the registers' mean arrival less the lead.
set macro_clock_gates 1
set macro_gate_delay 45.0             ;# ps at SS, gate and wire to the buffer, first guess

# SPINE FEET
# On A0 the gated netlist put about a quarter more cells than the fast grade
# at the south end of the spine between ways 2 and 3, and global routing left
# one track over on four gcells within 6.3 um of the south edge, beside the
# lowest pins of way 2's map macro. A0's band is three steps tall there.
if {$revision eq "A0"} {
  set spine_foot_height 6.48
}

# GRANT SELECTS
# Synthesis built one grant select of the LP netlist as an AND2 of the
# inverted grant into an AO21, two levels of logic behind the grant where the
# grant report allows one. Before placement each such pair becomes one AO22 of
# the AO21's flavour, which the stitched netlist's proof covers.
set grant_select_merge 1

proc merge_grant_selects {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set found {}
  foreach port {pf_l0_grant pf_l1_grant} {
    set polarity [dict create [[$block findBTerm $port] getNet] 1]
    set queue [dict keys $polarity]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
          continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $polarity $output]} {
          dict set polarity $output [expr {[dict get $polarity $net] ^ [string match INV* $master]}]
          lappend queue $output
        }
      }
    }
    dict for {net upright} $polarity {
      if {!$upright} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![string match AO21x* [[$inst getMaster] getName]] || $pin ni {A1 A2}} {
          continue
        }
        set other [[$inst findITerm [expr {$pin eq "A1" ? "A2" : "A1"}]] getNet]
        set joined [[$inst findITerm B] getNet]
        if {[llength [$joined getITerms]] != 2} {
          continue
        }
        set gate ""
        foreach load [$joined getITerms] {
          if {[$load isOutputSignal] && [string match AND2x* [[[$load getInst] getMaster] getName]]} {
            set gate [$load getInst]
          }
        }
        if {$gate eq ""} {
          continue
        }
        set inverse ""
        set data ""
        foreach input {A B} {
          set input_net [[$gate findITerm $input] getNet]
          if {[dict exists $polarity $input_net] && ![dict get $polarity $input_net] && $inverse eq ""} {
            set inverse $input_net
          } else {
            set data $input_net
          }
        }
        if {$inverse ne ""} {
          lappend found [list $inst $gate $net $other $inverse $data]
        }
      }
    }
  }
  set count 0
  foreach entry $found {
    lassign $entry select gate grant other inverse data
    set output [[$select findITerm Y] getNet]
    set joined [[$select findITerm B] getNet]
    regsub {^AO21x[^_]*} [[$select getMaster] getName] AO22x1 master_name
    set merged [odb::dbInst_create $block [$db findMaster $master_name] grant_select_$count]
    puts "grant select [$select getName] and [$gate getName] become [$merged getName] ($master_name)"
    foreach {pin net} [list A1 $grant A2 $other B1 $inverse B2 $data Y $output] {
      [$merged findITerm $pin] connect $net
    }
    odb::dbInst_destroy $select
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $joined
    incr count
  }
  puts "grant selects merged: $count"
}

# GRANT HOLD REPAIR
# On the LP netlist the hold repair put buffers on segments that several grant
# registers share, although their nets were held, and setup repair made a
# branch with a hold buffer shared. Here the buffers and inverters on the
# shared segments are held as well, and a hold buffer that still drives a
# shared segment is taken out before the repair runs again.
proc repair_hold_on_branches {args} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set names [grant_shared_nets]
    set cells {}
    foreach name $names {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend cells [[$iterm getInst] getName]
        }
      }
    }
    set nets [get_nets $names]
    set cells [get_cells [lsort -unique $cells]]
    puts "grant hold repair: [llength $nets] shared grant nets and [llength $cells] of their buffers held"
    set_dont_touch $nets
    set_dont_touch $cells
    repair_timing -hold {*}$args
    unset_dont_touch $cells
    unset_dont_touch $nets

    set misplaced {}
    foreach name [grant_shared_nets] {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
          lappend misplaced [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $misplaced] == 0} {
      return
    }
    if {$round == 3} {
      error "hold buffers still drive shared grant segments: $misplaced"
    }
    puts "grant hold repair: taking out [join $misplaced {, }], which drive shared grant segments"
    remove_buffers {*}$misplaced
  }
}
