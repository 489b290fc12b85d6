Release 1.3 ECO
===============

Release 1.3 makes the fast grade discard surplus link beats and sets the ID
register's version to 2 (specification, Surplus beats in release 1.3). The
change is made in metal on the final layouts of ifr_a0_fast and ifr_b0_fast:
five spare gates of the base layers are connected, some pins of existing
cells are moved to their outputs, and only the nets whose pins changed are
routed again. No cell is added, removed, moved or resized, fill included.
The levels are ifr_a0_fast_eco2 and ifr_b0_fast_eco2.

Source
------

eco/eco2.patch changes the RTL, the reference model and the build copy of the
bench, on top of eco/eco1.patch and eco/fast1.patch. make copies the sources
into build/eco2/src, applies the three patches there in that order, and
writes build/eco2/design.json from the fast grade's design file. The patch is
not named eco/fast*.patch, since the fast grade's build applies every such
file and would then change release 1.2's layouts.

The RTL change is three lines:

- ifr_mem_if's cursor read term, reading, also needs a read beat
  outstanding (read_beats not zero). A beat taken without one falls to the
  acknowledgement term, take_ack.
- ifr_mem_if registers an acknowledgement into ack_seen only while a write is
  outstanding (writes_left not zero), so a surplus one never reaches the
  write count.
- ifr_csr's ID value gives version 2 in bits 7:0.

The copy synthesized with the fast grade's unchanged script and constraints
gives 31,752 cells (release 1.2's netlist has 31,558). That netlist is what
sign-off's equivalence check compares the ECO layouts with. The ECO netlists
themselves are release 1.2's final netlists with the change below, and make
eco2-equiv-a0 and eco2-equiv-b0 prove each of them equal to the release 1.3
RTL (the release 1.2 netlist fails the same proof).

Gate-level change
-----------------

The fast layouts come from one netlist, so the cells that synthesis named
are the same in both revisions. scripts/eco2_patch.py finds each point by
those cells and checks their connections, then takes the nearest free spare
of each kind. Repair buffers differ between the revisions, so the net that
carries a signal can have another name in B0.

.. list-table::
   :header-rows: 1

   * - RTL term
     - netlist point
     - change
   * - reading gets read_beats != 0
     - _49829_ (AND2, reading) takes the active cursor on B from _49828_
       (cursor not idle)
     - B now comes from a spare NOR2 of the idle test (_49827_) and the read
       count's zero test, which is the copy of _34134_ that the read check
       (_54844_ C) takes
   * - take_ack gets !reading in full
     - _54855_ (AND3, take_ack) takes the idle test on B
     - B now comes from a spare OR2 of the same two nets
   * - ack_seen gets writes_left != 0
     - _54986_ (AND2, D of ack_seen) takes the synchronized reset on A, and
       take_ack on B
     - A now comes from a spare NOR2 of the reset's complement (the buffer
       copy nearest the spare) and _54852_ (writes_left == 0)
   * - ID bit 0 from 1 to 0
     - _37132_ (AND5 of bit 0's terms, active low) takes the ID decode
       (_37131_) on E
     - E now comes from a spare inverter whose input stays tied low, a
       constant 1
   * - ID bit 1 from 0 to 1
     - _37143_ (select of csr_rdata[1]) takes bit 1's terms (_37142_) on A1
     - A1 now comes from a spare AND2 of _37142_ and the ID decode

Every new gate sits on register-side terms. None is on a net that carries
mem_rsp_valid or the accept: those enter _49830_, _54855_ and the other gates
of the read term on their own pins, which keep their nets. Spare flops stay
unused.

Spares used
-----------

The place is the cell's origin, and the distance is to the farthest pin that
the gate now drives.

.. list-table::
   :header-rows: 1

   * - revision
     - spare
     - kind
     - place (um)
     - drives
     - distance (um)
   * - A0
     - spare_6_3_nor2
     - NOR2x1
     - 195.210, 94.770
     - _49829_ B
     - 6.3
   * - A0
     - spare_6_3_or2
     - OR2x2
     - 194.184, 96.120
     - _54855_ B
     - 33.4
   * - A0
     - spare_5_3_nor2
     - NOR2x1
     - 168.318, 95.850
     - _54986_ A
     - 8.7
   * - A0
     - spare_1_3_inv1
     - INVx1
     - 53.190, 106.650
     - _37132_ E
     - 10.4
   * - A0
     - spare_1_3_and2
     - AND2x2
     - 52.272, 106.650
     - _37143_ A1
     - 31.2
   * - B0
     - spare_5_3_nor2
     - NOR2x1
     - 170.046, 95.850
     - _49829_ B
     - 7.8
   * - B0
     - spare_5_3_or2
     - OR2x2
     - 170.046, 94.230
     - _54855_ B
     - 8.1
   * - B0
     - spare_5_2_nor2
     - NOR2x1
     - 167.184, 82.620
     - _54986_ A
     - 8.9
   * - B0
     - spare_1_2_inv1
     - INVx1
     - 40.716, 78.570
     - _37132_ E
     - 2.7
   * - B0
     - spare_1_2_and2
     - AND2x2
     - 40.068, 78.300
     - _37143_ A1
     - 26.3

Nets cut and joined
-------------------

Each revision has five new nets (eco2_read_active, eco2_ack_idle,
eco2_ack_reset, eco2_id_one and eco2_id_bit1, one from each spare's output)
and eleven existing nets whose pins changed.

.. list-table::
   :header-rows: 1

   * - A0 net
     - B0 net
     - change
   * - _26960_
     - _26960_
     - loses _49829_ B
   * - _26959_
     - _26959_
     - loses _54855_ B, joins the NOR2's and the OR2's A
   * - net6060
     - net521
     - joins the NOR2's and the OR2's B (read count zero test)
   * - net2528
     - net2404
     - loses _54986_ A (synchronized reset)
   * - net3426
     - net1603
     - joins the reset NOR2's A (reset complement)
   * - _31995_
     - _31995_
     - joins the reset NOR2's B (writes_left == 0)
   * - _14445_
     - _14445_
     - loses _37132_ E, joins the AND2's B (ID decode)
   * - _14456_
     - _14456_
     - loses _37143_ A1, joins the AND2's A
   * - spare_6_3_low
     - spare_5_3_low
     - tie net: loses four inputs (NOR2 A and B, OR2 A and B)
   * - spare_5_3_low
     - spare_5_2_low
     - tie net: loses two inputs (NOR2 A and B)
   * - spare_1_3_low
     - spare_1_2_low
     - tie net: loses two inputs (AND2 A and B)

The tie connections opened are those eight spare inputs in each revision.
The inverter's input stays on its tie net.

Routing and layers
------------------

Moving a pin leaves the old wire on it, so every net in the table above loses
its wires and is routed again. The router also moves wires of nets beside the
new ones when it routes them, even fixed ones, so flow/eco2_route.tcl reads
the patched DEF in a session of its own, turns every other net into a
special net whose shapes are its special wires, and routes only the sixteen
opened nets, with no router violation. scripts/eco2_splice.py puts their
wiring back into the patched DEF, after checking that the cells section is
the start layout's, line for line. scripts/net_wires.py then compares every
net with release 1.2 (make eco2-net-check-a0 and -b0): 40,744 of A0's
40,755 nets and 40,865 of B0's 40,876 keep their connections and wires, and
the router moved none.

Signals stay on M2 to M7, so the supply layers above them (V7, M8, V8 and M9)
keep every shape, and sign-off's frozen check holds them. The shapes that
changed, from scripts/eco2_layers.py, are on M2 to M7 and V1 to V6 in both
revisions, so those twelve masks are cut again:

.. list-table::
   :header-rows: 1

   * - layer
     - A0 removed
     - A0 added
     - B0 removed
     - B0 added
   * - M2
     - 104
     - 118
     - 90
     - 109
   * - M3
     - 89
     - 111
     - 73
     - 98
   * - M4
     - 65
     - 68
     - 37
     - 47
   * - M5
     - 69
     - 53
     - 29
     - 25
   * - M6
     - 23
     - 17
     - 8
     - 4
   * - M7
     - 5
     - 5
     - 3
     - 0
   * - V1 to V6
     - 244
     - 274
     - 174
     - 223

Slack of the changed paths
--------------------------

Worst slack through each rewired pin, on the flow's own extraction with the
functional constraints (make eco2-timing-a0 and -b0), in ps, before (release
1.2) and after. The inverter holds _37132_ E at a constant, so no path runs
through it afterwards. Sign-off's figures of the whole layouts are in the run
record.

.. list-table::
   :header-rows: 1

   * - pin
     - A0 setup SS
     - A0 hold FF
     - B0 setup SS
     - B0 hold FF
   * - _49829_ B (read term)
     - 276.6 to 237.8
     - 85.3 to 87.6
     - 344.9 to 306.3
     - 82.7 to 87.4
   * - _54855_ B (acknowledgement term)
     - 572.8 to 507.6
     - 62.8 to 78.6
     - 575.4 to 499.7
     - 64.4 to 79.3
   * - _54986_ A (ack_seen reset term)
     - 618.5 to 354.9
     - 66.5 to 79.5
     - 621.2 to 285.8
     - 78.5 to 63.6
   * - _37132_ E (ID bit 0)
     - 502.4 to constant
     - 73.4 to constant
     - 492.3 to constant
     - 69.4 to constant
   * - _37143_ A1 (ID bit 1)
     - 324.0 to 295.8
     - 57.8 to 62.7
     - 336.1 to 307.9
     - 59.3 to 55.7
   * - _54852_ Y (writes_left == 0)
     - 325.5 to 322.3
     - 84.8 to 79.5
     - 271.4 to 258.0
     - 85.8 to 80.9

The worst slack of the whole layout on the same extraction is unchanged by
the change in both revisions (setup at SS +14.4 ps on A0 and +16.4 ps on B0).
This extraction reads hold at FF about 30 ps worse than sign-off does, before
and after alike, so the run record gives sign-off's hold figures.
