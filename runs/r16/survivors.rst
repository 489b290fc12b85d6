r16: the three mutant survivors of release 1.0
==============================================

Sign-off's default draw on the release 1.3 sources left three mutants of
release 1.0 with reasons only. We read their exact form in the mutants check
of the last sign-off run of ifr_a0_fast_eco2
(build/signoff/ifr_a0_fast_eco2/mutants, mutants.csv and mutated.v):

::

   9,all,survived,,.../rtl/ifr_wbuf.sv:34: u_wbuf.write_turn stuck at 0
   16,all,survived,,".../rtl/ifr_pacer.sv:85: bit 0 of a constant inverted in '(tokens_after[count][11:5] != '0) ? 2'd2 : ...', in the logic of u_pacer.allow_after (Yosys's $mux, pin B, bit 0 of 2)"
   95,control,survived,,".../rtl/ifr_table.sv:69: bit 7 of the value after 'if (!rst_n) begin' inverted, in the logic of u_table.clear_set (Yosys's $mux, pin Y, bit 7 of 8)"

In mutated.v the pacer's constant is that of the candidate for a spend of two
lines (the one that subtracts 32), and mutant 95 inverts bit 7 of clear_set's
input in every cycle, not only its reset value. The clear then visits the
sets in another order, so the old reason did not describe this mutant.

No RTL, layout or view changes, and no earlier sign-off is affected. The
targets run in CI (``make survivor-proofs``), and the turn bench is an extra
bench of both LP configurations. They are not steps of release 1.5's run.

Proofs and the turn bench
-------------------------

Each target ran alone from clean copies under build/formal/survivors, on
the working tree at d1b9c6b with one SymbiYosys process at a time. Its rtl/,
macros/ and release 1.3 patches are those of ecf952c (tag v1.3).

.. list-table::
   :header-rows: 1

   * - command
     - result
     - wall time
   * - ``make survivor-proof-allowance``
     - pacer task: k-induction passes at depth 1; expander task: one-step
       miter passes
     - 9.4 s
   * - ``make survivor-proof-allowance-planted``
     - the expander miter fails on tests/formal/allow_exact.patch
     - 5.1 s
   * - ``make survivor-proof-clear-set``
     - k-induction passes at depth 2, 82 state bits
     - 2.4 s
   * - ``make survivor-proof-clear-set-planted``
     - a_same_address fails in cycle 15 on tests/formal/clear_early.patch
     - 4.7 s
   * - ``make survivor-miter-write-turn``
     - row_ready and wbuf_grant differ in cycle 5
     - 2.0 s
   * - ``make survivor-bench-write-turn``
     - BENCH PASS on the release 1.3 sources
     - 1.6 s
   * - ``make survivor-bench-write-turn-planted``
     - BENCH FAIL with mutant 9, as required
     - 1.3 s

``make survivor-proofs`` ran all seven in 23 s with the copies already
built. Lines from the logs:

::

   [allowance_pacer] summary: successful proof by k-induction.
   [allowance_expander] summary: successful proof by k-induction.
   [allowance_planted_expander] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_2333
   [clear_induction] summary: successful proof by k-induction.
   [clear_planted] summary:   failed assertion ifr_clear_formal.a_same_address at ifr_clear_formal.sv:58.5-58.43 step 15
   [turn_miter] summary:   failed assertion ifr_turn_formal.a_row_ready at ifr_turn_formal.sv:43.7-43.39 step 5

In the planted clear run the control left CLEAR_WAIT early, a save with empty
walks started the unload scan during the clear, and the mutant's map macros
read set 136 where the design's read set 8.

The turn bench on the release 1.3 sources, and on the same sources with
mutant 9:

::

   release 1: second beat taken at edge 2273, next request offered at edge 2276
   release 2: second beat taken at edge 2319, next request offered at edge 2323
   ...
   release 10: second beat taken at edge 2691, next request offered at edge 2695
   81 records written, 240 entries
   BENCH PASS

   release 10: second beat taken at edge 2687, next request offered at edge 2690
   BENCH FAIL: turns: request delays after a release run from 3 to 3 cycles over 10 releases, expected two values one cycle apart (edge 2730)
   BENCH FAIL: turns: releases 1 and 2 both gave a delay of 3 cycles, so one side won the port twice in a row (edge 2730)

The bench was also built once by hand in the two-state simulator that
sign-off uses, on the release 1.3 sources, and passed (15 s to build, 3 us
simulated).

Sign-off with the turn bench
----------------------------

The bench is not listed in signoff/. A copy of signoff/ifr_a0_fast_eco2.toml
under build, renamed ifr_a0_fast_eco2_turn and with the bench added as a
third [[extra_bench]], was run with
``signoff run build/formal/survivors/ifr_a0_fast_eco2_turn.toml -j 3 --only
design,mutants --out build/formal/survivors/so_turn``, in 424 s:

::

   PASS  design       14 of 14 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 420 s
   9,all,caught,ifr_write_turn_tb.test=turns,.../rtl/ifr_wbuf.sv:34: u_wbuf.write_turn stuck at 0
   all: 29 of 30 caught (1 others proved equivalent); control: 18 of 20 caught
   note: all: 93.3% by the design's own bench alone, which is what binds at a release

Mutants 16 and 95 stay survivors there, as does the fourth survivor of r13
(92).

Not run or not checked
----------------------

- The targets are not steps of the release run, and the bench is an
  [[extra_bench]] of the LP configurations only; the configurations of
  releases 1.0 to 1.4 stay as signed off. At a release an extra bench does
  not count, so there mutant 9 still survives the design's own bench.
- The proofs cover NUM_CLASSES = 6, the macros through their behavioural
  models, and the RTL only. The turn bench runs one footprint at one spacing
  of the releases, on the RTL only.
- The simulator's thread count is not pinned by the bench recipe, which uses
  the shared simulation recipe unchanged.
