r15: release 1.4
================

``make release`` ran in a fresh clone of commit bfd13d3 with an empty build
folder (build linked to an empty folder outside the clone) and an empty
HOME, with the release target's own settings: up to three sign-offs at once
at ``-j 4``, started 5 minutes apart, the DRC draws at ``-j 3``, and five
steps at a time in all. Nothing else ran on the machine's 15 cores but checksums of
the built layouts. Its step lines are runs/r15/steps.txt, the sign-off output of each level is in
runs/r15, and the DRC draws are in runs/r15/drc_draws.txt.

The run ended by itself: 125 steps, 125 passed, 0 failed, after 17,016 s
(4 h 44 min; the make command's wall time was 17,017 s). Release 1.3's run (r12)
took 4 h 15 min for eight levels; the ninth level added 28 minutes, where review row
CD-4 (doc/design_review.rst) estimated about 35.

What passed
-----------

The run rebuilt every level from the RTL: release 1.0 (A0 and B0), the
release 1.1 ECO on those layouts, the fast grade's netlist and layouts,
release 1.3's metal-only ECO on the fast layouts, and S0 from release 1.3's
synthesized netlist. The build rounds took 556 s (twelve steps) and 715 s
(six steps, the release 1.3 ECOs and S0 one after another). The final DEFs
of all nine levels are byte-identical (same SHA-256) to those built in the
working tree, which for the eight earlier levels are the layouts of r12 and
for S0 the layout of r14.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off under --release
     - setup at SS, hold at FF (ps)
     - time (s)
   * - ifr_a0
     - SIGNOFF PASS, record check passed
     - +10.6, +3.8
     - 2,911
   * - ifr_b0
     - SIGNOFF PASS, record check passed
     - +41.8, +1.9
     - 2,789
   * - ifr_a0_eco1
     - SIGNOFF PASS, record and frozen checks passed
     - +10.2, +3.8
     - 3,027
   * - ifr_b0_eco1
     - SIGNOFF PASS, record and frozen checks passed
     - +29.0, +1.9
     - 3,127
   * - ifr_a0_fast
     - SIGNOFF PASS, record and faults checks passed
     - +22.3, +1.5
     - 3,628
   * - ifr_b0_fast
     - SIGNOFF PASS, record and faults checks passed
     - +11.6, +2.1
     - 3,552
   * - ifr_a0_fast_eco2
     - SIGNOFF PASS, record, frozen and faults checks passed
     - +22.4, +1.5
     - 4,603
   * - ifr_b0_fast_eco2
     - SIGNOFF PASS, record, frozen and faults checks passed
     - +11.6, +2.1
     - 4,650
   * - ifr_s0
     - SIGNOFF PASS, record and faults checks passed
     - +12.6, +0.7
     - 4,245

The record check compares each level's figures with runs/signoff.csv (16
items), so the eight earlier levels came out at their recorded figures
(those of r08, r09 and r11), and S0 at r14's.

Every own check of the run passed, 71 steps besides the 18 builds, the 9
sign-offs, the 18 DRC draws and the 9 window counts. Those of S0: the floorplan check placed and
final (spares and utilization), the pin order check against fast A0's final
layout and its planted failure (a swapped pair must fail), the clock report,
the scan shift of all eight chains, the grant report, the Vt mix and the
equivalence of the stitched netlist with the release 1.3 RTL. The checks of
the eight earlier levels are those of r12.

DRC draws
---------

Each level had two further DRC draws of windows besides its sign-off run's
own draw, all eighteen at ``-j 3`` side by side with the sign-offs; each took
22 to 41 minutes here. Every draw passed with no marker. Over the three
draws of each level, 142 of A0's 400 windows and 137 of B0's 368 were judged
on the release 1.0 and 1.1 levels, 140 and 134 on the fast and release 1.3
levels, and 125 of S0's 308 (runs/r15/drc_draws.txt). The other windows
were not judged by the deck.

The lock check
--------------

The clone stood in a folder with no lock beside it, so every sign-off of
this run reported the lock check as not applicable ("nothing was
compared"), where r12's run compared it. The lock was compared apart from
the run: ``signoff lock`` in the clone of bfd13d3, with the lock made
visible beside it after the run, and in the working checkout at the same
commit, gave LOCK PASS both times (116 locked files, none missing or
changed; no pending row off the locked list). A release run that should
compare the lock itself must be cloned beside it.

How the run shares the machine
------------------------------

The pool scans its steps in order: the line of own checks, the sign-offs,
the draws. While the first three sign-offs ran, every free slot went to the
next draw, so the own checks and the later sign-offs started only once all
eighteen draws had started, as in r12. With nine levels the run still ended
within five hours, so the sharing was not changed.

What did not run in it
----------------------

The release run does not repeat CI's mutant and coverage runs outside the
sign-off command, nor the picture targets. The weaknesses listed for release
1.4 in the README and in run r14 stand as they were: DRC on
sampled windows, typical-only SRAM Liberty, S0's hold margin of +0.7 ps at
FF on an AXI4-Lite input, and the rest as in release 1.3.
