source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The kit's scan flop has other pins than the plain one, so the master cannot
# be swapped in place. Each flop is made again under its own name, with the
# same D, CLK and QN nets, and its SE on scan_en. SI stays open until the
# chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $plain_flop_pattern $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop of drive $drive and flavour $vt for [$inst getName]"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![regexp $scan_flop_pattern $name] && ![string match ICG* $name]
            && [$master getType] ne "BLOCK"} {
    lappend others "[$inst getName] ($name)"
  }
}
if {[llength $others] > 0} {
  error "[llength $others] registers have no scan twin: [lrange $others 0 9]"
}
puts "swapped $swapped flops for scan flops"

global_connect
save_stage 3_scan_swap
