# SETTINGS
foreach name {IDLE_LEVEL IDLE_DB IDLE_SDC IDLE_SPEF IDLE_VCD IDLE_SCOPE IDLE_LIMITS IDLE_WINDOW IDLE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "IDLE POWER FAIL: $name is not set"
    exit 1
  }
}
set level $::env(IDLE_LEVEL)
foreach name {IDLE_DB IDLE_SDC IDLE_SPEF IDLE_VCD IDLE_LIMITS} {
  if {![file isfile $::env($name)]} {
    puts "IDLE POWER FAIL: $name $::env($name) does not exist"
    exit 1
  }
}

set min_annotated 95.0                 ;# percent of the pins with a known activity

# FULL-RATE MACRO POWER OF THE LIMITS
set source [open $::env(IDLE_LIMITS)]
set limits [read $source]
close $source
if {![regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $limits -> entries]} {
  puts "IDLE POWER FAIL: $::env(IDLE_LIMITS) has no \[power\] macro_mw"
  exit 1
}
set macro_mw [dict create]
foreach entry [split $entries ,] {
  if {![regexp {^\s*"?([A-Za-z0-9_]+)"?\s*=\s*([0-9.]+)\s*$} $entry -> master value]} {
    puts "IDLE POWER FAIL: macro_mw entry not understood: $entry"
    exit 1
  }
  dict set macro_mw $master $value
}

# LIBRARIES AT TT
# The three flavours at TT and the macros' typical views, as the sign-off's power check reads them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${stamp}.lib*]
  }
}
foreach master [dict keys $macro_mw] {
  read_liberty $lib_dir/$master.lib
}

# DESIGN, CONSTRAINTS, PARASITICS
read_db $::env(IDLE_DB)
read_sdc $::env(IDLE_SDC)
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_spef $::env(IDLE_SPEF)
report_parasitic_annotation

# ACTIVITY
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)

# A pin on a clock net that no gate interrupts takes the constraints' clock
# activity in place of the simulation's, which the period check below
# matches. Every other pin must have the simulation's.
set pins 0
set simulated 0
set clocked 0
set clock_pins 0
set clock_known 0
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
      puts "IDLE POWER FAIL: [get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
      exit 1
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    set known [expr {$origin in {vcd clock}}]
    incr simulated [expr {$origin eq "vcd"}]
    incr clocked [expr {$origin eq "clock"}]
    if {[get_property $pin is_register_clock]} {
      incr clock_pins
      incr clock_known $known
    }
  }
}
set share [expr {$pins ? 100.0 * ($simulated + $clocked) / $pins : 0.0}]
puts [format "activity: %d of %d connected pins from the simulation and %d on free-running clock nets (%.1f%%);\
  %d of %d register clock pins" $simulated $pins $clocked $share $clock_known $clock_pins]
if {$share < $min_annotated || $clock_known < $clock_pins} {
  puts [format "IDLE POWER FAIL: activity is known on %.1f%% of the pins (at least %.0f%%) and %d of %d clock pins" \
    $share $min_annotated $clock_known $clock_pins]
  exit 1
}

# The window must be whole cycles of clk at the constraints' period.
set period_ns [get_property [get_clocks clk] period]
set clk_density [lindex [get_property [get_ports clk] activity] 0]
set sim_period_ns [expr {$clk_density > 0 ? 2e9 / $clk_density : 0.0}]
puts [format "clk: %.4f ns in the simulation, %.4f ns in %s" $sim_period_ns $period_ns $::env(IDLE_SDC)]
if {abs($sim_period_ns - $period_ns) > 0.01 * $period_ns} {
  puts "IDLE POWER FAIL: the simulated clk period differs from the constraints' by more than 1%"
  exit 1
}

# POWER
report_power

set groups [dict create]
set table [open $::env(IDLE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
set macro_liberty 0.0
set full_rate 0.0
set macros 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set totals [lmap sum $totals value $power {expr {$sum + $value}}]
  if {[dict exists $macro_mw $cell]} {
    incr macros
    set macro_liberty [expr {$macro_liberty + [lindex $power 3]}]
    set full_rate [expr {$full_rate + [dict get $macro_mw $cell]}]
  }
}
close $table
if {$macros == 0} {
  puts "IDLE POWER FAIL: no instance of a macro that $::env(IDLE_LIMITS) names"
  exit 1
}

lassign [lmap value $totals {expr {$value * 1e3}}] internal switching leakage own
set macro_liberty [expr {$macro_liberty * 1e3}]
puts ""
puts "IDLE POWER $level"
puts "corner: TT, Liberty of the RVT, LVT and SLVT cells and the macros' typical views"
puts "layout: $::env(IDLE_DB)"
puts "parasitics: $::env(IDLE_SPEF)"
puts "constraints: $::env(IDLE_SDC)"
puts "activity file: $::env(IDLE_VCD), $::env(IDLE_WINDOW)"
puts [format "design's own power: %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
  $own $internal $switching $leakage]
puts [format "  of which the %d macros %.3f mW and the logic %.3f mW" $macros $macro_liberty [expr {$own - $macro_liberty}]]
puts [format "with the full-rate macro term of %s (%.3f mW over %d macros): %.3f mW" $::env(IDLE_LIMITS) \
  $full_rate $macros [expr {$own + $full_rate}]]
puts "IDLE POWER PASS"
