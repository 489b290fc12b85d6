r08: release 1.1
================

Run r07 left release 1.1's two ECO levels failing only the clock slew
limit. This run mends that in the ECO stage, records both levels again, and
makes the release run of all four levels in a fresh clone.

Change to the stage
-------------------

- The 17 new registers of ifr_csr (the link error flag and its counter) no
  longer load u_csr.csr_rdata[0]'s clock leaf. The stage gives them a leaf
  buffer of their own, eco1_clkbuf_leaf_1, of the leaf driver's master
  (BUFx6f on A0, BUFx12f on B0), on that driver's input net and at the
  middle of the 17 registers. The one new register of ifr_mem_if stays on
  its reference leaf (doc/eco1.rst, step 3).
- With that leaf, setup repair at the flow's price of area against period
  stopped with the patch's paths 11.2 ps short at SS on A0 (stage
  extraction; the worst from u_axil.csr_wstrb[0] through the counter's
  sums to u_csr.link_count[4], and the counter's own carry to
  link_count[15] at -8.5 ps). Period is now priced higher in the ECO
  repair (tools/eco_repair.tcl). Three settings were tried on both
  revisions, each a whole ECO stage of about 40 s:

  .. list-table::
     :header-rows: 1

     * - leaf of the new registers, setup margin, price
       - A0 setup at SS, cells added
       - B0 setup at SS, cells added
     * - own leaf buffer beside the reference leaf, 40 ps, flow's price
       - -11.2 ps, 424
       - +22.4 ps, 616
     * - the same, 40 ps, higher price (kept)
       - +11.8 ps, 417
       - +21.6 ps, 468
     * - the same, 20 ps, higher price
       - +11.8 ps, 404
       - -6.6 ps, 449
     * - leaf buffer behind the reference leaf (one buffer later), 20 ps,
         higher price
       - -38.5 ps, 409
       - +19.3 ps, 453

  The first row's B0 figure, 616 cells, is over the goal of 505.
- The stage lists the nets that it opens (eco1_opened_nets.txt), and
  scripts/net_wires.py compares every net with release 1.0 (review row
  E-14).

What the stage did
------------------

From the ECO logs and DEFs of commit 616667b.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - registers added (scan flops, on existing chains)
     - 18
     - 18
   * - cells of the patch (cones, selects, two input buffers)
     - 337
     - 337
   * - clock leaf buffers
     - 1
     - 1
   * - buffers of design-rule repair (load*)
     - 21
     - 19
   * - buffers of setup repair (rebuffer*); hold repair found no miss
     - 58
     - 111
   * - cells added in all (sign-off frozen: cells_added, goal at most 505)
     - 417
     - 468
   * - cells of release 1.0 moved, resized or removed (stage proof and
       sign-off frozen, goal 0)
     - 0
     - 0
   * - cell area, sign-off's cell_area_um2, 1.0 and 1.1 (um2)
     - 5,852.0 and 5,894.5
     - 5,857.9 and 5,904.0
   * - nets opened by the stage: existing and new
     - 116 and 417
     - 117 and 468
   * - nets moved by the router beside them (net_wires.py)
     - 184
     - 41
   * - nets rerouted (sign-off frozen: nets_rerouted, goal at most 800)
     - 717
     - 626
   * - fill cells taken out near new cells
     - 16,916
     - 17,645
   * - router violations after the incremental route
     - 0
     - 0

Slack
-----

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - A0 1.0
     - A0 1.1
     - B0 1.0
     - B0 1.1
   * - setup at SS, stage extraction
     - +10.6
     - +11.8
     - +41.8
     - +21.6
   * - hold at FF, stage extraction
     - +3.8
     - +3.6
     - +1.9
     - +2.8
   * - setup at SS, sign-off
     - +10.6
     - +10.2
     - +41.8
     - +29.0
   * - hold at FF, sign-off
     - +3.8
     - +3.8
     - +1.9
     - +1.9
   * - clock slew at TT, sign-off (limit 60)
     - 
     - 49.4
     - 
     - 50.4

The 1.0 sign-off figures are run r06's; the 1.1 ones are from the record
runs below.

What sign-off compared
----------------------

[frozen] compares each ECO layout with release 1.0's final DEF and keeps
placement, pins, pin order and outline; on both levels it found 0 changes in
each. Its figures are the goals' inputs: cells moved, removed and resized 0,
cells added 417 and 468, nets rerouted 717 and 626. The except list is
empty: the placement item counts moved and removed cells, of which there are
none, and an added flop counts only under clock_tree, which these levels do
not keep, since the ECO adds a clock leaf buffer and 18 flops to the tree. equiv proved all
8,657 registers of each ECO layout equal to the 1.1 netlist, and rtl proved
8,626 of 8,656 against the 1.1 RTL, with the same 30 undecided points as
release 1.0 (u_expand.current_lines and open_lines, bits 0 to 5) and no
difference in 64 random runs of 20,000 cycles.

Record runs
-----------

One sign-off run of each ECO level with --record on commit d690a17 (the
layouts of 616667b, which adds the record): SIGNOFF PASS ifr_a0_eco1 and
SIGNOFF PASS ifr_b0_eco1, 30 checks passed each, not applicable: antenna,
levels, faults, record. The mutants drawn on the 1.1 sources left the three
survivors of release 1.0 that doc/verification.rst explains (ifr_wbuf
write_turn, ifr_pacer's allowance, ifr_table's clear_set), 28 of 30 and 19
of 20 caught.

Own checks
----------

On both ECO layouts of commit 616667b: scan shift of all 8 chains, clock
report (every port register within 30 ps of the mean), floorplan check of
the final layout, the pin check of each ECO layout against its 1.0 layout
and of A0's against B0's, and the net comparison (runs/r08/net_wires.txt),
which passed and was seen to fail on a list with one opened net left out and
on a DEF cut short.

runs/placement_a0_eco1.png shows A0's ECO layout as the release 1.0
picture shows A0 (make placement-image-a0-eco1); the new cells take the
shading of their unit where their name gives it.

Release run
-----------

``make release`` ran once in a fresh clone of commit 616667b (tag v1.1),
with an empty build folder and an empty HOME, on 8 threads. Every one of its
36 steps passed in 5,517 s, and all four levels gave SIGNOFF PASS under the
release bars (runs/r08/ifr_a0_signoff.txt, ifr_b0_signoff.txt,
ifr_a0_eco1_signoff.txt, ifr_b0_eco1_signoff.txt).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - final-a0, final-b0 (release 1.0 flow to GDS)
     - passed
     - 142, 136
   * - views-a0, views-b0
     - passed
     - 18, 18
   * - signoff-a0, signoff-b0 (--release)
     - SIGNOFF PASS ifr_a0 and ifr_b0: 30 passed; not applicable: frozen,
       antenna, levels, faults
     - 836, 861
   * - own checks of release 1.0 (Vt mix, floorplan placed and final, pin
       check, clock reports, scan shift, four-state check)
     - passed
     - 1 to 9 each
   * - eco1-a0, eco1-b0 (patched copy, 1.1 synthesis, ECO stage, GDS)
     - passed
     - 99, 91
   * - views-a0-eco1, views-b0-eco1
     - passed
     - 20, 18
   * - signoff-a0-eco1, signoff-b0-eco1 (--release)
     - SIGNOFF PASS ifr_a0_eco1 and ifr_b0_eco1: 31 passed; not applicable:
       antenna, levels, faults
     - 942, 788
   * - own checks of release 1.1 (floorplan of the final layouts, pin check
       of each against 1.0 and of A0 against B0, clock reports, scan shift,
       net comparison)
     - passed
     - 2 to 8 each
   * - drc-draws-a0, drc-draws-b0 (seeds 2 and 3)
     - passed, each draw PASS drc
     - 749, 710

The figures of the 1.0 levels equal r06's (setup at SS +10.6 and +41.8 ps,
hold at FF +3.8 and +1.9 ps, cell area 5,852.0 and 5,857.9 um2), and those of
the ECO levels equal the record runs above; the record check passed on all
four levels. Over three draws the DRC deck judged 142 of A0's 400 windows and
137 of B0's 368, with no marker judged.

The release target of 616667b draws further DRC windows only for the 1.0
levels. The same draws of the ECO levels ran outside the release run, with
the target of commit 30c8c3f, on the layouts of 616667b: every draw passed,
142 of A0's 400 and 137 of B0's 368 windows judged over three draws
(runs/r08/drc_draws_eco1.txt). Commit 30c8c3f adds them to the release
target and makes a failing draw fail its target; in 616667b the target's
status was the log tail's, so in this run the draws' results were read from
the log (four lines PASS drc). Commit 692ddde makes make bench and make
eco1-bench fail a failing run. Neither changes a layout or a sign-off
figure, and no release run of those commits was made.
