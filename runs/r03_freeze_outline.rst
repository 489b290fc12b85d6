Run r03: the A0 outline at RTL freeze
======================================

The plan sizes A0 to 50% utilization (cells, taps and macros over the core)
on the placed, scan-inserted six-class netlist, with W a multiple of 8.64 um
rounded up. The netlist is that of the RTL frozen at commit c1e7378 (30,707
cells from synthesis).

.. list-table:: Placed utilization (stage 5_stitch)
   :header-rows: 1

   * - outline (um)
     - core (um2)
     - A0
     - B0
     - outcome
   * - 259.2 x 162.0
     - 41,326
     - 40.2%
     - not run
     - first outline, far below 50%
   * - 233.28 x 145.8
     - 33,666
     - 51.0%
     - not run
     - above 50%; a first attempt at this width had been measured on a
       four-class netlist (49.3%) by mistake
   * - 241.92 x 151.2
     - 36,004
     - 47.7%
     - 50.2%
     - chosen

Moving to the smaller outlines needed changes to the floorplan, all judged at
placement and global route before any detailed route (commits f4ef6fa and
2ce68cd):

- The way columns stand flush on the south core edge, on the first M4 track
  above it, so that no row runs under them. At 14 um above the edge they left
  no room for the intake band.
- Tags stand 2.16 um above their maps. At 0.96 um the placement-stage
  estimate showed the spines crowded at the joint (10 overflowing gcells on
  A0, 3 at 2.16 um).
- The mem_rsp_ and pace_ pins take every M5 track over the channel east of
  the read buffer. Over the buffer itself their wires overflowed at its
  north-east corner on M2, M4 and M6.
- The vertical strap pitch equals the strip width, so B0's straps keep A0's
  chip x.
- The tree is built with at most 25 ps of skew. Without the bound, six of
  B0's port registers were more than 30 ps from the mean at SS (worst
  +30.3 ps); with it, the worst is +22.6 ps on A0.
- B0's global route overflowed by one track in the edge gcell row at the
  foot of spine A (B0 x 47.9 um, y 0 to 0.57 um), where the columns' lowest
  pins and the south pins' wires meet. Moving the M6 straps out of that row
  did not clear it. A soft cell-free band of 2.16 um at the foot of both
  spines did.

.. list-table:: Flow figures on the chosen outline (SS setup, FF hold, ps)
   :header-rows: 1

   * - stage
     - A0 setup WNS
     - A0 hold WNS
     - B0 setup WNS
     - B0 hold WNS
   * - placed and stitched
     - -47.0 (clk), +94.4 (aclk)
     - not timed
     - -54.9 (clk), +95.4 (aclk)
     - not timed
   * - tree built
     - -79.7
     - -40.7
     - -84.0
     - -25.2
   * - tree repaired
     - +1.6
     - +4.9
     - +2.5
     - +5.1
   * - global route, repaired
     - +8.9
     - +4.8
     - +31.2
     - +5.2
   * - detailed route and ECO
     - +11.8
     - +3.6
     - +32.1
     - +2.8

Global route left no overflow on any layer in either revision, and the
router reported no violation. The floorplan check passes 27 checks on A0 and
26 on B0, and the pin check passes with 861 kept-edge pins, 100 west pins and
10 macros.

The worst placed path of A0 runs in the expander (u_expand.stage_head to
u_expand.open_lines), within the 50 ps that the plan allows at placement, and
the worst path from aclk to clk is the AXI4-Lite write into a counter
(-36.9 ps), which the tree repair closes.

Placement-stage estimates on the stitched layouts (make congestion, tiles of
2.7 um, the router's estimate with the flow's layer adjustments):

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - wire density from net boxes, max / mean
     - 61.8% / 10.2%
     - 66.2% / 11.0%
   * - pin density, max / mean
     - 34.2 / 5.3 per um2
     - 31.0 / 5.8 per um2
   * - route usage per gcell, max / mean
     - 97.3% / 54.7%
     - 94.5% / 55.9%
   * - overflowing gcells at placement
     - none
     - one on M6
   * - global route overflow after the tree
     - none
     - none

B0 loses 5% of the core and keeps the same cells, so its densities rise by
about that much. The one M6 gcell that the placement-stage estimate shows
over capacity is cleared by the global route of the tree stage, and the strip
is known to fit. The wire density map of A0 is runs/r03/wire_density_a0.png.
