Run r05: make signoff from a clean clone
========================================

A fresh clone of commit 881b0f1, with the locked limits beside it and an empty
HOME, first ran CI (12 of 12 steps passed), which built synthesis and both
placements in its own new build folder. ``make signoff`` then ran there: both
revisions from the placed stage through the tree, routing and ECO to GDS and
views, the sign-off command for each revision, and the
project's own checks. It took about 25 minutes. Every step passed, and the
record check found the main figures within 2% of runs/signoff.csv.

.. code-block:: text

   == final-a0 passed after 86 s
   == final-b0 passed after 73 s
   == views-a0 passed after 13 s
   == views-b0 passed after 13 s
   SIGNOFF PASS ifr_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-a0 passed after 644 s
   SIGNOFF PASS ifr_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-b0 passed after 634 s
   == vt-mix passed after 0 s
   == fp-check-a0 passed after 1 s
   == fp-check-b0 passed after 1 s
   == fp-check-final-a0 passed after 2 s
   == fp-check-final-b0 passed after 1 s
   == pin-check passed after 1 s
   == clock-report-a0 passed after 5 s
   == clock-report-b0 passed after 6 s
   == scan-shift-a0 passed after 1 s
   == scan-shift-b0 passed after 2 s
   == xcheck passed after 0 s
   17 passed, 0 failed

The figures equal those of r04 to the last digit (setup +10.6 and +41.8 ps,
hold +3.8 and +1.9 ps, cell area 5,852 and 5,858 um2), so the flow repeats
exactly at its pinned thread count.
