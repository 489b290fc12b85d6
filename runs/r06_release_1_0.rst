r06: release 1.0
================

``make release`` ran once in a fresh clone of commit f493662 (tag v1.0), with
an empty build folder and an empty HOME, on 8 threads. Every one of its 19
steps passed in 3,091 s, and both revisions gave SIGNOFF PASS under the
release bars (runs/r06/ifr_a0_signoff.txt, runs/r06/ifr_b0_signoff.txt).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - final-a0, final-b0 (flow to GDS)
     - passed
     - 116, 93
   * - views-a0, views-b0
     - passed
     - 14, 14
   * - signoff-a0 (--release)
     - SIGNOFF PASS ifr_a0: 30 passed; not applicable: frozen, antenna,
       levels, faults
     - 710
   * - signoff-b0 (--release)
     - SIGNOFF PASS ifr_b0: 30 passed; not applicable: frozen, antenna,
       levels, faults
     - 803
   * - vt-mix, fp-check (placed and final, both), pin-check, clock reports,
       scan shift (both), xcheck
     - passed
     - 0 to 7 each
   * - drc-draws-a0, drc-draws-b0 (seeds 2 and 3)
     - passed, no marker judged
     - 684, 631

The record was not renewed: a release run compares the figures with
runs/signoff.csv and can't write it, so ``make release`` has no --record.
The record of r04 stands, since the layouts are the same, and the record
check passed (16 of 16 items on each revision).

Figures against r04
-------------------

Every figure of the sign-off reports equals r04's: setup at SS +10.6 ps (A0)
and +41.8 ps (B0), hold at FF +3.8 and +1.9 ps, port skew 21.3 and 19.1 ps,
IR drop 1.08 and 1.07%, power 69.4 and 69.5 mW, 30,688 logic cells, die
36,578.3 and 34,749.4 um2 (both within the new die-area goals), restore
8,304 cycles, coverage 100 and 100%, mutants 28 of 30 (19 of 20 control).

DRC windows
-----------

Each sign-off run judges the DRC deck on a draw of windows of the die. Two
further draws (--seed 2 and 3) ran on each revision, and scripts/drc_windows.py
counted the distinct windows over the three draws:

.. list-table::
   :header-rows: 1

   * - revision
     - windows of the die
     - sign-off draw
     - new in seed 2
     - new in seed 3
     - distinct, all draws
     - markers judged
   * - A0
     - 400
     - 80
     - 34
     - 28
     - 142 (35.5%)
     - 0
   * - B0
     - 368
     - 74
     - 33
     - 30
     - 137 (37.2%)
     - 0

The other windows were not judged. The deck's markers in rules that stock
blocks break too (about 46,000 a draw) are not judged by sign-off.

Equivalence
-----------

The rtl check passed on both revisions with its note that 30 of 27,751
compare points rest on random cycles (doc/verification.rst, Equivalence).

A stage without constraints
---------------------------

flow/settings.tcl now stops a stage that can't read its constraints. It was
seen to fail once, in a clone of the working tree with constraints/flow.sdc
removed and A0's scan-swap database copied in (runs/r06/missing_sdc.txt):
the placement stage stopped with "no constraints at constraints/flow.sdc" and
wrote no database, and make refused the stage because the SDC is now a
prerequisite.
