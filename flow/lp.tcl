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
