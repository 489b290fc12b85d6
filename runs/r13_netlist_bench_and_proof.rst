r13: surplus beat bench on netlists, and the proof of the acknowledgement term
==============================================================================

Two weaknesses of release 1.3 were left open in run r11: the surplus beat
bench had run on the RTL only, and one mutant survived with only an
argument that no test can catch it. Neither change below touches the RTL,
a layout or a view, so release 1.3's sign-off (run r12) stands.

Surplus beat bench on netlists
------------------------------

``make e5-bench-eco2-gates`` runs the five surplus runs on release 1.3's
synthesized netlist and on the ECO netlists of A0 and B0, with the kit's
cell models at zero delay. All fifteen runs pass, each in 2 to 4 s
(runs/r13/surplus_bench_gates.txt). On release 1.2's fast A0 final netlist,
with the ID check set to version 1, four runs fail at the surplus-beat
checks and lost_record passes, as on release 1.2's RTL:

::

   BENCH FAIL: idle: operation 0 did not complete within 10000 cycles (edge 11666)
   BENCH FAIL: idle: no descriptor written (edge 11666)

Timing, the RTL's own assertions, random start states and the planted
faults were not run on the netlists.

Proof of the acknowledgement term
---------------------------------

The surviving mutant sets reading to 0 in take_ack. It can differ from the
design only where a beat is taken while the cursor reads and a write is
outstanding. ``make eco2-mutant-proof`` proves by k-induction (depth 2, with
14 strengthening invariants) that no state reached from reset allows this,
and that the mutant's ack_seen and link_mismatch then take the design's
values. The model keeps control, the unloader, the packer, the write buffer
with its macro's model and the memory link unit, and leaves the other nine
units and the clock gates free in every cycle (runs/r13/formal.txt):

::

   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

``make eco2-mutant-proof-planted`` puts release 1.1's acknowledgement
register back and must find a counterexample. It does, at cycle 11:

::

   failed assertion ifr_surplus_formal.a_no_ack_while_reading at ifr_surplus_formal.sv:73.5-73.59 step 11
   DONE (FAIL, rc=2)

Property directed reachability was tried first and had not converged after
15 minutes on the property alone, nor on the invariants together, so the
targets use k-induction. The proof does not cover the units left free, the
write buffer's macro beyond its model, other values of NUM_CLASSES, or the
netlists.

Other change
------------

The scan shift check wrote a simulator option into its file list. It now
runs through the same netlist run as the surplus bench, whose options stand
in the tools' make include. The scan shift checks of A0, fast A0 and
release 1.3 A0 passed again after the change (8 chains, 0 wrong bits each).
