source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clocks.tcl]

open_corner_stage $results_dir/5_stitch.odb 0
set block [ord::get_db_block]
set stage_start [clock seconds]
set placed [cell_summary]
lassign $repair_corners slow fast

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the chip sees one
# known load and drive at each pin and no port wire runs into the logic.
buffer_ports -inputs -outputs

# HIGH-FANOUT NETS
# scan_en and the reset synchronizers' outputs reach most flops from one
# driver, so whatever placement left unbuffered gets a buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement

set enable_nets {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    dict incr enable_nets [[$pin getNet] getName]
  }
}
puts [format "scan_en tree: %d nets drive the scan enables, at most %d pins each" \
  [dict size $enable_nets] [tcl::mathfunc::max 0 {*}[dict values $enable_nets]]]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their clock pins are taken off before the tree and
# hung on the register tree after it.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  if {$macro_clock_gates} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "macro [$inst getName] has no clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    dict set macro_gates [$inst getName] [list [$gate getName] [$net getName]]
    set net [$gate_clock getNet]
    $gate_clock disconnect
  }
  dict set macro_clocks [$inst getName] [$net getName]
  $pin disconnect
}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um. The trunks go on M5, which has
# 19, and a tree of BUFx12 class then has far less insertion delay.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set_wire_rc -clock -layer $clock_wire_layer

# Port registers must be clocked within 30 ps of the mean arrival. Without a
# bound, the tree spread its registers over about 40 ps once it was legalized
# and timed, so its skew and the reserve it keeps for routing are capped.
set clock_max_skew 25.0               ;# ps, the tree's skew and its routing reserve

repair_clock_inverters
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels -repair_clock_nets \
  -max_skew $clock_max_skew]
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own, so that its 25 fF clock pin slows no
# net of the tree. The buffer is tried on the tree nets near the macro whose
# edges come closest to what it needs, beside the net and beside the macro,
# and stays where the macro sees the registers' mean arrival less a lead
# with a sharp edge. The lead pays most of the 50 ps that the macros' inputs
# must hold, at the cost of the same time on paths into them.
set macro_clock_lead 20.0             ;# ps at SS
set macro_clock_tolerance 5.0         ;# ps at SS
set macro_clock_slew 50.0             ;# ps at SS, for sign-off's 60 ps at TT
set macro_clock_reach 60.0            ;# um from the clock pin
set macro_clock_tries 6
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
if {$macro_clock_gates} {
  # The gate and the buffer stand together, beside the tree net or beside
  # the macro, and the gate's net is tried where its driver's edge comes
  # closest to the aim less the stage and the gate.
  foreach {name clock_net} $macro_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [dict get $macro_gates $name] gate_name gated_net
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    $pin connect [$block findNet $gated_net]
    set root [tree_root [$block findNet $clock_net]]
    set clock [clock_port_of $root]
    set port_net [[$block findBTerm $clock] getNet]
    set target [expr {[mean_register_arrival $clock $slow] - $macro_clock_lead}]
    set stage [leaf_stage_delay $port_net $clock $slow]
    lassign [iterm_center $pin] pin_x pin_y
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [odb_pin $pin] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name macro_clock -net_name macro_clock]
    set buffer [sta::sta_to_db_inst $buffer]
    lappend macro_buffers [$buffer getName]
    set gate_delay $macro_gate_delay
    set best ""
    foreach pass {1 2} {
      set candidates [tree_net_candidates $pin $root $clock $slow [expr {$target - $stage - $gate_delay}] \
        $macro_clock_reach $macro_buffers]
      if {[llength $candidates] == 0} {
        set candidates [list [list $root $pin_x $pin_y]]
      }
      foreach candidate [lrange $candidates 0 [expr {$macro_clock_tries - 1}]] {
        lassign $candidate net net_x net_y
        if {[$input getNet] ne $net} {
          if {[$input getNet] ne "NULL"} {
            $input disconnect
          }
          $input connect $net
        }
        foreach place [list [list $net_x $net_y] [list $pin_x $pin_y]] {
          $gate setLocation {*}$place
          $buffer setLocation {*}$place
          estimate_parasitics -placement
          set miss [expr {[clock_arrival [odb_pin $pin] $clock $slow] - $target}]
          set sharp [expr {[get_property [odb_pin $pin] slew_max] <= $macro_clock_slew}]
          if {$best eq "" || $sharp > [lindex $best 1] || ($sharp == [lindex $best 1] && abs($miss) < abs([lindex $best 0]))} {
            set best [list $miss $sharp $net $place]
          }
        }
        if {[lindex $best 1] && abs([lindex $best 0]) <= $macro_clock_tolerance} {
          break
        }
      }
      if {[lindex $best 1] && abs([lindex $best 0]) <= $macro_clock_tolerance} {
        break
      }
      # The second pass aims with the delay that the best try measured from its tree net to the macro.
      lassign $best miss sharp net place
      set driver [net_driver $net]
      if {$driver eq "" || [set driver_arrival [clock_arrival [odb_pin $driver] $clock $slow]] eq ""} {
        break
      }
      set gate_delay [expr {$target + $miss - $driver_arrival - $stage}]
    }
    lassign $best miss sharp net place
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    $gate setLocation {*}$place
    $buffer setLocation {*}$place
    puts [format "macro %s on %s through %s and %s, %+.1f ps from its aim%s" $name [$net getName] $gate_name \
      [$buffer getName] $miss [expr {$sharp ? "" : ", slew above $macro_clock_slew ps"}]]
  }
} else {
  foreach {name clock_net} $macro_clocks {
    set pin [[$block findInst $name] findITerm clk]
    set root [tree_root [$block findNet $clock_net]]
    set clock [clock_port_of $root]
    set port_net [[$block findBTerm $clock] getNet]
    set target [expr {[mean_register_arrival $clock $slow] - $macro_clock_lead}]
    set stage [leaf_stage_delay $port_net $clock $slow]
    set candidates [tree_net_candidates $pin $root $clock $slow [expr {$target - $stage}] $macro_clock_reach $macro_buffers]
    if {[llength $candidates] == 0} {
      set candidates [list [list $root {*}[iterm_center $pin]]]
    }
    lassign [lindex $candidates 0] net x y
    $pin connect $net
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [odb_pin $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock -net_name macro_clock]
    set buffer [sta::sta_to_db_inst $buffer]
    lappend macro_buffers [$buffer getName]
    set input [$buffer findITerm A]
    set best ""
    foreach candidate [lrange $candidates 0 [expr {$macro_clock_tries - 1}]] {
      lassign $candidate net net_x net_y
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      foreach place [list [list $net_x $net_y] [iterm_center $pin]] {
        $buffer setLocation {*}$place
        estimate_parasitics -placement
        set miss [expr {[clock_arrival [odb_pin $pin] $clock $slow] - $target}]
        set sharp [expr {[get_property [odb_pin $pin] slew_max] <= $macro_clock_slew}]
        if {$best eq "" || $sharp > [lindex $best 1] || ($sharp == [lindex $best 1] && abs($miss) < abs([lindex $best 0]))} {
          set best [list $miss $sharp $net $place]
        }
      }
      if {[lindex $best 1] && abs([lindex $best 0]) <= $macro_clock_tolerance} {
        break
      }
    }
    lassign $best miss sharp net place
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    $buffer setLocation {*}$place
    puts [format "macro %s on %s through %s, %+.1f ps from its aim%s" $name [$net getName] [$buffer getName] $miss \
      [expr {$sharp ? "" : ", slew above $macro_clock_slew ps"}]]
  }
}
estimate_parasitics -placement

# CLOCKS BETWEEN DOMAINS
# clk and aclk are timed as one clock. The aclk tree is far smaller, so
# buffers at its root, one at a time, bring its registers to the clk arrival
# where the two domains meet.
set clock_match_buffer BUFx4f_ASAP7_75t_L
set clock_match_tolerance 8.0         ;# ps at SS
set clock_match_limit 24
set crossing [crossing_registers]
set added 0
while {[dict size $crossing] > 0 && $added < $clock_match_limit} {
  foreach clock {clk aclk} {
    set arrivals($clock) {}
  }
  dict for {name entry} $crossing {
    lassign $entry clock pin
    lappend arrivals($clock) [clock_arrival $pin $clock $slow]
  }
  set lag [expr {[mean $arrivals(clk)] - [mean $arrivals(aclk)]}]
  puts [format "crossing registers: clk later than aclk by %.1f ps" $lag]
  if {abs($lag) <= $clock_match_tolerance || ([info exists last_lag] && ($lag > 0) != ($last_lag > 0))} {
    break
  }
  set last_lag $lag
  set early [expr {$lag > 0 ? "aclk" : "clk"}]
  set port [$block findBTerm $early]
  lassign [iterm_center $port] x y
  insert_buffer -buffer_cell $clock_match_buffer -net [[$port getNet] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${early}_match -net_name ${early}_match
  incr added
  estimate_parasitics -placement
}

detailed_placement

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_stage_slack "tree built"
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

# REPAIR
# Setup is repaired at SS and hold at FF together, with both corners loaded.
# A hold margin just under zero mends the ends that fail and pads none that
# meet, which would cost a thousand buffers here.
set setup_margin 0
set hold_margin -0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$grade eq "fast"} {
  repair_hold_on_branches -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_slack "tree repaired"
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
report_cell_growth $placed
puts [format "stage time: %d s" [expr {[clock seconds] - $stage_start}]]

save_stage 6_cts
write_sdc $results_dir/6_cts.sdc
