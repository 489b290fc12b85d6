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
tests/cases. Both use the Python standard library only. The cases depend on
NUM_CLASSES, so the generator takes the engine's class count, and we
regenerate the cases whenever the top's default changes::

   python3 model/gen_cases.py --classes 6

The output is deterministic, and every file's header repeats the command
that wrote it. Each case has five files, read with ``$readmemh``:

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
       class bounds used, the class count, and the restore bound T at a
       latency of 100 cycles with the gap G it includes

The model counts half a cycle for each line and at least two for each record,
and rounds the sum up once. G is taken from the first round, with each
record's cycles rounded up.
When class 0 has a second round, G is 2S x NUM_CLASSES less the cycles of
class 0's first S records, because its later records return behind the first
round of every class. This gives the specified 2S(NUM_CLASSES - 1) for
one-line entries and 2S(NUM_CLASSES - 1) - S for two-line ones, and nothing
when those records average 4 x NUM_CLASSES lines or more. Otherwise G is L
less the cycles of the first S records of the next class with a second round,
the specified L - 2S or L - 3S. Cycles that class 0 spends ahead of that class
are not subtracted, because the specification gives only the upper figure.
Each empty class hotter than the first class with records adds 2S, the beats
of its first round. G never exceeds the specification's figures.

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
     - 1,024 regions of 16 lines with stamps 4 to 7, so the hottest classes
       are empty (0 and 1 at four classes, 0 to 2 at six)
   * - odd
     - 512 regions of 15 lines and 512 of 17
   * - short
     - 768 two-line regions in class 0 and 256 of 58 lines in class 2 (class
       1 with two classes)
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
     - class entry counts 4, 5, 1, 2, 10, 6 and 7, 0, 8, 3, 0, 11, the first
       NUM_CLASSES of each
   * - l2_only, l1i_only, empty
     - one walk empty, or both
   * - pacer, bounds
     - 3,000 lines, the second classified with the first NUM_CLASSES of the
       bounds 1, 4, 2, 3, 0, 6
   * - packed
     - one region in each of the last 144 sets (135 at five classes), the
       classes taking turns from the coldest, every class a whole number of
       records
   * - coldest
     - 1,024 one-line regions, all in the last class, whose 342 records fill
       its whole stride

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

The bench sets no parameter of the engine. It takes the class count from the
cases and compares it with the ID register (bits 11:8) after every full reset,
so cases left from another class count fail at once with a request to
regenerate them. Descriptor layout, save-area size, the first round of S =
floor(32 / NUM_CLASSES) records and the CLASS_BOUND reset value and field
mask all follow that count.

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

- Walk lanes: ready is low outside a save and after the lane's end-of-walk
  transfer. With one read slot free exactly one lane is ready, so while both
  lanes are open the lane that is ready alone must alternate from one such
  cycle to the next.
- Save area: the descriptor's header, counts and reserved bits, every record's
  class, entry count, unused entries and sets in ascending order, and every
  entry against the model, each exactly once. Only the records of the counts
  are written, each once, class by class in order, the descriptor last.
- Link: a request holds until taken, a write is two beats of one address with
  valid held between them, a read has last set and zero data, reads and
  writes are never outstanding together, at most 64 reads are outstanding,
  and a save completes only after its last acknowledgement.
- Resume requests: the descriptor first, then records 0 to S-1 of each class
  in class order before any later record, the records of each class in order
  without gaps, none beyond the stride of 342 whatever the count, and none
  for a cancelled resume two cycles after the cancel.
- Later records (S and up) before the descriptor: only of class 0, only once
  the whole first round has been requested, and at most 50 reads outstanding
  with the new one. With every request taken at once and a latency of 100
  cycles, class 0 must reach that limit, so exactly 50 - 1 - S x NUM_CLASSES
  of its records (19 at six classes) are requested before the descriptor.
- After the descriptor: later records class by class in expansion order,
  starting where class 0's early requests ended, each class in full before
  the next, and no request beyond a count. A request first offered at the
  edge that takes the descriptor's first beat or the one after it was chosen
  before the counts were known, so it is judged as one made before the
  descriptor.
- mem_rsp_ready is high for acknowledgements, for records beyond a count and
  for responses of a cancelled resume. With the expander stalled, the rings
  still take the whole first round at one beat per cycle, so none of it may
  wait on the link L + 2(1 + S x NUM_CLASSES) + 30 cycles after the command.
- Prefetch port: a request holds until granted, each expected line is
  granted exactly once toward the right cache and no other line is, and a
  resume completes only after its last grant. After a cancel only the request
  on each lane in the cycle after the command may still be granted.
- Command port: each completion's operation and cancel bit in order, abort
  and cancel timing, cmd_ready low during the clear and a save and high when
  idle and during a resume, cmd_busy high during a save or resume and low
  when idle, cmd_ready rising within 16 cycles of the clear's 256.
- AXI4-Lite: every response's code and data, a response held unchanged until
  taken, and none without an access.
- Counters after each run: CNT_SAVES, CNT_RESUMES, CNT_LINES, CNT_EVICTIONS,
  CNT_RECORDS_OUT, CNT_PREFETCHES and, without cancels, CNT_RECORDS_IN
  exactly. CNT_UPDATES lies between the entries and evictions of the saves
  and their line count. LAST_SAVE_CYCLES and LAST_RESTORE_CYCLES equal the
  bench's own count from the edge that took the command to the edge at which
  cmd_done is high.
- Resets: walk and command ready low while rst_n is held, no AXI4-Lite address
  taken while the clk domain is in reset, and no response after aresetn for
  an access it cut off. scan_out is not checked, because it is meaningful
  only in shift mode, and in the final netlist it shows the last flop of its
  chain.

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
     - The short footprint held to 8,400 cycles. The sparse one is held to
       the model's bound T with G = 2S(NUM_CLASSES - 1), which is 8,504
       cycles at 4 classes (G = 48) and 8,506 at 6 (G = 50).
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
       non-default CLASS_BOUND. The two class cases are also resumed at every
       latency from 2 to 48 cycles, so that the descriptor arrives at each
       point of the first round. Then the coldest footprint, which reaches the
       top of the save area. Last, a save area written by the bench whose
       descriptor gives the last class 65,535 records must be read as 342.
     - DR-10, R2-1
   * - +test=link_stress +seed=1, +seed=2
     - 60% request ready, 30% response stalls and up to 40 extra cycles of
       latency with random walk gaps and grants. Then fast responses against
       slow grants to fill the rings, one lane only granted for 300 cycles
       each, and no grants for 200. Then a resume with no grants until its
       first round has arrived. Then the packed footprint saved at 4%
       request ready, which keeps the write buffer full, so that the last
       record of every class is still waiting to be copied when the partial
       records are padded. Last, a save against slow acknowledgements.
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
       a save. STATUS during a save and a resume. Then mem_req_ready is held
       low, so that a read waits on the link when a resume is cancelled by
       another resume, by a save, and by a resume taken two or three cycles
       after it, as its descriptor request first appears. For the save, ready
       stays low until the walks have ended, so that the first record is
       ready before the waiting read is taken.
     - R2-6
   * - +test=registers
     - Reset values, every field read and written, read-only registers,
       strobes, a read and a write of every word outside the map with bready
       and rready up to 16 aclk cycles late, address bits 1:0, address and
       data in either order, a write and read in one cycle, a counter wrapping
       and a counter written while it counts, and an access in the first
       cycle after each reset.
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

Four-state check
----------------

The sign-off bench runs in two states, where an unreset register reads as a
value. A short check in the four-state simulator covers that gap. Its bench,
tests/xcheck/ifr_xcheck_tb.sv, starts the engine with every register and
macro unknown, holds rst_n for 4 clk cycles and aresetn for 4 aclk cycles,
then idles through the table clear, saves a few lines on both lanes, resumes
them and reads the ID register. From the edge after each reset has acted (the
third edge that samples it low) to the end, about 1,100 edges, every control
output of the reset's domain must be 0 or 1 at every rising edge:

- clk: walk_l2_ready, walk_l1i_ready, mem_req_valid, mem_req_write,
  mem_req_last, mem_rsp_ready, pf_l0_valid, pf_l0_l1i, pf_l1_valid,
  pf_l1_l1i, cmd_ready, cmd_busy, cmd_done, cmd_done_op and
  cmd_done_cancelled
- aclk: s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
  s_axi_arready, s_axi_rvalid and s_axi_rresp

Data outputs (addresses, data, scan_out) are not judged. ``make xcheck``
(tests/xcheck/xcheck.mk) runs it and passes only when the simulator reports no
error and the last line is XCHECK PASS. ``XCHECK_RTL`` names other RTL files.
With a copy of ifr_ctrl.sv whose reset leaves cmd_done_op out, the check
failed as it should (cmd_done_op unknown from the fourth edge until the first
completion, 874 reports).

Running the bench
-----------------

The commands for both simulators are in tools/README.rst. The bench runs in
the two-state simulator that sign-off uses and in the four-state simulator,
whose random start fills the macros, which is what DR-4 asks for.

Results
-------

The figures below come from commit c1e7378 (RTL, model and cases at
NUM_CLASSES = 6) with the bench of this revision, from
``signoff run signoff/ifr_a0.toml --only design,bench,coverage,mutants``.
Each run's wall time is the simulator's own, and the twelve runs took 2.0 s of
simulation together, within the 40 s allowed. Restore bounds are those of the
Runs table. After the bound became a sum over lines rounded once, with the
empty hotter classes in G, the design and bench checks were run again with the
regenerated cases, and all twelve runs passed with the same restore cycles.
The model's T is then 8,326 for the workload and the odd footprint, 8,356 for
the cold one (G = 30), 8,371 for short, 8,506 for sparse and 958 for coldest
(G = 140), so every restore stays 18 to 72 cycles below its T.

.. list-table:: Bench runs (sign-off bench check, 16 of 16 items passed)
   :header-rows: 1

   * - run
     - result
     - simulated
     - wall time
     - restore cycles
   * - test=workload
     - pass
     - 30 us
     - 0.13 s
     - 8,304
   * - test=restore_mix
     - pass
     - 59 us
     - 0.25 s
     - cold 8,334, odd 8,304
   * - test=restore_sparse
     - pass
     - 60 us
     - 0.27 s
     - short 8,349, sparse 8,488 (bound 8,506)
   * - test=reset_save
     - pass
     - 77 us
     - 0.30 s
     -
   * - test=table_phases
     - pass
     - 17 us
     - 0.06 s
     -
   * - test=save_edges
     - pass
     - 45 us
     - 0.20 s
     - coldest 886
   * - test=link_stress +seed=1
     - pass
     - 39 us
     - 0.16 s
     -
   * - test=pacer
     - pass
     - 11 us
     - 0.05 s
     -
   * - test=commands
     - pass
     - 50 us
     - 0.21 s
     -
   * - test=registers
     - pass
     - 19 us
     - 0.07 s
     -
   * - test=resets
     - pass
     - 48 us
     - 0.18 s
     -
   * - test=link_stress +seed=2
     - pass
     - 40 us
     - 0.15 s
     -

Before this revision the bench still held later records back until both
descriptor beats had been taken, so every run failed on class 0's early
requests. On a copy of the RTL without those requests the short footprint
restored in 8,390 cycles, against 8,349 now.

Request-order checks
~~~~~~~~~~~~~~~~~~~~

Each request-order rule was seen to fail once on a copy of the RTL under
build/ whose link interface (rtl/ifr_mem_if.sv) carried a matching fault. The
first message of the workload run is shown.

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - first failure
   * - class 0's early requests addressed to class 1
     - class 1 record 5 requested before the descriptor arrived
   * - second round entered after the next-to-last class's first round
     - class 0 record 5 requested before the first round was complete
   * - early requests up to 64 outstanding, not 50
     - 51 reads outstanding before the descriptor arrived
   * - no early requests
     - 0 records of class 0 requested ahead of the descriptor, expected 19
   * - class 0 restarted at record S once the counts are known
     - class 0 record 5 requested, record 24 expected
   * - next class started one record early
     - class 1 record 5 requested before class 0 was requested in full
   * - each class requested one record beyond its count
     - class 0 record 72 requested beyond the count 72
   * - reads up to 65 outstanding
     - 65 reads outstanding

``make xcheck`` passed at the same commit, with no control output unknown in
1,145 clk edges after reset, and the copy of ifr_ctrl.sv without the reset of
cmd_done_op failed it again with 874 reports.

Coverage
~~~~~~~~

The sign-off coverage check over the twelve runs reached 100% of lines (1,264
of 1,264) and 100% of branches (551 of 551), against 90% each. One point is
excluded in signoff/ifr_a0.toml, the default arm of the control's state
decode (rtl/ifr_ctrl.sv), which only an unused state code reaches.

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1

   * - commit and draw
     - all modules
     - control logic
   * - 1fde9c1 (4 classes), default
     - 27 of 30
     - 19 of 20
   * - 1fde9c1 (4 classes), seed 2
     - 29 of 30
     - 19 of 20
   * - c1e7378, default
     - 28 of 30
     - 19 of 20
   * - c1e7378, seed 2, before the new tests
     - 27 of 30
     - 19 of 20
   * - c1e7378, seed 2
     - 28 of 30
     - 19 of 20

Earlier tests came from survivors: the latency sweep of save_edges
(first-round limit of a class when the descriptor arrives mid-round), the
AXI4-Lite address scan with late ready (an aliased register decode and a read
response that did not wait for rready), the lane-turn check (a turn that never
passed) and the packed save (padding that shifted a complete record still
waiting to be copied). At c1e7378 the seed-2 draw left a read buffer whose
class 0 ring was never written, so that class 0's first round waited on the
link behind the expander. The resume with no grants in link_stress now catches
it. The same draw left bit 11 of the write offset stuck at 0 on class 2's
read of the offset table. Class 2's offsets lie between 685 and 1,026, so that
bit is always 0 there and the mutant changes nothing. The coldest footprint
was added for it all the same, because no case reached the top of the save
area, and a copy of the RTL with bit 11 cleared on every class's read then
failed save_edges (write after the descriptor).

These survivors remain. The first three are answered under Survivors of
release 1.0, below, and the others change no specified output.

- rtl/ifr_wbuf.sv, write_turn stuck at 0. The link side then wins every
  cycle in which both sides want the write buffer's port. This moves the
  write requests, so the specification now states the turn rule, and the turn
  bench fails on the mutant.
- rtl/ifr_pacer.sv, an allowance of 3 in place of 2. Proved to change no
  output.
- rtl/ifr_table.sv, bit 7 of the value that clear_set loads, inverted. Proved
  to change no output.
- rtl/ifr_clock_gate.sv in the expander's current-record gate, clock
  inverted. The register then loads at the falling edge, and it is read only
  once current_left has changed at the next rising edge.
- rtl/ifr_axil.sv, s_axi_rdata loaded at the end of a write. The port shows
  it only while s_axi_rvalid is low, where the interface defines no value.
- rtl/ifr_mem_if.sv, bit 11 of class 2's write offset stuck at 0 (above).

At 1fde9c1 the seed-2 draw also left ``waiting >= window`` stuck at 0 in
rtl/ifr_coalesce.sv. scripts/slot_states.py searches the slot accounting
(phase, pending updates, new regions in the intake register) and reaches 20
states, in none of which waiting exceeds the window, so the other arm gives
the same result. With one line taken beyond the free slots (``--extra 1``) it
fails, as it should.

Release 1.1
-----------

The 1.1 bench is the 1.0 bench with eco/eco1.patch applied: its memory model
can corrupt the write flag, the last flag or both on chosen beats (read
beats, acknowledgements, dropped beats, and stray beats offered while idle
or during reset), and the directed test link_check runs after resets in one
run (``+test=resets +then=link_check``), since the design check allows
twelve runs. Its cases, in order: acknowledgements with wrong flags in a
save; the flag held across clean commands until a write of 1; writes of the
counter with byte strobes; kept read beats with wrong flags in a resume,
expanded as their records' beats; dropped beats of a resume cancelled by a
save and by an abort; clean and corrupted beats in the cycle of a cancelling
resume, save or abort; beats of a finished resume; a clear and a counter
load against a mismatch in each nearby cycle; saturation at 65,535; an
acknowledgement with no write outstanding and the saves after it; rst_n
clearing both registers, with a mismatch taken as the reset arrives not
counted; a read beat with no read outstanding; a surplus acknowledgement
while writes are outstanding; and a beat offered during reset and withdrawn
in the first cycle after it. After each step it reads LINK_ERROR and
LINK_ERROR_COUNT and compares them with the count that the bench expects.
On the 1.0 RTL the 1.1 bench fails (runs/r08/bench_on_1_0_rtl.txt): reads
of 0x18 and 0x1C answer with an error response and the ID register reads
version 0. ``make bench`` and ``make eco1-bench`` fail a run that prints
BENCH FAIL or does not end in BENCH PASS, as sign-off's bench check does; the
simulator's exit code alone does not tell.

On the ECO levels' sources (record runs of r08): 13 tests pass, the
workload gives 8,304 restore cycles, lines and branches are covered 100%,
and the mutants are 28 of 30 (all) and 19 of 20 (control) caught, the
survivors being the three of release 1.0 listed above (write_turn, the
pacer's allowance, clear_set). The bench injects no extra or lost read
record (review row E-5); release 1.2 adds an extra bench for it (below).

Release 1.2
-----------

The fast grade runs the locked bench of release 1.1 unchanged, on the fast
sources (eco/eco1.patch, then eco/fast1.patch) at clk 0.909 ns and aclk
1.818 ns, from the fast design file that make writes. All twelve runs pass
and the workload restores in 8,304 cycles (sign-off bench check of both fast
levels, run r09). The fast grade adds three checks of its own.

- The extra bench tests/e5 (ifr_link_loss_tb, with a memory side of its own)
  answers review row E-5. In test=extra_record the memory sends one whole
  extra read record in the middle of class 0. The resume completes with every
  later record shifted by one, and the mismatch is counted once, only when
  the count runs out, after the resume has completed. A poller over AXI4-Lite
  sees LINK_ERROR and LINK_ERROR_COUNT at 0 up to the edge that takes the
  last response and at 1 from two edges later. After it a resume issues no
  request and a save writes nothing, an abort ends them, and rst_n recovers
  the engine. In test=lost_record one read record is never sent. Nothing is
  counted, the resume has not completed after a time-out of 10,000 cycles
  (above the 8,400-cycle bound), an abort ends it and rst_n recovers the
  engine. Both runs pass on release 1.1's RTL at 0.909 and 1.0 ns and fail
  on release 1.0's, which has no link check. The spec does not state the
  count for a whole surplus record, and the bench expects one, since only the
  first surplus beat finds no read outstanding. It runs as an extra bench of
  both fast configurations, where sign-off runs it under coverage, and as
  ``make e5-bench``, a step of the release. An extra bench does not count
  under the release bars, so there only the make step covers it.
- The planted fault tests/faults/table_write_late.patch registers every
  update write of the table once more, so that enable, set and data reach
  the macros one cycle late. The locked bench fails on it at the first run,
  on the table's own assertions (a_compare_read, a_one_way, a_one_hit) and
  on its data checks, and sign-off's faults check of both fast levels plants
  it and sees the bench fail (review row FG-5). The coalescer's bound
  assertion does not fire on it, because the coalescer is untouched.
- The grant report (scripts/grant_report.tcl, ``make
  fast-grant-report-a0``) walks the fan-out of each grant on the final
  layout and fails when a register input is more than one level of logic
  from the port, or when a hold buffer feeds more than one register. It
  failed on the first fast layout, built without the patch (two to five
  levels, and a hold buffer on a segment shared by 47 registers), and passes
  on both fast layouts of r09.

The grant patch changes only ifr_pf_port. Its module was proved equal to
release 1.1's at every output in every cycle from reset, by a model check
(property-directed reachability on a miter of the two modules) and by the
equivalence tool with the registers free. Plain induction does not close
on it, because unreachable states differ for ever behind a held grant. Both
methods failed on copies with the wrong lane's take, an inverted select or a
broken cancel. The whole fast netlist is proved equal to the fast RTL by the
equivalence tool. A run of the fast netlist straight against release 1.1's
RTL ended with no answer, since the count pulse is now formed after the
flops and no register pairs with it, so the claim that the fast netlist
does release 1.1's function rests on the two proofs together. Sign-off's
equiv and rtl checks of the fast levels compare the final netlists with the
fast netlist and the fast RTL.

Equivalence
-----------

Two checks compare netlists with the RTL, both in functional mode (scan_en
and test_mode held at 0, scan outputs left out).

- Sign-off's equiv check compares the final netlist of each revision with the
  synthesized netlist register by register, and every compare point is
  proved (runs r04 and r05).
- Sign-off's rtl check compares the final netlist with the RTL. In a run of
  that check alone on A0's layout of commit ae21260, the same layout as
  release 1.0, it proves 27,721 of the 27,751 compare points. The other 30 rest on 64 random runs of
  20,000 cycles, and its points.txt lists them as undecided registers:
  u_expand.current_lines bits 0 to 5 of each of the three entries and
  u_expand.open_lines bits 0 to 5 of both open entries.
- The project's own check (``make equiv``, run by CI) proves A0's
  scan-stitched netlist equal to the RTL through the synthesis stages, with
  no point left undecided. It does not read the routed netlist.

The 30 points are the low six bits of the line counts, the population count
of an entry's 64-bit line mask (line_count in rtl/ifr_expand.sv) and the
counts derived from it. The RTL writes the count as a balanced tree of adds,
and synthesis rebuilds it from full and half adders in another order, so the
two sides share no internal signal, and a per-register proof must take the
whole sum of 64 inputs at once. Proofs of that kind are known to exceed a
solver's limit on XOR-heavy arithmetic, and the check stops there and falls
back on simulation. The top bit of each count, which is set only when all 64
lines are present, is proved. No synthesis change was made for it. The
stitched netlist that the project's check proves has the same counting logic
as the synthesized netlist, since scan insertion and placement touch no
register's next-state logic there, but that is an argument and not a proof:
on the routed netlist the 30 points are only sampled.

Release 1.3
-----------

Release 1.3 discards a response beat that no count expects, after it has been
judged and counted (specification, Link response check), and its ID register
reads version 2. The bench of the build copy and a second extra bench check
the new outcome (review rows ME-1 and ME-2). The locked bench and the
link-loss bench of release 1.2 are unchanged.

Bench of the build copy
~~~~~~~~~~~~~~~~~~~~~~~

eco/eco2.patch changes tb/ifr_tb.sv in the copy in four places, and every
other check of the twelve runs is kept as in release 1.1.

- The reset check and every read of the ID register expect version 2.
- In link_check, the acknowledgement taken while idle, the stray beats of the
  clear and counter sweeps and the saturation steps are all discarded. Where
  the 1.1 bench then expected a save to stall, the copy saves and resumes
  case classes_a and checks every counter and both link registers.
- After the read beat with no read outstanding, the copy sends a whole stray
  record, which counts two mismatches, and then saves and resumes case
  l2_only. The 1.1 bench expected that save to write nothing and reset the
  engine at this point. The copy gives no rst_n here.
- After the beat taken during the table clear, a save of l2_only must
  complete.

All twelve runs pass on the release 1.3 sources at 0.909 ns, with ``make
eco2-bench`` and in sign-off's bench check.

Surplus beat bench
~~~~~~~~~~~~~~~~~~

tests/e5/ifr_link_surplus_tb.sv reuses the memory side, the footprint and the
AXI4-Lite reads of the link-loss bench. A test can put a stray beat on the
response port for one cycle, and the memory side then sees mem_rsp_ready low
and offers its own beat again in the next cycle. Each stray beat must be taken
at the edge for which it was offered, so its place is checked as well. Stray
beats carry the two halves of the extra record, because a stray beat that
were expanded would then show up as prefetches that no resume expects.

After every case a save and a resume run without rst_n, and we check:

- the descriptor and every record of the save, and every prefetch of the
  resume, granted once toward the right cache;
- that a save completes only after the memory side has acknowledged every
  write;
- CNT_SAVES, CNT_RESUMES, CNT_LINES, CNT_RECORDS_OUT, CNT_RECORDS_IN and
  CNT_PREFETCHES, as their change since a snapshot taken before the stray
  beat;
- LINK_ERROR and LINK_ERROR_COUNT, which rise by one for each surplus beat.

.. list-table:: Runs of the surplus beat bench
   :header-rows: 1

   * - run
     - cases
   * - test=extra_record
     - Review row E-5's extra record. The resume completes, and the last
       record's response arrives after it. Both of its beats are surplus, so
       LINK_ERROR_COUNT reads 2. The poller sees 0 up to the edge of the first
       beat and 2 from two edges after the second. A resume of the same save
       and then a save and a resume complete.
   * - test=lost_record
     - Review row E-5's lost record, whose outcome is that of release 1.1.
       The resume does not complete within the 10,000-cycle time-out, nothing
       is counted, the save after the abort issues no request, and rst_n
       recovers the engine.
   * - test=idle
     - A read beat, a record and an acknowledgement after a finished resume,
       the same three after a save, and a read beat and an acknowledgement at
       the edge after a resume command, before the descriptor's request.
   * - test=command_cycle
     - A read beat, a record and an acknowledgement whose first beat is taken
       at the edge of a save (after a finished resume), of a resume (after a
       save) and of an abort. The abort cancels a resume that has taken all
       its records but whose prefetches wait for grants.
   * - test=count_edges
     - A read beat at the edge after a resume's last read beat, and an
       acknowledgement at the edge after a save's last one. A read beat after
       an abort while the held last record is still to be dropped, which is
       dropped as in release 1.1, so the record's second beat becomes the
       surplus one (two mismatches). A lost last record whose two beats to
       drop are taken by two stray beats, with an acknowledgement at the next
       edge as the surplus beat.

Only one beat can be taken at an edge, so a surplus beat can follow a count
that runs out at the next edge at the earliest. A beat taken while reads or
writes are outstanding is damage within a command and is not repeated here.
link_check's surplus acknowledgement during a save covers it.

``make e5-bench-eco2`` runs the five runs on the release 1.3 sources at
0.909 ns and passes under the same rule as ``make e5-bench``. E5_ECO2_RTL can
name other RTL files, and E5_ID_VERSION sets the ID version that the bench
expects (the plusarg +id_version, 2 by default). All five runs pass.

We ran the bench on release 1.2's RTL with E5_ID_VERSION=1, so that the ID
read passes there. Four runs fail at the surplus-beat checks:

.. list-table:: Surplus beat bench on release 1.2's RTL
   :header-rows: 1

   * - run
     - first failures
   * - test=extra_record
     - LINK_ERROR_COUNT reads 1 from two edges after the second surplus beat,
       where 2 is expected, and a later resume does not complete.
   * - test=idle
     - The save after a read beat that follows a finished resume does not
       complete within 10,000 cycles and writes no descriptor.
   * - test=command_cycle
     - The save taken with a read beat at its edge does not complete.
   * - test=count_edges
     - The save after a read beat at the edge after the resume's last read
       beat does not complete.
   * - test=lost_record
     - Passes, since its outcome is the same in both releases.

Two planted faults change eco/eco2.patch, and both are built with ``make
eco2-src``:

- tests/faults/eco2_write_wrap.patch puts release 1.1's acknowledgement
  register back, so an acknowledgement with no write outstanding is counted
  and wraps the write count.
- tests/faults/eco2_read_wrap.patch puts release 1.1's read term back, so a
  beat taken while the cursor is active is a read beat with no read
  outstanding and wraps the read count.

Sign-off's faults check planted each in a copy of the project and saw the
link_check run of the copy's bench fail on it, with a save that did not
complete within 60,000 cycles. The surplus beat bench, run directly in the
simulator, fails on both faults in four of its five runs. Sign-off's bench
check runs only the design's own bench, so it does not show this.

In a sign-off run of the design, bench, coverage and mutants checks on the
release 1.3 design file with the surplus beat bench as its extra bench,
lines and branches are covered 100% by the design's own bench, and 28 of 30
mutants (all) and 18 of 20 (control) are caught. Three survivors are those
of release 1.0 (write_turn, the pacer's allowance, clear_set), answered under
Survivors of release 1.0, below. The fourth is
u_mem_if.reading stuck at 0 in the term of take_ack. take_ack reaches only
ack_seen and link_mismatch, and link_mismatch gives the read term priority,
so the mutant can differ from the design only when a beat is taken while the
cursor reads and a write is outstanding. We proved that no reachable state
allows this (Proof of the fourth survivor, below), so no test can catch this
mutant. Sign-off's gate-level simulation runs the copy's twelve runs,
link_check included, on the release 1.3 netlist and on each ECO netlist (run
r11). The surplus beat bench runs on the same netlists as described below.

Surplus beat bench on netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make e5-bench-eco2-gates`` runs the five runs of the surplus beat bench on
gate netlists and passes under the same rule as ``make e5-bench-eco2``. By
default it takes release 1.3's synthesized netlist and the ECO netlists of A0
and B0 as they stand in build, and it rebuilds none of them.
E5_GATES_NETLISTS can name other netlists. The release target runs it after
the builds.

The cells run on the kit's models at zero delay, without their timing
blocks, and the macros on their own models. The kit models only the RVT
cells, so copies renamed for LVT and SLVT are made under build at run time,
since the three flavours differ only in timing. scan_en and test_mode are
held at 0, and every register starts unknown, as in the RTL runs. The bench
drives and reads only the engine's ports, so every check of the five runs
applies to a netlist unchanged.

All fifteen runs pass, in 2 to 4 s each (run r13,
runs/r13/surplus_bench_gates.txt). On release 1.2's fast A0 final netlist,
with E5_ID_VERSION=1, the same four runs fail as on release 1.2's RTL, at
the same checks, and lost_record passes.

The following was not run at gate level:

- Timing. The runs have no delays and no timing checks, so the changed
  paths rest on sign-off's timing and on the slack table of run r11.
- The RTL's own assertions, which a netlist does not contain.
- Random start states. Sign-off's gate-level simulation uses them for the
  design's own bench only.
- The two planted faults of release 1.3, and release 1.2's B0 and
  synthesized netlists.

Proof of the fourth survivor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-mutant-proof`` patches a copy of the sources under build/formal
as ``make eco2-src`` does and runs SymbiYosys on it. It proves that, in
every state that ifr_engine reaches once its internal reset has acted,
u_mem_if.reading and a non-zero writes_left never hold together. The same
run proves that the mutant's next values of ack_seen and link_mismatch equal
the design's in each of these states. No other register of the mutant
differs, so both designs leave reset equal and stay equal, and the mutant
changes no output.

The model is the whole engine at NUM_CLASSES = 6. These parts are replaced
by values that are free in every cycle:

- the AXI4-Lite interface, the registers, the intake, the coalescer, the
  region table with its eight macros, the read buffer with its macro, the
  expander, the pacer and the prefetch port
- the seven clock gates and the flip-flops that they clock (the packer's
  record buffers and the unloader's entry register)

Free values cover every behaviour of these parts, so a proof over the model
holds for the engine. Control, the unloader's sequencing, the packer's counts
and flush, the write buffer and the memory link unit are kept as written. The
write buffer's macro keeps its behavioural model (macros/fakeram7_64x256.sv),
because a save ends on the class code that the descriptor's first row
carries through it. Only the AXI4-Lite interface and the synchronizer of its
reset run on aclk, and the synchronizer drives only that interface, so every
remaining flip-flop is on clk and each step of the model is one clk cycle.

The proof assumes only that rst_n is low in the first three cycles and that
scan_en and test_mode are low. rst_n is free afterwards, so a reset at any
later cycle is covered. Every other input is free, including each beat and
flag on the response port.

The property is not inductive by itself. The checker
(tests/formal/ifr_surplus_check.sv, bound into ifr_engine) adds 14
invariants, and all of them are proved with it. They state that:

- commands are taken only in IDLE and RESUME, and the cursor is idle outside
  IDLE, RESUME, ABORT and the cycle in which save_start is high
- before the unload starts, the unloader, packer, write buffer, write stream
  and write counts are empty
- a descriptor row in the write buffer, on its read port, in the stage, in
  the request register or already sent is the last row of its save, and the
  packer has finished
- save_done rises only once every write has been acknowledged, and the write
  side is then empty

k-induction with the yices solver closes at depth 2. The model holds 495
state bits once the logic outside the checks' input cone is removed, and the
proof took 79 s of wall time with two processes (run r13,
runs/r13/formal.txt).

We tried property directed reachability (abc pdr) first. On the property
alone it was still open after 15 minutes at frame 18. With the invariants as
separate properties it proved 6 of the 17 in the first 6 minutes, and we
stopped it. On their conjunction, which k-induction proves at depth 2, it was
still open after 15 minutes at frame 68.

``make eco2-mutant-proof-planted`` applies tests/formal/ack_wrap.patch,
which puts back release 1.1's acknowledgement register, and checks 14 cycles
from reset. It passes only when the property fails. An acknowledgement taken
during the table clear wraps the write count, a resume follows, and in cycle
11 a read beat is taken while the count shows writes outstanding, so the
mutant's ack_seen differs there. The run took 136 s in run r13. We also
planted a fault that lets a save complete once its descriptor has been sent
rather than acknowledged. The induction then fails at the save_done
invariant. A counterexample to the property itself needs a full unload scan
of about 540 cycles, and bounded checking reached 106 cycles in 3 minutes,
so we have none.

Both targets stop after FORMAL_TIMEOUT seconds (1,800 by default), and a
time-out, an undecided result or an error fails them. When induction fails,
the solver's driver stops with an error while it writes the induction trace,
so such a run ends as an error and not as undecided. The targets fail on
both alike. CI and the release target run both.

The proof does not cover:

- the replaced units, whose outputs it takes as free
- the write buffer's macro beyond its behavioural model
- other values of NUM_CLASSES
- the netlists, which the equivalence check relates to this RTL

Survivors of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's default draw on the release 1.3 sources leaves three mutants
that release 1.0 already left. We read how its mutants check formed
each one from mutants/mutants.csv and the mutated netlist of the sign-off run
of ifr_a0_fast_eco2, since the earlier reasons had been written from the
names alone:

.. list-table::
   :header-rows: 1

   * - mutant
     - change as drawn
     - answer
   * - 9, rtl/ifr_wbuf.sv
     - every read of write_turn gives 0, so row_ready is write_want and not
       wbuf_read
     - changes the outputs, caught by the turn bench
   * - 16, rtl/ifr_pacer.sv
     - bit 0 of the constant 2'd2 in allow_after inverted, in the candidate
       for a spend of two lines only
     - proved to change no output
   * - 95, rtl/ifr_table.sv
     - bit 7 of the value that clear_set loads inverted, in every cycle and
       not only at reset
     - proved to change no output

The third is not the changed reset value that its old reason described. The
mutant's counter runs 128, 1, 130, 3 and so on, so in each even cycle k of the
clear it writes set k + 128, modulo 256. It still writes every set once in 256 cycles, and
clear_busy falls in the same cycle as in the design.

``make survivor-proofs`` runs the targets below on the release 1.3 copy
that formal.mk builds. tests/formal/mutant_write_turn.patch and
tests/formal/mutant_allowance.patch form the first two mutants in copies of
their own. The proof of the third follows the design and carries the
mutant's register beside it. Each SymbiYosys task runs as one process and
stops after SURVIVOR_TIMEOUT seconds (FORMAL_TIMEOUT by default), and a
time-out, an error or any status but the expected one fails its target.

The pacer's allowance. line_allow goes to the expander, which tests whether
it is zero and its upper bit, and back into the pacer's spend and stall
terms. ``make survivor-proof-allowance`` proves in two tasks that the mutant
changes no output:

- The pacer task runs the design's pacer and the mutant's on the same free
  inputs (tests/formal/ifr_allowance_pair.sv) and proves by k-induction at
  depth 1, from the first reset, that the two allowances are equal or 2
  against 3, that the count pulses are equal and that every other register
  of the two is equal. It assumes that line_want never reads 3.
- The expander task compares two copies of the expander in one step from
  every state (tests/formal/ifr_allowance_expand.sv). Each register becomes
  an input for its present value and an output for its next one, and each
  clock gate's pins become ports. One copy takes the allowance as given, and
  the other reads 3 where it is 2 whenever a free input says so. Every next
  value, every clock gate enable and every output are equal, and line_want
  never reads 3, which is the pacer task's assumption.

Together they show that the two engines leave reset equal, that each cycle
keeps every register equal but the pacer's allowance, which may hold 3
against 2, and so that no output differs. Both tasks take every input as
free, and the expander task the expander's state (about 1,900 bits) as well.
The run took 9 s (run r16).

tests/formal/allow_exact.patch lets the expander take two lines only when
the allowance is exactly 2, and ``make survivor-proof-allowance-planted``
then finds a state and input in which the copies differ (5 s).

clear_set. ``make survivor-proof-clear-set`` proves by k-induction at depth
2 that the mutant changes no output. The model is the engine with control,
the intake, the coalescer, the table with its ways and the unloader as
written. The other units, every flip-flop behind a clock gate and the macros'
outputs are free in every cycle, which covers whatever they do. The checker
(tests/formal/ifr_clear_check.sv, bound into ifr_engine) carries the
mutant's clear_set and clear_busy beside the design's. For one set, held in
a register that keeps its unknown start value and so stands for any of the
256, it tracks whether each way's tag word is zero in the design, whether it
is zero in the mutant and whether the two are equal. The proof shows that:

- the mutant's clear_busy and the low seven bits of its clear_set equal the
  design's
- every tag read and every map access has the same address in both
- every tag read of the tracked set finds the two words equal

Four invariants make this inductive. clear_start and clear_busy occur only
in CLEAR_WAIT. During the clear, the mutant's bit 7 and the sets that each
design has cleared so far follow from the design's count. No command, walk,
update or scan is under way in CLEAR_ARM and CLEAR_WAIT. Outside those states
the words are equal.

The table uses clear_set only for the macro address and the end of the clear,
and a write leaves a macro's read data as it was (its behavioural model). Only
clear_set's bit 7 and the tag words can then differ, and neither reaches an
output. The proof assumes that rst_n is low in the first three cycles, that
scan_en and test_mode are low, and that both designs start from the same state
once the internal reset has acted. rst_n is free afterwards, so a reset in
mid-clear is covered: the words may differ until the next clear has written
them all, and nothing reads them before it has. The model holds 82 state bits,
and the run took 2 s.

tests/formal/clear_early.patch lets the control leave CLEAR_WAIT one cycle
after it starts the clear. ``make survivor-proof-clear-set-planted`` checks 20
cycles and must see one of the four mutant checks fail. In cycle 15 a save
with empty walks has started the unload scan while the clear still runs, and
the mutant's map macros read set 136 where the design's read set 8 (5 s).

write_turn. ``make survivor-miter-write-turn`` runs the write buffer beside
its mutant on the same inputs for 12 cycles, with the link side asking only
while a record is held, and must find a counterexample. row_ready and
wbuf_grant differ in cycle 5, the second cycle after reset in which both
sides want the port (2 s). The difference reaches the ports, as the turn
bench shows, so the survivor gets a test instead. The specification states
the turn rule (Write buffer), and tests/survivors/ifr_write_turn_tb.sv checks
it.

The turn bench saves one line in each of 240 regions of class 0, 80 records,
and its memory side holds the first write request until the write buffer
and the packer are full. It then releases the link ten times, 40 cycles
apart, for exactly one record each. In a release the link side reads the
next record's first row, and in the following cycle it wants the second row
while the packer wants the freed one. That is the release's only such cycle,
so the next write request is one cycle later when the packer wins, and the
winner changes from one release to the next. The run fails unless the ten
delays take two values one cycle apart, alternately. It then lets the save
complete and checks the descriptor and every record, each of the 240 regions
exactly once.

.. list-table:: Turn bench, +test=turns
   :header-rows: 1

   * - sources
     - delays after the ten releases
     - result
   * - release 1.3 (``make survivor-bench-write-turn``)
     - 3, 4, 3, 4, 3, 4, 3, 4, 3, 4 cycles
     - BENCH PASS, 2 s
   * - with mutant 9 (``make survivor-bench-write-turn-planted``)
     - 3 cycles each
     - BENCH FAIL, 10 failures, 1 s

The bench drives and reads only the engine's ports, with one run under 3 us
of simulated time, so it can stand as an extra bench of the fast
configurations. It also builds and passes in the two-state simulator that
sign-off uses. It is not yet listed in signoff/. With a copy of the
ifr_a0_fast_eco2 configuration under build that adds it as a third bench,
sign-off's design and mutants checks passed (run r16): mutant 9 was caught by
ifr_write_turn_tb in test=turns, 29 of 30 (all) and 18 of 20 (control). The
two proved survivors stay survivors there. Sign-off's own proof of a mutant
cuts the macros out, which leaves the clear's addresses visible, and stops
after about a minute. An extra bench does not count at a release, where
the design's own bench alone catches 28 of 30.

The proofs do not cover other values of NUM_CLASSES, the macros beyond their
behavioural models, or the netlists. The turn bench runs at one footprint and
at one spacing of the releases, and it does not check which side wins the
first such cycle after rst_n.

Release 1.5
-----------

The LP stepping changes clocking only, so its verification asks two
questions: does every gate pass every edge that the ungated design needed,
and does the locked bench still pass on the new sources and netlists.

Gates
~~~~~

- Each macro gate's enable is the macro's select itself. The assertion
  a_select_clocked in each SRAM wrapper checks in every bench run that a
  select opens the gate on the same edge. ``make lp-gate-assertion-planted``
  runs the workload on a copy whose write buffer gate takes the write enable
  in place of the select. The assertion fires at the first read of the
  buffer and the run fails.
- The register gates of the memory interface and the read buffer take
  enables from flops that every load implies. ``make lp-gate-proof`` proves
  with SymbiYosys, on each unit with every register cut free, that no load
  finds its gate closed in any state, so the proof does not depend on which
  states are reachable. The staging register's gate takes its load itself
  and needs no proof. ``make lp-gate-proof-planted`` narrows the fill
  queue's and the read buffer's enables
  (tests/formal/gate_enables_narrow.patch) and finds a counterexample to
  each. The assertions a_fill_clocked, a_queue1_clocked and a_spare_clocked
  check the same in every bench run.
- A gated macro keeps rd_out as the macro model keeps it with the select
  low, and the design reads rd_out only in the cycle after a read.

Bench and netlists
~~~~~~~~~~~~~~~~~~

Release 1.3's locked bench runs unchanged on the LP sources at 0.909 ns
(``make lp-bench``, 12 runs). Both LP configurations run it with release
1.3's extra benches, the turn bench of the write buffer and the three planted
faults, and sign-off's gatesim, coverage and mutants checks run it on the LP
netlists. The stitched netlist of each revision is proved equal to the LP RTL
(``make lp-equiv-a0 lp-equiv-b0``).

The claim that LP does release 1.3's function rests on these: the macro
gates' enables are the selects, on which the macro model does nothing else;
each register gate opens on every load, by proof; the bench, the extra
benches and the faults pass on the LP sources and netlists; and the gating
assertions held in every run. It is not proved. The equivalence tool
compares the macros at their pins, so the LP netlist against release 1.3's
RTL differs at every macro clock pin on a deselected edge; that run
(run r16) ended NOT-EQUIVALENT at the write buffer's clock pin, as it must,
and says nothing about function. The gate-level runs are zero-delay, and a
real SRAM's behaviour on a deselected edge is outside the model.
