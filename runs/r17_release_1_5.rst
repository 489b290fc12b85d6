r17: release 1.5, make release of eleven levels
===============================================

``make release`` ran in a fresh clone of commit 5f2e3f7 in a folder beside
the project's checkout, so that every sign-off compared the
lock itself. The build folder and HOME started empty, and only the tools'
environment was passed on. The run ended by itself after 6,024 s (1 h 40
min), with 132 of 132 steps passed (runs/r17/steps.txt).

What the run did
----------------

- Built all eleven levels from the committed files in two build rounds,
  698 s (16 steps) and 585 s (6 steps, the builds that start from the fast
  layouts, one at a time). The final DEFs of both LP levels are
  byte-identical to those of the working checkout that r16 signed off.
- Checked each of the nine earlier levels against release 1.4: its final
  DEF and its GDS, with the GDS dates set to zero, against the hashes of
  flow/v1_4_outputs.sha256, and its views against the committed ones. All
  nine passed (IDENTITY PASS), so no earlier level was signed off again. The
  check failed as it must on each of its three planted faults
  (identity-check-planted: a changed hash, a DEF with one byte changed, a
  view with one byte changed).
- Signed off both LP levels under --release, at -j 4 each, 5 minutes apart.
  The lock check compared the lock (3 of 3 items), and the record check
  compared the figures with runs/signoff.csv (16 of 16 items).
- Ran every own check of all eleven levels, the LP ones included (bench on
  the LP sources, the planted gate enable, Vt mix, floorplan, pins, the
  moved pin, clock report, scan shift, grant report, four-state check,
  equivalence), and two further DRC draws of each LP level.

::

   ifr_a0_lp: figures: power_mw=53.704 setup_slack_ns=0.022204 hold_slack_ns=0.001661
   SIGNOFF PASS ifr_a0_lp: 31 passed; not applicable: frozen, antenna, levels
   ifr_b0_lp: figures: power_mw=53.84 setup_slack_ns=0.015773 hold_slack_ns=0.003195
   SIGNOFF PASS ifr_b0_lp: 31 passed; not applicable: frozen, antenna, levels

The figures equal r16's. The sign-off excerpts are runs/r17/ifr_a0_lp_signoff.txt
and runs/r17/ifr_b0_lp_signoff.txt, and the draws and identity lines
runs/r17/drc_and_identity.txt.

.. list-table:: DRC draws of the LP levels
   :header-rows: 1

   * - level
     - windows in each draw
     - windows judged over three draws
     - markers judged
   * - ifr_a0_lp
     - 80 of 400
     - 144
     - 0
   * - ifr_b0_lp
     - 74 of 368
     - 136
     - 0

Time
----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - build rounds
     - 698 s and 585 s
   * - signoff-a0-lp, signoff-b0-lp
     - 4,330 s and 4,219 s
   * - DRC draws
     - 1,721 to 2,471 s each
   * - identity steps
     - 9 to 13 s each
   * - the whole run
     - 6,024 s

The pool gave its five places to the two sign-offs and three draws first,
so the line of own checks and eight of the nine identity steps waited about
40 minutes for a place. Had an identity step failed, its full sign-off would
have started that much later. The run still ended well within five hours.

What was not run
----------------

- The earlier levels' sign-offs and DRC draws, since every one of them
  rebuilt identically. Their sign-offs are those of r12 and r15.
- A full sign-off after a failed identity check.
- The survivor proofs and the gate proofs are CI steps, not steps of the
  release run.

CI
--

``.ci/run`` in a fresh clone of b722e2a, with an empty HOME, passed 43 of 43
steps in 3,383 s. The steps that CI gained for release 1.5 (LP bench and
planted gate enable, placement, early sign-off, floorplan and pin checks of
both LP levels, the gate proofs and the survivor proofs) took about 660 s
of that. The clone had no lock beside it, so CI's lock check had nothing to
compare, as in every earlier CI run.
