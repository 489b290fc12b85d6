Verification
============

The engine is verified at its ports by one self-checking testbench, ifr_tb,
against a transaction-level reference model. The model folds walk transfers
into the region table, unloads and packs the records of every class, and
expands a save area back into prefetches. It also gives the restore-time bound
of the specification (Restore time). The testbench drives the walks, plays the
memory side of the link and the fetch arbiter, and compares what the engine
writes and prefetches with what the model predicts. Nothing inside the engine
is observed.

Reference model and cases
-------------------------

model/ifr_model.py is the model and model/gen_cases.py writes the cases into
tests/cases. Both use the Python standard library only. We regenerate the
cases with ``python3 model/gen_cases.py``, which is deterministic. Each case
has five files, read with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - NAME.lane0.hex, NAME.lane1.hex
     - walk transfers of each lane: idle cycles before the transfer, line
       valid, last, age and line address
   * - NAME.entries.hex
     - every entry the table must hold after the walks, with its class
   * - NAME.pf.hex
     - every prefetch of a resume of that save area, with its target
   * - NAME.info.hex
     - transfer, entry, line and eviction counts, records of each class, the
       class bounds used and the restore bound at a latency of 100 cycles

The model processes updates one at a time, which is the specified result only
when the order does not matter. The order in which the table sees new regions
of the two lanes is free, so the generator refuses a two-lane footprint whose
result depends on it. Set overflow is therefore driven on lane 0 alone, and a
region is revisited there only after 12 idle cycles, when every update in
flight has been written.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - footprint
   * - workload
     - 16,384 lines in 1,024 regions, four in every set, random line counts
       (odd ones included), L1I-only and shared lines, fillers and gaps
   * - cold
     - 1,024 regions of 16 lines, classes 0 and 1 empty
   * - odd
     - 512 regions of 15 lines and 512 of 17
   * - short
     - 768 two-line regions in class 0 and 256 of 58 lines in class 2
   * - sparse
     - 780 one-line regions in class 0 and 244 of 52 or 64 lines in class 1
   * - medium_a, medium_b
     - about 6,700 lines in 328 regions each, disjoint
   * - phase
     - O on lane 0, then P and Q, then 48 new regions alternating lanes
   * - bypass
     - four regions of one set back to back on both lanes, 24 sets
   * - victim
     - 5 to 10 regions in each of 16 sets on lane 0, with revisits
   * - sameline
     - both lanes on one line and one region in the same cycle
   * - classes_a, classes_b
     - class entry counts 4, 5, 1, 2 and 7, 0, 8, 3
   * - l2_only, l1i_only, empty
     - one walk empty, or both
   * - pacer, bounds
     - 3,000 lines, the second classified with CLASS_BOUND 1, 4, 2, 3

Testbench
---------

The bench consists of four files, listed in design.json in this order:

- tb/ifr_tb_walk.sv drives one walk lane from a case file and checks that
  ready is low outside a save and after the lane's end-of-walk transfer.
- tb/ifr_tb_mem.sv is the memory side of the link. It keeps the memory
  image, returns responses in order after a set latency, and can stall
  requests and responses at random. It follows the reset rule of the
  integration notes: rst_n resets it and drops every response due.
- tb/ifr_tb_pf.sv is the fetch arbiter. It grants each lane always, never
  or at random, and holds the set of prefetches expected from the resume.
- tb/ifr_tb.sv holds the engine, the clocks, the command port, the AXI4-Lite
  master and the tests.

Both clocks come from one process. clk has the period of +period_ns (1.0 ns)
and aclk twice that, with its rising edges on clk's. The components sample at
the rising edge. The sequential test code samples at the falling edge before
it and changes inputs a quarter period after the rising edge, so that no input
changes at an edge in either simulator. The AXI4-Lite protocol, the save and
resume sequences and the counter check each run in one process that the tests
post requests to, which keeps the compiled bench small.

Checks
~~~~~~

Every check compares with an expected value and prints BENCH FAIL with the
edge number. A run ends after 20 failures (+max_errors changes that), and its
last line is BENCH PASS only when nothing failed. A watchdog of 400,000 clk
cycles (+watchdog) ends a run that hangs.

- Save area: the descriptor's header, counts and reserved bits, every record's
  class, entry count, unused entries and sets in ascending order, and every
  entry against the model, each exactly once. Only the records of the counts
  are written, each once, class by class in order, the descriptor last.
- Link: a request holds until taken, a write is two beats of one address with
  valid held between them, a read has last set and zero data, reads and
  writes are never outstanding together, at most 64 reads are outstanding,
  and a save completes only after its last acknowledgement.
- Resume requests: the descriptor first, then records 0 to 7 of each class in
  class order before any later record, the records of each class in order
  without gaps, none beyond a count two cycles after the descriptor has
  arrived, and none for a cancelled resume two cycles after the cancel.
  mem_rsp_ready is high for acknowledgements, for records beyond a count and
  for responses of a cancelled resume.
- Prefetch port: a request holds until granted, each expected line is
  granted exactly once toward the right cache and no other line is, and a
  resume completes only after its last grant. After a cancel only the request
  on each lane in the cycle after the command may still be granted.
- Command port: each completion's operation and cancel bit in order, abort
  and cancel timing, cmd_ready low during the clear and a save and high when
  idle and during a resume, cmd_busy high during a save or resume and low
  when idle, cmd_ready rising within 16 cycles of the clear's 256.
- Counters after each run: CNT_SAVES, CNT_RESUMES, CNT_LINES, CNT_EVICTIONS,
  CNT_RECORDS_OUT, CNT_PREFETCHES and, without cancels, CNT_RECORDS_IN
  exactly. CNT_UPDATES lies between the entries and evictions of the saves
  and their line count. LAST_SAVE_CYCLES and LAST_RESTORE_CYCLES are within one
  cycle of the bench's own count.
- Resets: walk and command ready low while rst_n is held, no AXI4-Lite address
  taken while the clk domain is in reset, no response after aresetn for an
  access it cut off, and scan_out zero in functional use.

Outputs are judged from the fifth edge of the first reset on, and the bench
takes each rst_n as acting at its fourth low edge. A random start therefore
fails nothing before reset has acted.

Runs
----

The restore time is counted from the edge that takes the resume command to
the edge that samples its cmd_done. The workload run prints it as
``FIGURE restore_cycles N``. Runs use a memory latency of 100 cycles and
grants every cycle unless stated.

.. list-table::
   :header-rows: 1
   :widths: 18 54 28

   * - plusargs
     - what the run does
     - design review
   * - +test=workload
     - Saves and restores the workload with the pacer at its reset state
       (off), checks the records and prefetches, holds the restore to 8,400
       cycles and reads every counter. It is also the power workload.
     - DR-1, DR-2, R2-3, R2-5
   * - +test=restore_mix
     - The cold footprint (hottest classes empty) and the all-odd one, each
       held to 8,400 cycles.
     - DR-1, DR-2, R2-5
   * - +test=restore_sparse
     - The short footprint held to 8,400 cycles, and the sparse one held to
       the model's bound of 8,456 cycles.
     - DR-3, R2-4
   * - +test=reset_save
     - A save offered from the first cycle after reset, then rst_n while the
       walks run, while records are written and in mid-resume, each followed
       by a full save and resume at the same area. Stale records beyond the
       new counts stay in memory and must be dropped.
     - DR-4, DR-5
   * - +test=table_phases
     - The phase case saved 16 times with the command at 8 consecutive
       offsets from reset and O offered at once or a cycle later. The run
       fails unless O's transfer fell in all four phases. Then the bypass,
       victim and sameline cases, with CNT_EVICTIONS.
     - DR-9
   * - +test=save_edges
     - Class counts that are not multiples of three, either walk empty, both
       empty, an end-of-walk transfer with and without a line, and a
       non-default CLASS_BOUND.
     - DR-10, R2-1
   * - +test=link_stress +seed=1, +seed=2
     - 60% request ready, 30% response stalls and up to 40 extra cycles of
       latency with random walk gaps and grants. Then fast responses against
       slow grants to fill the rings, one lane only granted for 300 cycles
       each, no grants for 200, and a save against slow acknowledgements.
     - R2-3
   * - +test=pacer
     - A paced resume at a quarter token per cycle with a burst of 24, then
       one token per cycle with no trim, the fill-queue trim, both levels at
       their thresholds, the latency trim and both trims. CNT_TRIM_CYCLES and
       CNT_PACE_STALLS, and an unpaced resume with both trims asserted.
     -
   * - +test=commands
     - Abort and the reserved code while idle, resume during a resume with
       both lanes holding requests, save during a resume, abort during a
       resume followed at once by another resume, and a resume offered during
       a save. STATUS during a save and a resume.
     - R2-6
   * - +test=registers
     - Reset values, every field read and written, read-only registers,
       strobes, addresses outside the map, address bits 1:0, address and data
       in either order, a write and read in one cycle, a counter wrapping and
       a counter written while it counts, and an access in the first cycle
       after each reset.
     -
   * - +test=resets
     - Both resets at their minimum length from the start, rst_n alone in
       mid-resume with an access under way, aresetn alone in mid-resume, both
       in mid-save, a long rst_n with an access waiting, and each reset
       asserted in each cycle of a register write (and aresetn of a read),
       each followed by an access in the first allowed cycle.
     -

Tolerances
~~~~~~~~~~

- Pacer windows. Each window is measured from 8 cycles after the inputs
  change, because the levels are registered and used a cycle later. In a
  limited window fewer than 2 tokens plus one cycle's rate are left unspent
  at either end, so the count is the rate times the window within 3 lines,
  and we allow 8. Over the burst the grants never exceed 24 plus the rate
  times the cycles since the first grant, with 8 cycles of pipeline and 2
  lines of rounding.
- CNT_PACE_STALLS. A line waits in at least 1 minus the rate of the cycles of
  a limited window, which gives at least 1,014 stall cycles over the run's
  windows, and at most the resume's length.
- CNT_TRIM_CYCLES must equal the 1,600 cycles of trim within 2, because the
  windows lie inside the resume and the input delay shifts both their ends.
- A counter written while it counts every cycle must end between the value
  written plus the cycles counted from the write's response and from its
  request, within 4. The port cannot tell a write that loses the increment of
  its own cycle from one that lands a cycle later, so that case is bounded
  only.

Running the bench
-----------------

The commands for both simulators are in tools/README.rst. The bench runs in
the two-state simulator that sign-off uses and in the four-state simulator,
whose random start fills the macros, which is what DR-4 asks for.
