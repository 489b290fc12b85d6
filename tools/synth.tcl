lassign $argv out_dir num_classes threads sdc
set sources [lrange $argv 4 end]

set_thread_count $threads

# LIBRARIES
# Standard cells come first because the first file sets the time unit (ps), and the macros' views (ns) follow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_64x256.lib

# CELL CHOICE
# The thin cells follow the platform's own bar. Flip-flops without a scan twin of the same output polarity (DFFHQx4,
# DFFLQx4), with an asynchronous set or clear, and latches are barred, so that every flop can be swapped for an
# SDFH after placement. Scan flops themselves come only with scan insertion.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    SDF*
}

# A low-threshold twin counts as this share larger than its RVT cell. Raise it if SLVT nears its 35% share of the cells.
set_layout_estimate -figures {leak_price 0.04}

# REGISTERS
# Every register keeps its name and polarity, so that the equivalence and RTL checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top ifr_engine -parameter NUM_CLASSES=$num_classes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated through their wrapper. An always-enabled one would be removed without dont_touch.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# BUILD
synthesize -stages $out_dir/stages
report_results
report_cell_usage

write_netlist $out_dir/ifr_engine.v
write_register_record $out_dir/registers.tsv
