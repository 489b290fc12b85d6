Integration notes
=================

These notes are for the chip team that places ifr_engine beside the front end.
The ports and their rules are in the interface specification
(doc/interface.rst).

Clocks
------

- clk is the core clock at 1.0 GHz and enters on the south edge.
- aclk is the AXI4-Lite clock at 500 MHz. The chip divides it from clk, and
  its rising edges coincide with clk's at the ports. It enters on the west
  edge.
- Paths between clk and aclk are timed as synchronous inside the block. The
  skew between the clk and aclk ports must not exceed 20 ps in either
  direction, at every corner. The block's constraints add these 20 ps to the
  setup and hold uncertainty of every path between the two clocks, so a chip
  that keeps within it needs no further check of these internal paths.
- Port budgets count from the mean clock arrival at the block's registers.
  Registers on port paths are clocked within 30 ps of that mean.

Resets
------

- rst_n and aresetn are active low and asynchronous at the ports. Each enters
  its domain through a two-flop synchronizer.
- rst_n must be low for at least 4 clk cycles, and aresetn for at least 4 aclk
  cycles.
- rst_n must also reset the memory side of the link, which is in the clk
  domain. No response to a request made before rst_n may arrive after it.
- After rst_n the engine clears its table for 256 cycles, and cmd_ready rises
  only then.

Memory link
-----------

- Responses return in request order.
- A write is acknowledged only once it is visible to every core. A thread
  whose save has completed may resume on another core at once.
- The engine holds back read responses with mem_rsp_ready as a matter of
  course: records after the first round wait on the link until the expander
  can take them, and a record of the next class can wait for the rest of the
  current class. Up to 64 records can be outstanding, so the memory side must
  be able to hold that many responses or stall requests with mem_req_ready.
- A save area takes 1 + 342 x NUM_CLASSES lines of 64 bytes (2,053 lines, or
  131,392 bytes, at six classes).

Placement and pins
------------------

- A0 is the base revision. B0 is the same netlist on an outline whose west 5%
  of the width has been removed for the branch predictor.
- B0 has a frame of its own, with the origin at its west edge. In the chip it
  is placed W/20 east of A0's origin (12.096 um for the 241.92 um outline).
- Every north, south and east pin of B0 is at A0's chip coordinates. West
  pins keep their y coordinates and order on the new edge.
- North and south pins are on M5, east and west pins on M4.
- The walk\_, mem\_ and pace\_ pins are on the north edge, pf\_ on the east
  edge, cmd\_, clk, rst_n and test pins on the south edge, s_axi\_, aclk and
  aresetn on the west edge.

Power
-----

- The supply pins VDD and VSS are the block's M9 straps. Signals use M1 to
  M7 only, and M8 and M9 carry power.
- The static drop inside the block is held to 3% of the supply on each rail.
  The chip grid's own drop adds to it, so the chip's share must be budgeted
  separately.
- The SRAMs are counted at 2.5 mW for each 256x64 macro and 4 mW for each
  256x128 or 64x256 macro at full rate.

Link errors
-----------

Release 1.1 counts response beats that differ from the engine's own count
(specification, Link response check). Detection can come after the damaged
save or resume has completed, and beats that are lost are not counted at
all, so the chip handles a link error as follows:

- Software reads LINK_ERROR and LINK_ERROR_COUNT before any reset, since
  rst_n clears both.
- Every save that completed since the flag was last read as clear is treated
  as unreliable, and its thread is not resumed from that save area.
- The recovery after a mismatch follows ID.version. With version 0 or 1
  (releases 1.0 to 1.2) the engine's counts can be wrong after a mismatch,
  so the chip's reset controller, which drives rst_n, resets the engine and
  the memory side of its link before the next command. Software requests
  that reset from the chip, as it does for any other block.
- With version 2 (release 1.3) a surplus beat, which no count expects, is
  discarded after it is counted, and the next command goes ahead without
  rst_n. Each beat counts once, so a whole surplus record counts two. A
  mismatch within a command (an extra or lost beat while reads or writes are
  outstanding) still damages that command, and the save or resume it hit is
  treated as unreliable as above. The command time-out stays the only way to
  find a lost response, and an engine that has timed out is reset as for
  version 1.
- Commands are given a time-out in software, which is the only way that a
  lost response is found.

Test
----

- Full scan with eight chains, scan_in[7:0] and scan_out[7:0]. Chain 7 holds
  the aclk-domain flops, the others the clk-domain flops.
- In shift mode scan_en and test_mode are 1 and both clocks run at 100 MHz.
  test_mode opens every clock gate. In functional use both are 0.

Fast grade
----------

The fast grade (levels ifr_a0_fast and ifr_b0_fast) fits the slot of the
released revision of the same stepping. For the chip, these change:

- clk runs at 1.1 GHz and aclk at 550 MHz, still divided from clk with
  coinciding rising edges, and the 20 ps limit on port skew stands.
- The port budgets are the fast grade's, each neighbour keeping its share of
  the cycle (specification, Fast grade, Port budgets). They are an
  integration requirement: the fetch arbiter's grant must arrive within
  591 ps. The run record also gives the grant paths with the grant at 650 ps,
  for a chip whose arbiter does not speed up.
- Each fast level has timing views of its own, its Liberty for ss, tt and
  ff released with its LEF in views/ifr_a0_fast and views/ifr_b0_fast. The
  views of release 1.0 and 1.1 do not time the fast grade.
- The SRAMs are counted at 2.75 mW for each 256x64 macro and 4.4 mW for each
  256x128 or 64x256 macro at full rate, and the block's power rises with the
  clock. The static drop inside the block is still held to 3% on each rail.

These do not change: the outline and every pin's coordinates, layer, edge and
order, B0's place in the chip, the function and the registers (the ID register
included), the resets and their lengths in cycles, the memory link's rules and
the save area, and what software does, the handling of link errors included.
Scan keeps its eight chains and runs at 100 MHz.

Compact derivative S0
---------------------

S0 (level ifr_s0) is release 1.3 for the next derivative's smaller slot, in
an outline of 211.248 x 132.03 um (specification, Compact derivative S0). It
has one revision and no west strip, so it has no B0-style frame shift. For
the chip, these change:

- The outline, the macro places and every pin's coordinates. Each port stays
  on its fast-grade edge and layer, and the ports along each edge come in the
  same order as on ifr_a0_fast, so the chip's routes to the block keep their
  order. The LEF in views/ifr_s0 gives the new coordinates.
- The timing views are S0's own (Liberty for ss, tt and ff in views/ifr_s0).
  Hold at FF on the AXI4-Lite inputs is +0.7 ps at sign-off (run r14) with
  the budget's minimum input delay of 0 ps, thinner than the fast levels'
  +1.5 and +2.1 ps, so the chip's timing of that interface should be read
  with S0's views.
- The supply straps are pitched at 10.368 um instead of 12.096 um; the
  supply pins are still the M9 straps.

These do not change from release 1.3: the clocks (1.1 GHz and 550 MHz), the
port budgets, the function and the registers (ID version 2), the resets, the
memory link's rules and the handling of link errors, the macro powers and the
3% limit on static drop, and the eight scan chains at 100 MHz.

Power-recovered stepping LP
---------------------------

The LP levels (ifr_a0_lp and ifr_b0_lp) are release 1.3 with the macros'
clocks and four wide registers gated (specification, Power-recovered stepping
LP), for the fast grade's slots. For the chip, these change:

- The power on the workload falls by about a quarter (figures in the
  README). An idle engine, after reset with no command, no longer clocks its
  macros, so its own power falls far more than the workload's.
- Each LP level has timing views of its own (Liberty for ss, tt and ff in
  views/ifr_a0_lp and views/ifr_b0_lp). The clock tree inside the block is
  new, so the chip's timing of the ports should be read with these views.
- test_mode opens every new gate, as it opens the existing ones, so scan
  shift and capture are unchanged for the tester.

These do not change from release 1.3: the outline and every pin's
coordinates, layer and size (the pin check compares each LP level with its
fast level pin by pin), the clocks (1.1 GHz and 550 MHz), the port budgets,
the function and the registers (ID version 2), the resets, the memory link's
rules and the handling of link errors, the macro powers that the limits
count and the 3% limit on static drop, and the eight scan chains at 100 MHz.

On a real memory a deselected clock edge costs far less than the macro views
charge (1.345 pJ for every edge), so there the macro gates would save mainly
the power of their clock branches, and the chip's power model should take
the memory vendor's figures.
