r10: release 1.2
================

``make release`` ran in a fresh clone of commit a8aaa42 with an empty build
folder and an empty HOME, and sign-off's own jobs at 14 (SIGNOFF_JOBS, which
changes no figure). Its step list is runs/r10/steps.txt and the sign-off
output of each level is in runs/r10.

What passed
-----------

The run rebuilt every level from the RTL: release 1.0 (A0 and B0), the
release 1.1 ECO on those layouts, and the fast grade's netlist and layouts.
The final DEFs of all six levels are byte-identical (same SHA-256) to those
built in the working tree: the fast ones to run r09's, and the four released
ones to those that make built from release 1.1's sources at the start of the
fast grade's work. The released levels' figures equal r08's.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off under --release
     - setup at SS, hold at FF (ps)
     - time (s)
   * - ifr_a0
     - SIGNOFF PASS, record check passed
     - +10.6, +3.8
     - 1,312
   * - ifr_b0
     - SIGNOFF PASS, record check passed
     - +41.8, +1.9
     - 1,437
   * - ifr_a0_eco1
     - SIGNOFF PASS, record and frozen checks passed
     - +10.2, +3.8
     - 1,256
   * - ifr_b0_eco1
     - SIGNOFF PASS, record and frozen checks passed
     - +29.0, +1.9
     - 1,630
   * - ifr_a0_fast
     - SIGNOFF PASS, record and faults checks passed
     - +22.3, +1.5
     - 2,152
   * - ifr_b0_fast
     - SIGNOFF PASS, record and faults checks passed
     - +11.6, +2.1
     - 1,862

Every own check of the run passed, 53 steps in all before the DRC draws:
floorplan (with the spare-cell judges on the fast levels), pins (each fast
level against its release 1.0 level, fast A0 against fast B0, the ECO levels
against 1.0), clock report, scan shift, Vt mix of the synthesized and final
netlists, four-state check on release 1.0's and the fast sources, the grant
report of both fast levels, the net comparison of both ECO levels, and the
extra bench of the link (make e5-bench). Under the release bars an extra
bench does not count for coverage or mutants, so the make step is what runs
it there.

What did not run in it
----------------------

The release target ends with two further DRC draws of each of the six
levels. They take 10 to 15 minutes each here, so the twelve would have ended
after the session. The run was stopped by hand during the first draw of A0,
with every earlier step passed; it did not fail.

- The four released levels' layouts, with figures equal to r08's, were
  drawn in r08's release run (142 of A0's 400 and 137 of B0's 368 windows over
  three draws, no marker), so those draws were not repeated.
- The two fast levels' draws ran in the same clone right after, as ``make
  drc-draws-a0_fast drc-draws-b0_fast``: every draw passed,
  and 140 of A0's 400 and 134 of B0's 368 windows were judged over the three
  draws with no marker (runs/r10/drc_draws_fast.txt).

Each sign-off run also judges its own draw of windows (80 of A0's 400, 74 of
B0's 368), with no marker on any of the six levels.
