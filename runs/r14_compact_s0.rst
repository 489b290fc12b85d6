r14: release 1.4, the compact derivative S0
===========================================

S0 is release 1.3's synthesized netlist (build/eco2/synth/ifr_engine.v,
31,752 cells) laid out again in an outline of 211.248 x 132.03 um, 27,891.1
um2 (doc/spec.rst, Compact derivative S0). This record covers the outline,
the two macro arrangements taken through placement, the layout attempts of
the chosen one, its own checks and one sign-off run with --record. Figures
are SS setup and FF hold in ps. "Flow" figures are the stage logs' own
estimates (placement parasitics before the tree, the router's extraction
after it), and "sign-off" figures are from the sign-off command. Every
layout here was built by the committed flow (make s0-place-s0,
make s0-final-s0, S0_ARRANGEMENT=row for the second arrangement and
S0_SCALE=481 for the trial of a smaller outline, in build/s0_row and
build/s0_k481).

Arrangements at placement
-------------------------

Both arrangements were placed with the same netlist, settings and pin order,
and judged by the placement-stage estimates (make s0-congestion-s0, which
writes the wire density from net bounding boxes, the pin density per tile
and the global route's overflow per layer) and by the worst setup path of
each group that binds the floorplan (make s0-path-report-s0, placement
parasitics, SS, ideal clocks). Fast A0's placed layout, rebuilt by the same
flow, is given beside them. The pictures are runs/r14/placement_stacked.png
and runs/r14/placement_row.png, with the wire density maps beside them.

.. list-table::
   :header-rows: 1

   * - at placement (5_stitch)
     - stacked, k = 489
     - row, k = 489
     - stacked, k = 481 (trial)
     - fast A0
   * - placed slack before and after placement repair
     - -205.5, +31.0
     - -37.5, +41.3
     - -193.9, +37.8
     - -60.9, +28.9
   * - grant (pf\_ grants to the port registers)
     - +106.8
     - +115.8
     - +101.3
     - +103.0
   * - link in (mem_rsp\_ pins)
     - +83.9
     - +110.1
     - +76.5
     - +56.9
   * - into the read buffer
     - +109.5
     - +120.6
     - +107.7
     - +186.0
   * - out of the write buffer
     - +550.8
     - +542.1
     - +550.9
     - +542.2
   * - to the mem_req\_ pins
     - +163.1
     - +246.7
     - +161.4
     - +159.4
   * - table read, compare and merge
     - +94.1
     - +96.6
     - +113.9
     - +117.7
   * - table write
     - +120.2
     - +63.9
     - +128.1
     - +103.5
   * - wire density peak, mean
     - 65.2%, 15.5%
     - 57.0%, 16.3%
     - 61.6%, 16.5%
     - 56.8%, 10.4%
   * - pin density peak, mean (pins/um2)
     - 37.5, 8.16
     - 32.7, 8.04
     - 29.8, 8.60
     - 31.1, 5.56
   * - global route usage M2 / M3 / M4 / M5 / M6 / M7
     - 11.0 / 26.4 / 23.8 / 15.3 / 24.5 / 17.4%
     - 13.7 / 25.7 / 31.3 / 14.0 / 31.9 / 15.9%
     - 12.8 / 28.3 / 25.6 / 16.6 / 26.0 / 19.0%
     - 7.5 / 16.5 / 17.3 / 10.7 / 18.2 / 12.3%
   * - global route overflow
     - none
     - 2 tracks each on M2, M4 and M6
     - 1 track on M4, 2 on M6
     - none
   * - global route wire
     - 411 mm
     - 448 mm
     - 427 mm
     - 417 mm
   * - utilization, spare cells, farthest logic cell from a set
     - 62.5%, 611 (1.79%), 21.7 um
     - 62.3%, 598 (1.78%), 45.8 um (floorplan check fails, bound 36.7)
     - 64.6%, 494 (1.45%), 23.5 um
     - 48.3%, 442 (1.29%), 26.8 um (bound 42.8)

We routed the stacked arrangement. It needs 8% less wire than the row, uses
far less of M4 and M6, and has no overflow. In the row arrangement the
placer filled only way 1's channel and the band above the row, and left the
channels of ways 0, 2 and 3 almost empty (runs/r14/placement_row.png), so
the logic there is crowded under the buffers, a logic cell ends 45.8 um from
the nearest spare set, and the 75 south pins can only use the four channels.
The row was ahead on the worst placed slack and on most link paths, by 10 to
80 ps, and none of the stacked arrangement's paths was short at placement.

The k = 481 trial is the smallest outline whose core top (129.6 um) takes a
stacked column. Its estimates fall outside fast A0's on the wire density
peak, the mean pin density, the overflow (three tracks) and both the grant
and the table read paths, so the outline stays at k = 489, the largest within
the goal. S0 at k = 489 is itself above fast A0 on the wire density peak and
the mean pin density, which the smaller core makes unavoidable, and it
routed with no overflow.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - stacked arrangement at k = 489
   * - 1: columns flush south (tags 3.3 um under the north core edge),
       link channel 25.92 um, mem_req\_ pins spread over the link channel and
       widening on both sides
     - placed +28.0 after repair; global route stopped with one track of
       overflow (capacity 15, usage 17) at the north-west corner of the
       write buffer, x 141.4, y 131.1 to 132.0
   * - 2: mem_req\_ pins widen only west, mem_rsp\_ and pace\_ only east,
       and each group takes its slots before the next
     - placed +28.9; tree +2.3, global route +19.1, routed +20.1 / +1.3
       (flow), 0 router violations; the floorplan check then failed on the
       four tag macros, 3.3 um from the north core edge
   * - 3: tags flush north (5.47 um over their maps)
     - placed +42.8; global route stopped with one track of overflow
       (capacity 12, usage 13) at the north-east corner of way 3's tag,
       x 115.7, y 131.1 to 132.0
   * - 3b: link channel 31.86 um, so that every mem_req\_ pin would stand
       over it
     - stopped in the grid stage: a walk\_ pin now over a tag touched the
       macro grid's M5 strap, which reaches the north edge over a macro
       flush with it
   * - 4: no north pin over a macro flush north; link channel 25.92 um again,
       mem_req\_ pins over the link channel and the east part of spine B,
       walk\_ pins over spines A and B
     - placed -205.5 before repair, +31.0 after; tree +6.8, global route
       +9.9 (no overflow), routed +10.7 / +2.0 (flow), 0 router violations;
       64.0% final; every own check passes; sign-off below

What changed and why:

- The flow's first S0 pin plan let a group that does not fit over its span
  widen on both sides. 306 mem_req\_ pins do not fit over a 25.92 um channel
  at every other track, so the group spread over the write buffer, whose top
  is flush with the core. Those wires had to run west along the edge row of
  gcells above the buffer, which overflowed. The base's plan widens the
  request bus only west, for the same reason, and attempt 2 does so.
- Attempt 2 routed, but the floorplan check rejected the layout: a column
  flush south leaves each tag 3.3 um under the north core edge, and rows that
  narrow get no taps. The maps stay flush south and the tags move flush north,
  which opens a 5.47 um band between tag and map. The placer uses that band as
  a channel across the table (runs/placement_s0.png).
- With the tags at the edge, the pins over way 3's tag had the same problem
  as those over the buffer in attempt 1. Widening the link channel to hold
  every request pin took 6 um from the east channel, which then could not hold
  the 272 mem_rsp\_ and pace\_ pins, and the pins over the tags stood on the
  macro grid's straps. Attempt 4 keeps every north pin off the macros that are
  flush north and lets the request bus spill west over spine B instead, whose
  rows take its wires.
- Before placement repair the worst paths of attempt 4 were the pacer's token
  count (-200.6) and the intake's writes into way 3's map (-56.4). Placement
  repair met both (+31.0 placed), as it does on fast A0 (-60.9 to +28.9).

The placed chain walk of the floorplan check stopped in attempt 3 at a hop
of chain 5 across a way column, which placement repair had buffered with
seven cells; the walk followed at most six. It now follows twelve, and
all eight chains (8,657 flops) pass; the scan shift simulation flushes every
chain of the final netlist in any case.

Final layout
------------

The final layout of attempt 4 is runs/placement_s0.png (cells shaded by
unit) and runs/layout_s0.png (routed). Global route usage after repair was
12.0% on M2, 27.2% on M3, 24.2% on M4, 13.9% on M5, 21.7% on M6 and 15.6% on
M7, with no overflow, and the router finished with 0 violations. Cells grew
from 34,696 placed to 39,285 final (tree +9.3%, repair on global routes
+3.6%).

One sign-off run with --record (make signoff-s0 SIGNOFF_FLAGS=--record,
-j 8, 43 minutes) gave SIGNOFF PASS ifr_s0, 30 checks passed, with frozen,
antenna, levels and record not applicable (runs/r14/ifr_s0_signoff.txt). It
wrote S0's figures to runs/signoff.csv, so a release run compares them.

.. list-table::
   :header-rows: 1

   * - target (fast limits)
     - ifr_s0 (sign-off unless named)
   * - setup at SS, 0.909 ns
     - +12.6 ps, mem_rsp_data[51] to u_mem_if.count[2][6]
   * - hold at FF, and at SS
     - +0.7 ps (s_axi_wstrb[1] to u_axil.csr_wstrb[1]), +16.2 ps
   * - port budgets (walk 364, mem and pace 409, pf 591, cmd and scan 455,
       s_axi 818 ps)
     - met (sdc, constrained and slack checks)
   * - grant at 591 ps, pf_l0 / pf_l1 (grant report)
     - +33.6 / +29.4 ps, one level of logic, no hold buffer on a shared
       segment
   * - the same with the grant at the released 650 ps
     - -25.2 / -29.4 ps
   * - port registers within 30 ps of the mean arrival (clock report)
     - 15.7 ps at SS (mem_req_data[26]), aclk 1.6 ps
   * - clock slew at TT (limit 60 ps)
     - 25.3 ps
   * - SLVT at most 35% of cells (final netlist)
     - 7.3% (LVT 11.3%, RVT 81.3%)
   * - static IR drop at most 3% per rail
     - VDD 1.66%, VSS 1.38%
   * - power at SS with the fast macro powers
     - 76.6 mW (macros 68.3 mW)
   * - signals on M1 to M7
     - met (routing check, floorplan check)
   * - restore bound at most 8,400 cycles
     - 8,304 cycles
   * - die area at most 28,000 um2 (goal)
     - 27,891.1 um2
   * - utilization (reported)
     - 62.5% placed, 64.0% final
   * - spare cells at least 1%, farthest logic cell within the bound
     - 611 in 47 sets, 1.58% of 38,674 final logic cells, 24.9 um (bound
       36.7 um)
   * - routing, LVS, DRC
     - 0 violations, pass, pass on 62 of the die's 308 windows (125 over
       three draws)
   * - equivalence with the synthesized netlist, with the RTL (sign-off)
     - proved, and the same 30 sampled compare points as release 1.3

Every own check passed on this layout (runs/r14/own_checks.txt): the
floorplan check placed and final, the pin order check against fast A0's
final layout and its planted failure, the clock report, the scan shift of all
eight chains, the grant report, the Vt mix and the equivalence of the stitched
netlist with the release 1.3 RTL. The four-state check simulates the RTL,
which S0 shares with release 1.3, so eco2-xcheck stands for it and was not
run again here.

CI
--

CI now also places S0, runs its early sign-off, its floorplan check and the
pin order check on the placed layouts. .ci/run in a fresh clone of dfe7648
with an empty HOME (THREADS=3, beside another CI run) passed 30 of 30 steps
in 4,673 s; the S0 steps took 67, 424, 9 and 11 s in the same run on
3c64687.

What failed, is thin or went unchecked
---------------------------------------

- Hold at FF is +0.7 ps, on an AXI4-Lite input (s_axi_wstrb to the
  write-strobe register), against +1.5 ps on fast A0. The flow's own
  extraction read +2.0 ps.
- The row arrangement failed the floorplan check's spare distance (45.8 um)
  and kept six tracks of overflow at placement; it was not routed.
- The first routed attempt (2) passed timing but failed the floorplan check,
  which is why the tags moved.
- DRC is judged on sampled windows: 62 of 308 in this sign-off run. Two
  further draws (seeds 2 and 3, 28 and 31 minutes at -j 3) passed with no
  marker, so 125 of the 308 windows have been judged over three draws
  (runs/r14/drc_draws.txt). They ran outside a release run.
- The SRAM Liberty is typical-only, so the macro paths, power and IR drop
  carry the same estimates as the earlier releases.
- No release run of the nine levels was made, so release 1.4 is not signed
  off. After the change to the shared stage scripts, the eight earlier levels
  were rebuilt in the working tree from floorplan to final layout, and every
  final DEF came out byte-identical to the one built before the change; a
  release run's record check has not yet confirmed their figures.
