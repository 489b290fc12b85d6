r07: release 1.1 ECO
====================

The link response check (doc/eco1.rst) was patched into release 1.0's final
layouts of A0 and B0 by the ECO stage, on the 1.1 netlist that synthesis
made from the patched copy (31,353 cells with the new logic before scan).
Figures are from the ECO logs of the commit that adds this record, and from
one sign-off run of each ECO level with --record.

What the stage did
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - registers added (scan flops, on existing chains)
     - 18
     - 18
   * - registers whose D input got a select
     - 17
     - 17
   * - cells from the patch (cones, selects, two input buffers)
     - 337
     - 337
   * - buffers added by repair (design rules, setup, hold)
     - 157
     - 120
   * - cells added in all (sign-off frozen: cells_added)
     - 494
     - 457
   * - cells of release 1.0 moved, resized or removed (stage proof and
       sign-off frozen)
     - 0
     - 0
   * - nets opened and routed again by the stage
     - 628
     - 582
   * - nets rerouted (sign-off frozen: nets_rerouted)
     - 756 (quick run)
     - see below
   * - fill cells taken out near new cells, and new fill
     - 18,013
     - 17,615
   * - router violations after the incremental route
     - 0
     - 0

The difference between the nets the stage opened and the nets that sign-off
finds rerouted (756 against 628 on A0) is the router moving wires beside the
opened nets. No comparison of every net's wires was made (review row E-14).

Slack
-----

.. list-table::
   :header-rows: 1

   * - slack (router's extraction)
     - A0 1.0
     - A0 1.1
     - B0 1.0
     - B0 1.1
   * - setup at SS
     - +10.6
     - +5.3
     - +41.8
     - +30.9
   * - hold at FF
     - +3.8
     - +3.8
     - +1.9
     - +2.8

The first attempts missed setup by up to 1.26 ns: fill under the locked
layout was still movable, and the cone cells were legalized far from their
sources. Locking every other cell, placing each new cell at the mean of its
neighbours, freeing six cell widths of fill around it and restructuring the
link counter so that the address decode only selects between two sums
brought A0 to -11.8 ps, and repair with 40 ps in hand to +5.3 ps.

What sign-off compared
----------------------

[frozen] compares each ECO layout with release 1.0's final DEF, keeping
placement (no start cell moved or removed), pins, pin order and outline; in a
run of frozen, goals, design, lvs, parasitics, structure and rebuilt on A0
(build/probe, before the goals were added) frozen passed 4 of 4 items and
gave cells_added 494, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 756. The own checks passed on both ECO layouts: scan shift of
all 8 chains (chain 6 now 1,237 flops on A0), clock report (every port
register within 30 ps), floorplan check on the final layout, and the pin
check of each ECO layout against its 1.0 layout and of A0's ECO against B0's.
The 1.1 bench (13 tests in 12 runs) passed with 8,304 restore cycles.

Sign-off runs
-------------

One sign-off run of each ECO level with --record (not under --release),
on the commit that adds this record:

- ifr_a0_eco1: SIGNOFF FAIL. Every check passed (frozen, goals, equiv, rtl,
  slack, drc, lvs, bench, coverage, mutants and the rest) except clocks,
  whose slew items in func and shift mode at TT read 93.834 ps.
- ifr_b0_eco1: SIGNOFF FAIL, the same single check, 61.022 ps.

The new flops hang on existing clock leaves (review row E-1), and those
leaves' slew now breaks the limit. Both items are listed in signoff/pending.
The fix, a leaf buffer for the new sinks, was not made in this run, so
release 1.1 is not signed off and no release run of the four levels was
made.
