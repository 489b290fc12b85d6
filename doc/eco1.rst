Release 1.1 ECO
===============

Release 1.1 adds the link response check (specification, Link response
check) to the released layouts of A0 and B0 as a functional ECO. The RTL,
constraints and flow scripts of release 1.0 stay as they are, so that make
still rebuilds release 1.0 exactly, and the change is kept as a patch.

Source
------

eco/eco1.patch changes the RTL, the reference model and the testbench. make
copies rtl/, macros/, model/, tb/, tests/ and design.json into
build/eco1/src, applies the patch there, and writes build/eco1/design.json,
which names the patched files. The copy is synthesized with the unchanged
synthesis script and constraints, and gives the one 1.1 netlist of both
revisions (build/eco1/synth/ifr_engine.v).

The RTL change is kept small and local:

- ifr_mem_if registers a mismatch pulse from the beat it takes, its flags
  and the counts it already holds (one new flop, link_mismatch), and its
  four flag assertions, which the check replaces, are removed.
- ifr_csr holds the sticky flag and the 16-bit saturating counter (17 new
  flops), and returns them at 0x18 and 0x1C. The counter is a plain
  register with an enable, without a clock gate of its own, and both of its
  sums are formed ahead of the address decode, which only selects.
- ifr_csr's read data and read error take the two new offsets, and the ID
  register's bit 0 becomes 1.
- ifr_engine passes the pulse from ifr_mem_if to ifr_csr.

So the registers whose next state changes are the 18 new ones,
u_csr.csr_rdata bits 0 to 15 and u_csr.csr_error. No other register's next
state and no port changes. The 1.1 bench runs link_check after resets in one
run (+then), since the bench is held to twelve runs.

Patch of the layout
-------------------

scripts/eco1_patch.py reads the 1.1 netlist and the routed netlist of release
1.0 and writes the patch as Tcl (build/ifr_REV_eco1/patch.tcl):

- the fan-in cones of the 18 new registers, copied cell for cell from the 1.1
  netlist down to existing register outputs and input ports, with an input
  buffer for mem_rsp_write and mem_rsp_last, which release 1.0 left unread;
- each new register as an SDFHx1 of the same name, on the clock leaf, scan
  enable and scan chain of a reference register of its unit
  (u_mem_if.mem_rsp_ready and u_csr.csr_rdata[0]), stitched just ahead of it;
- a select in front of the D input of each changed register, built from kit
  cells: the new read value when an access addresses 0x18 or 0x1C (and a 1
  in bit 0 at 0x00), the old D net otherwise.

It stops if the new registers differ from the 18 above or a register of the
layout is missing from the new netlist. The stage flow/eco1.tcl then opens
release 1.0's final database of each revision and:

1. applies the patch;
2. places each new cell at the mean place of the cells on its nets, found by
   repeated averaging with the existing cells fixed;
3. gives the new registers of a clock leaf that takes more than four of
   them a leaf buffer of their own (eco1_clkbuf_leaf_N): the master of the
   leaf's driver, on that driver's input net, at the middle of the
   registers. The 17 registers of ifr_csr so leave u_csr.csr_rdata[0]'s
   leaf with its released load; the one of ifr_mem_if stays on its
   reference leaf. With all of them on the reference leaves, sign-off's
   clock slew was 93.8 ps at TT on A0 and 61.0 ps on B0, against 60 (r07);
4. takes out the fill nearest each new cell (six times its width) and
   legalizes the new cells with every other cell locked;
5. repairs design rules, setup (with 40 ps in hand) and hold with every
   existing cell held in place and size, so that only new cells are sized
   and only buffers are added, and legalizes those. Setup repair prices
   period higher against area than the flow does (the router's settings
   for this stage are in tools/eco_repair.tcl): at the default it stopped with the patch's paths 11.2 ps short at SS on
   A0 (the stage's extraction), since further steps cost more area than
   the period they gained was worth, while it reported the room as not
   short (16,681 um2 free);
6. proves that no cell of release 1.0 moved, changed or went away;
7. fills the remaining gaps (ECO1_FILLER_*), removes the wires of every net
   that it opened, lists those nets (eco1_opened_nets.txt) and routes them
   incrementally;
8. writes the database, DEF, netlist and SPEF and reports the slack. GDS and
   hand-off views follow as in release 1.0.

Sign-off proves the result against the 1.1 netlist (equiv) and the 1.1 RTL
(rtl). Each revision has its own configuration, ifr_a0_eco1 and ifr_b0_eco1,
which includes the locked limits of its revision and a [frozen] table whose
start is release 1.0's final layout, keeping placement, pins, pin order and
outline. Its goals are the ECO's own targets: no cell of release 1.0 moved,
resized or removed, at most 505 cells added (the patch's 337 and half as
many again for repair) and at most 800 nets rerouted (the 630 or so that the
stage opens and a quarter more that the router may move beside them).

Every net against release 1.0
-----------------------------

scripts/net_wires.py (make net-check-a0-eco1, net-check-b0-eco1) reads the
NETS sections of release 1.0's DEF and of the ECO's DEF and sorts each net as
unchanged, new, opened by the stage, or moved by the router (same
connections, other wires, not opened). It fails when a net of release 1.0 is
gone, when a new net or a net whose connections changed is missing from the
stage's list, when the list names a net that the layout lacks, or when a line
of either NETS section can't be read. Its report (net_wires.txt beside the
layout) names every changed net with its class. It was seen to fail on a
list with one opened net left out and on a DEF cut short (runs/r08).
