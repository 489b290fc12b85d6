r12: release 1.3
================

``make release`` ran in a fresh clone of commit ecf952c with an empty build
folder (build linked to an empty folder outside the clone) and an empty
HOME, with the release target's own settings: up to three sign-offs at once
at ``-j 4``, started 5 minutes apart, the DRC draws at ``-j 3``, and five
steps at a time in all. Nothing else ran on the machine's 15 cores for most
of the run. Its step lines are runs/r12/steps.txt, the sign-off output of each
level is in runs/r12, and the DRC draws are in runs/r12/drc_draws.txt.

The run ended by itself: 107 steps, 107 passed, 0 failed, after 15,307 s
(4 h 15 min; the make command's wall time was 255 min).

What passed
-----------

The run rebuilt every level from the RTL: release 1.0 (A0 and B0), the
release 1.1 ECO on those layouts, the fast grade's netlist and layouts, and
release 1.3's metal-only ECO on the fast layouts. The build rounds took 440 s
and 316 s. The final DEFs of all eight levels are byte-identical (same
SHA-256) to those built in the working tree for run r11.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off under --release
     - setup at SS, hold at FF (ps)
     - time (s)
   * - ifr_a0
     - SIGNOFF PASS, record check passed
     - +10.6, +3.8
     - 2,189
   * - ifr_b0
     - SIGNOFF PASS, record check passed
     - +41.8, +1.9
     - 2,105
   * - ifr_a0_eco1
     - SIGNOFF PASS, record and frozen checks passed
     - +10.2, +3.8
     - 3,198
   * - ifr_b0_eco1
     - SIGNOFF PASS, record and frozen checks passed
     - +29.0, +1.9
     - 3,331
   * - ifr_a0_fast
     - SIGNOFF PASS, record and faults checks passed
     - +22.3, +1.5
     - 3,609
   * - ifr_b0_fast
     - SIGNOFF PASS, record and faults checks passed
     - +11.6, +2.1
     - 4,303
   * - ifr_a0_fast_eco2
     - SIGNOFF PASS, record, frozen and faults checks passed
     - +22.4, +1.5
     - 4,710
   * - ifr_b0_fast_eco2
     - SIGNOFF PASS, record, frozen and faults checks passed
     - +11.6, +2.1
     - 4,699

The record check compares each level's figures with runs/signoff.csv, so
the six earlier levels came out at their recorded figures (those of r08 and
r09), and the two release 1.3 levels at r11's. The times are longer than in
r10 because three sign-offs and two DRC draws shared the cores.

Every own check of the run passed, 59 steps besides the 16 builds, the 8
sign-offs and the DRC draws: floorplan (with the spare-cell judges on the fast and release 1.3 levels), pins (each
fast level against its release 1.0 level, each release 1.3 level against
its release 1.2 level, fast A0 against fast B0 in both releases, the ECO
levels against 1.0), clock report, scan shift, Vt mix, four-state check,
the grant report, the net comparison of the four ECO levels, the
equivalence of both release 1.3 ECO netlists with the release 1.3 RTL, the
slack table of the changed paths, and the extra benches of the link (make
e5-bench and make e5-bench-eco2).

DRC draws
---------

Each level had two further DRC draws of windows besides its sign-off run's
own draw, all sixteen at ``-j 3`` side by side with the sign-offs; each took
30 to 45 minutes here. Every draw passed with no marker. Over the three
draws of each level, 142 of A0's 400 windows and 137 of B0's 368 were judged
on the release 1.0 and 1.1 levels, and 140 and 134 on the fast and release
1.3 levels (runs/r12/drc_draws.txt). The other windows were not judged by
the deck.

What did not run in it
----------------------

The release run does not repeat CI's mutant and coverage runs outside the
sign-off command, nor the picture targets. The surplus beat bench runs on
the release 1.3 RTL only. The weaknesses listed for release 1.3 in
doc/verification.rst stand as they were.
