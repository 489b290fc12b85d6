Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row is a case that failed on the plan, with
the fix now in the specification and the test or run that covers it. Bench
runs are named by their plusargs (doc/verification.rst). A second reading of
the plan gave the rows marked R2, and a review of the specification after the
changes to the resume path and the outline gave the rows marked R3. The
specification of release 1.1 (Link response check) and its ECO plan were read
against the requirements before the patch was written, which gave the rows
marked E. The plan of the fast grade (specification, Fast grade) was read
against the requirements and the released layouts, which gave the rows marked
FG. The plan of the compact derivative (specification, Compact derivative S0)
was read against the requirements and the fast layouts, which gave the rows
marked CD. The plan of the LP stepping (specification, Power-recovered
stepping LP) was read against the requirements and the fast grade's power,
which gave the rows marked LP.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The restore bound left out the descriptor's round trip. With the
       hottest classes empty the first record arrived after two round trips.
     - serious
     - The descriptor and the first records of every class are requested
       together, and records beyond a class's count are dropped.
     - test=workload (restore_cycles), test=restore_mix (hottest classes
       empty)
   * - DR-2
     - An entry with an odd number of lines left one prefetch lane idle
       (512 x 15 + 512 x 17 lines took 8,704 cycles).
     - serious
     - The expander keeps two entries open and pairs lines across entries and
       records.
     - test=workload, test=restore_mix (all-odd footprint)
   * - DR-3
     - The read buffer's single port limited short entries (768 two-line and
       256 fifty-eight-line regions needed over 8,384 cycles).
     - serious
     - A record arriving while the buffer is empty and the expander waits is
       passed straight to the expander. This alone left the case at 8,623
       cycles, because records arrive faster than short entries are
       expanded and then took four port cycles each. Records after a class's
       first round now never use the port: they pass straight to the
       expander or wait on the link.
     - test=restore_sparse
   * - DR-4
     - The macros power up with random contents, so the first save after reset
       unloaded junk entries, and a reset in mid-save left old ones.
     - serious
     - After rst_n the control clears all four tag macros before cmd_ready
       rises.
     - test=reset_save
   * - DR-5
     - rst_n alone left requests in flight on the link, whose stale beats were
       taken as the next resume's descriptor.
     - serious
     - rst_n also resets the memory side of the link (integration
       requirement), and the bench's memory model obeys it.
     - test=reset_save
   * - DR-6
     - B0 drawn in A0's frame gave a LEF that still covered the strip.
     - serious
     - B0 has its own frame with its origin at its west edge.
     - pin check, B0's LEF size
   * - DR-7
     - Sizing A0 at 50% on the first synthesis left B0 above 56% after scan,
       taps and growth.
     - serious
     - 50% is measured at RTL freeze on the placed, scan-inserted netlist, and
       A0's final layout is held to 53.2%.
     - utilization script on A0 (freeze, final) and B0 (final)
   * - DR-8
     - M5 straps over a 126 um macro column, fed at the ends only, dropped
       about 27%.
     - serious
     - M6 straps run over the macros too.
     - sign-off ir check at 3%
   * - DR-9
     - Under a two-reads, two-writes schedule, three new regions in two cycles
       missed the 6-cycle bound in some phases.
     - serious
     - The specification fixes the schedule, shows the bound for every phase,
       and the intake withholds ready where a line could miss it.
     - RTL assertion on every accepted line, test=table_phases
   * - DR-10
     - The packer emitted only full records, so a class of four entries lost
       its fourth.
     - minor
     - Partial records are flushed at the end of the scan.
     - test=save_edges
   * - DR-11
     - B0's M7 tracks would sit half a pitch off A0's.
     - minor
     - North and south pins on M5, east and west on M4.
     - pin check
   * - DR-12
     - Case analysis of test_mode in the flow's constraints stops clock edges
       through the gates and leaves gated registers untimed.
     - minor
     - The flow's constraints leave scan_en and test_mode free; the sign-off
       modes set them.
     - flow constraints, sign-off timing in both modes
   * - DR-13
     - A chain stitched by placement can end on a synchronizer's first stage.
     - minor
     - The stitcher never puts a synchronizer's first stage at a chain's end.
     - sign-off crossings, scan shift simulation
   * - DR-14
     - 5% of the period at port registers is looser than the 30 ps rule.
     - minor
     - Port registers are held to 30 ps of the mean arrival.
     - skew script, sign-off clocks check
   * - DR-15
     - Sign-off adds the stated macro power to the Liberty power.
     - minor
     - No change: the drop analysis is conservative by the Liberty share.
     - sign-off ir check
   * - DR-16
     - Choosing NUM_CLASSES by cell count could add a class only to reach a
       size.
     - minor
     - No change: the class count is set within 2 to 6 from trial synthesis,
       and each class adds a finer recency order.
     - synthesis counts in runs/
   * - DR-17
     - B0's outline is 1.52:1, not 1.6:1.
     - minor
     - No change: B0 is A0 less the strip, by the requirement's definition.
     - none needed
   * - R2-1
     - A walk that finds no line had no line to mark as last, so the save
       never ended.
     - serious
     - Each lane has an end-of-walk transfer with a separate line-valid bit.
     - test=save_edges (either walk empty, both empty)
   * - R2-2
     - Skew between the clk and aclk ports was missing from the timing of the
       synchronous crossing.
     - serious
     - At most 20 ps of port skew is an integration requirement, and is added
       to the uncertainty of every path between the two clocks.
     - constraints, sign-off timing
   * - R2-3
     - A save could complete before its writes were visible in memory.
     - serious
     - Writes are acknowledged once visible, and a save completes after the
       last acknowledgement.
     - test=workload, test=link_stress
   * - R2-4
     - The 8,400-cycle bound cannot hold for every distribution, because each
       record takes two link beats.
     - serious
     - Up to 64 records are in flight for the class being expanded, the bound
       is derived per class from lines and records, and 8,400 is held for the
       workload.
     - test=restore_sparse
   * - R2-5
     - Early records of cold classes came back ahead of most of the hottest
       class.
     - serious
     - Records wait in per-class rings of the read buffer, and the first round
       requests S records of every class.
     - test=workload, test=restore_mix
   * - R2-6
     - The outcome of a save during a running resume was undefined.
     - serious
     - A save, resume or abort cancels a running resume, with defined
       completion.
     - test=commands
   * - R3-1
     - A read request still waiting on the link when a resume is cancelled
       was counted by no rule, so its response could be taken as the next
       resume's descriptor, or as a save's acknowledgement.
     - serious
     - The engine already counts a read from the cycle it is loaded into the
       request register, so the waiting read is dropped and the next request
       follows it. The specification now says so.
     - test=commands, test=link_stress (random request ready across cancels)
   * - R3-2
     - The restore bound's per-class maximum of lines and records fails for a
       class that mixes one-line and large records (about 8,450 cycles for a
       footprint the formula put at 8,326).
     - minor
     - The bound is now summed over the records, each counting half a cycle
       a line or two cycles, whichever is more, plus the gaps in the supply of
       records, and 8,400 is claimed for footprints whose records hold at
       least four lines and whose gaps stay small.
     - reference model's bound, test=restore_sparse
   * - R3-3
     - The text did not require the whole first round before any later read,
       so with a short latency a later record could overtake its own class's
       first round.
     - minor
     - The engine issues the first round in full first; the specification now
       states it.
     - bench's request-order check
   * - R3-4
     - The specification did not say that a cancel empties the read buffer's
       rings, and a resume of a save area with no records had no defined end.
     - minor
     - Both are now stated; the engine already behaved so.
     - test=commands, test=save_edges (empty save area)
   * - R3-5
     - A0 at exactly 53.2% would leave B0 at 56.0% with no room for its own
       repair.
     - minor
     - No change: A0's final layout is at 48.8% and B0's measured final
       layout at 51.4%.
     - floorplan check on both final layouts
   * - R3-6
     - The interface gave s_axi_wstrb 6 bits.
     - minor
     - A typing error in the document; the port has 4 bits.
     - test=registers (byte strobes)
   * - E-1
     - New flops clocked from the existing flop nearest their loads would
       take aclk leaves or the trees behind the counters' clock gates (84
       and 77 of the 200 flops nearest u_csr.csr_rdata[0]), and the response
       check's register would land on a leaf 180 um from the response port.
     - serious
     - Each unit's new flops take the clock leaf, scan enable and chain of a
       named reference register: u_mem_if.mem_rsp_ready for the check's
       pulse, u_csr.csr_rdata[0] for the link error registers. Since the
       17 link error registers on that leaf broke the clock slew limit
       (r07), they take a leaf buffer of their own on the same parent net
       (doc/eco1.rst).
     - clock report on both ECO layouts (every port register within 30 ps),
       sign-off clocks and equiv
   * - E-2
     - The 1.0 form of "a write outstanding" (writes_out or rec_out_q) misses
       a surplus acknowledgement in the cycle after the last real one.
     - serious
     - The check uses writes_out + rec_out_q - ack_seen, and the
       specification states that expression.
     - test=resets +then=link_check (surplus acknowledgement while writes
       are outstanding)
   * - E-3
     - The specification said that after an acknowledgement with no write
       outstanding no later save completes. The write count wraps back
       through zero instead, so every later save completes one
       acknowledgement early, before its descriptor is acknowledged.
     - serious
     - The outcome is restated, and the integration notes give the software
       rules (Link errors). The handling itself is release 1.0's, as the
       change requires.
     - test=resets +then=link_check (stray acknowledgement while idle, then
       a save)
   * - E-4
     - A read beat with no read outstanding also stops every later resume,
       and makes a later command drop 255 beats; only saves were named.
     - moderate
     - Outcome restated.
     - test=resets +then=link_check (read beat with no read outstanding)
   * - E-5
     - Surplus or lost beats with correct flags had no stated outcome.
     - moderate
     - The specification states that a surplus is counted only when the
       count runs out and a loss never, so software needs a command time-out.
     - test=resets +then=link_check covers the surplus acknowledgement. The
       bench in tests/e5/ injects an extra read record and a lost one. It
       runs as an extra bench of ifr_a0_fast and ifr_b0_fast and by make
       e5-bench. Both runs pass on release 1.1's RTL at 0.909 ns (an extra
       record is counted once when the count runs out, a lost one is never
       counted and the resume waits past a 10,000-cycle time-out), and both
       fail on release 1.0's RTL. In release 1.3 the count is per beat, so the
       extra record's surplus counts two (row ME-2), and the release 1.3
       variant of the bench expects that
   * - E-6
     - The software advice was wrong: detection can come after the damaged
       save has completed, rst_n clears the evidence, and software does not
       drive rst_n.
     - moderate
     - Integration notes, Link errors: read both registers first, distrust
       every save since the flag was last clear, reset through the chip's
       reset controller, time out commands.
     - none (documentation)
   * - E-7
     - The table's "when" column did not match the RTL: an abort while idle
       raises no cancel, so the cursor stays active and later beats are
       judged as reads.
     - moderate
     - The column now follows the RTL: drop count including this beat,
       cursor active from a resume until the next save, resume or cancel.
     - test=resets +then=link_check (beats of a finished resume, commands
       in the cycle of a beat)
   * - E-8
     - The check's timing was not given in edges, and nothing forbade an
       acknowledgement in the cycle of its write's handshake.
     - minor
     - Edges are stated (taken at n, counted at n + 1, read from n + 2), and
       the interface requires a response at the earliest one cycle after its
       request.
     - test=resets +then=link_check (set-wins sweep)
   * - E-9
     - The reset text was written against the internal reset, and the 1.0
       rst_n row said that the link took nothing during the table clear,
       which the 1.0 RTL never did.
     - moderate
     - Reset behaviour is stated in port edges and marked as true of release
       1.0 as well.
     - test=resets +then=link_check (beats offered around rst_n)
   * - E-10
     - Plain new flops on no chain break full scan.
     - serious
     - The new flops are SDFHx1 on scan_en, stitched ahead of their reference
       register in its chain.
     - scan shift of all 8 chains on both ECO netlists
   * - E-11
     - mem_rsp_write and mem_rsp_last have no input buffer in release 1.0.
     - moderate
     - The ECO adds an input buffer to each, and the unread-input entry
       leaves the ECO configurations.
     - sign-off structure and electrical on the ECO layouts
   * - E-12
     - Fill went back before repair, so repair buffers had no sites and were
       never routed.
     - moderate
     - Order: free sites, place new cells with the rest locked, repair with
       existing cells held, legalize again, fill, route.
     - sign-off routing and DRC on the ECO layouts
   * - E-13
     - Taking out all fill would remove and rename 290,000 start cells.
     - moderate
     - Only the fill nearest each new cell (six times its width) is taken out,
       and new fill is named ECO1_FILLER_*.
     - sign-off frozen (placement) on the ECO layouts
   * - E-14
     - A count of rerouted nets does not show which nets changed.
     - moderate
     - The stage proves that no start cell moved or changed and lists the
       nets it opened; scripts/net_wires.py compares every net's connections
       and wires between the two DEFs, names each changed net as new, opened
       or moved by the router, and fails on a connection change outside the
       list (doc/eco1.rst).
     - make net-check-a0-eco1 and net-check-b0-eco1; sign-off frozen figures
   * - E-15
     - The select in front of the read data must include the access enable.
     - minor
     - It does (access and the address of 0x00, 0x18 or 0x1C).
     - sign-off equiv and rtl on the ECO layouts
   * - E-16
     - New loads on tapped nets with little margin, drivers held.
     - moderate
     - Repair may buffer the new loads, and the full slack check runs at every
       corner in both modes. No extra tap buffers were added.
     - sign-off slack on the ECO layouts
   * - E-17
     - Release 1.0's flag assertions fire on every injected mismatch.
     - moderate
     - The patch removes the four assertions that the check replaces.
     - test=resets +then=link_check
   * - E-18
     - The interface deferred the register rules to the specification, and
       the 1.1 views were not kept apart.
     - minor
     - The register rules are in the interface, and the 1.1 views are in
       views/ifr_a0_eco1 and views/ifr_b0_eco1.
     - sign-off rebuilt on the ECO configurations
   * - FG-1
     - Released A0's path from pf_l1_grant to u_pf_port's staged request,
       timed by hand at 0.909 ns with the grant at 591 ps, fails by 21.4 ps:
       the capture clock costs 47.7 ps against the mean arrival, and the path
       inside the block takes 231.1 ps. B0's pf_l0_grant path keeps 9.9 ps.
       The plan's 260 ps for the block had counted neither the clock term nor
       the hold buffer on the shared segment.
     - serious
     - The specification allows about 210 ps from the grant pin to the D
       input (Fast grade, Port budgets). The select stays in the grant's
       cycle. The raw grant reaches one select level through a buffer for
       each lane, the rest of the select comes from flops, and hold repair
       goes on the branches only (eco/fast1.patch, no function change).
     - sign-off setup and hold of ifr_a0_fast and ifr_b0_fast, and the grant
       paths in run r09 (grant report)
   * - FG-2
     - The fast port budgets existed only as the plan's scaling of the
       released ones. With the grant still at 650 ps, released A0's grant path
       fails by 80 ps at 0.909 ns and B0's by 49 ps.
     - serious
     - The budgets are the chip's for the fast grade, with each neighbour
       keeping its share of the cycle, and the specification states the split
       as an integration requirement. The run record also gives the grant
       paths against 650 ps.
     - the specification's Fast grade section, and run r09 (grant paths at
       591 and 650 ps)
   * - FG-3
     - The bench runs clk at the locked design.json's 1.0 ns, while the power
       check wants the busiest clock within 1% of the constraints' 0.909 ns,
       so power fails on both fast levels, and IR drop with it.
     - serious
     - The fast levels take a design file of their own, which make writes
       from the locked design.json and the patches with only the clocks
       changed (clk 0.909 ns, aclk 1.818 ns).
     - make fast-src (build/fast/design.json), and sign-off power and ir of
       ifr_a0_fast and ifr_b0_fast
   * - FG-4
     - Holding A0's final layout only to 56% leaves B0 above it: the one
       netlist in B0's core, 95% of A0's, turns 55% on A0 into about 57.9%.
     - serious
     - A0 at most 53.2% and B0 at most 56% on the final layouts, spare cells
       included.
     - floorplan check on the final layouts of ifr_a0_fast and ifr_b0_fast
   * - FG-5
     - Nothing locked held the 6-cycle walk bound. A register after the macro
       outputs, the obvious fix of the compare path, writes at a+6 and makes
       the bound 7 cycles. The bound's assertions are in RTL that a timing
       patch may change, and the locked bench sees only the ports.
     - serious
     - A timing patch keeps the update's read, compare and write cycles and
       the assertions as released, and a fix that needs another cycle goes
       back to review. A planted fault that delays the table write by one
       cycle must fail the bench.
     - fault tests/faults/table_write_late.patch in ifr_a0_fast and
       ifr_b0_fast, which must fail the bench
   * - FG-6
     - The locked cells setting is the planned size, and the size check
       passes up to 1.5 times it, so 62,000 admits 93,000 cells. The README
       and the specification called 62,000 the size limit.
     - minor
     - No change to the setting, twice the estimate of 31,000 cells as
       planned. The fast limits' comment says what the check passes, and the
       documents call 62,000 a setting.
     - README (Status) and specification (Sizes, Fast grade)
   * - FG-7
     - No locked budget covered scan_in and scan_out in func.
     - minor
     - The fast limits give them the command port's 455 ps in func.
     - the fast limits' scan-port budget, sign-off timing of both fast levels
   * - FG-8
     - The plan's 580 ps for macro paths was a figure from macro to macro, a
       path that the table's schedule does not have.
     - minor
     - The plan gives about 610 ps from a macro to the compare registers, for
       the bypass, the four-way compare and the victim choice.
     - the plan's figure, and the macro paths in run r09 (grant report)
   * - ME-1
     - Release 1.1's bench checks ID version 1 in every run and expects a
       save to stall after a wrapped count, and the fast grade's extra bench
       expects a later resume and save to stall, so bench, gate simulation,
       mutants and faults could not pass on release 1.3.
     - serious
     - eco/eco2.patch changes these expectations in the build copy (version
       2, saves and resumes complete without rst_n), and a variant of the
       extra bench gives the new outcome. The variant is seen failing on
       release 1.2's RTL at the surplus-beat checks, with its ID check set to
       version 1 for that run.
     - make eco2-bench and make e5-bench-eco2, sign-off bench of
       ifr_a0_fast_eco2 and ifr_b0_fast_eco2, and the failing run in run r11
   * - ME-2
     - With both beats discarded, a surplus record after a finished resume
       counts two, where release 1.1 counted one.
     - serious
     - The count is per beat. The specification (Surplus beats in release
       1.3), the integration notes, row E-5 and the extra bench say so.
     - the surplus-record runs of the release 1.3 extra bench
   * - ME-3
     - A discard gate after mem_rsp_valid (409 ps budget) would be a spare
       RVT gate up to 28 um away, roughly 60 to 100 ps, against +22.3 and
       +11.6 ps of setup on the fast layouts.
     - serious
     - New gates sit on register-side terms only: the read count's zero
       test enters the cursor's read term and the acknowledgement term, and
       the write count's zero test enters the reset term of the registered
       acknowledgement. No new gate is on a net that carries mem_rsp_valid or
       the accept, and each candidate net's slack at SS was read first.
     - doc/eco2.rst (slack of each changed path before and after) and
       sign-off setup of both new levels
   * - ME-4
     - The recovery rule was stated by grade, but release 1.2 parts of the
       fast grade read version 1 and still need rst_n.
     - minor
     - The integration notes base the rule on ID.version.
     - integration notes, Link errors
   * - ME-5
     - Clamping the write count at zero lets a surplus acknowledgement at the
       edge of a write's last beat cancel that write.
     - minor
     - The surplus acknowledgement is not registered at all, so the count
       never sees it.
     - the surplus-acknowledgement runs of the release 1.3 extra bench, and
       the fault tests/faults/eco2_write_wrap.patch
   * - ME-6
     - The fast grade's build applies every eco/fast*.patch, so a patch named
       so would change release 1.2's layouts and the frozen check's start.
     - minor
     - The patch is eco/eco2.patch. The change uses 5 spare gates on each
       revision, against about 56 that A0 may use before the floorplan
       check's 1% share fails.
     - release 1.2's layouts rebuilt unchanged (record check of
       ifr_a0_fast and ifr_b0_fast), and the floorplan check of both new
       levels
   * - CD-1
     - The stacked arrangement as first planned did not fit the core. At
       k = 489 the core is 211.03 um wide, but a west band of 15.66 um, the
       base's columns and spines (100.36 um), a link channel of 16.2 um, both
       buffers side by side at the north edge (67.58 um) and the 15.08 um
       east channel that the floorplan script needs come to 214.9 um. The 688
       north pins need about 70 um of edge at every other M5 track, and only
       about 26 um of the north edge east of the columns would lie off the
       buffers.
     - serious
     - Both buffers stand in one column east of the table, with a link
       channel of 25.92 um between the table and the buffers and an east
       channel of 35.87 um under the mem_rsp\_ and pace\_ pins.
     - floorplan check on S0, and the placement-stage comparison of the two
       arrangements in run r14
   * - CD-2
     - The plan's core height was wrong. The flow's core rule gives
       211.03 x 131.49 um at k = 489, not 130.4 um of height. A buffer above
       a map macro needs 130.8 um, so the row arrangement fits only at
       k = 489, since the core top is 129.6 um from k = 481 to 488. A south
       row with channels of 16.2 um is 201.8 um long and leaves 9.2 um, which
       the 14 um edge rule rejects.
     - serious
     - The specification gives the true core. The row arrangement has the
       map macros flush at both ends, the tag macros back to back in pairs,
       channels of about 18.5 um and the buffers above the tag pairs, and a
       smaller k is open only to the stacked arrangement. A stacked column
       flush south ends 3.3 um under the north core edge, which the edge rule
       also rejects, so the maps stand flush south and the tags flush north,
       5.47 um apart.
     - floorplan check on the floorplans of both arrangements, and the
       k = 481 trial, in run r14
   * - CD-3
     - At the fast grade's spare pitch of 30.24 um the S0 core holds 35
       squares, at most 455 spares (1.18% of 38,463 logic cells). Half of the
       core is macro, so a few squares without logic take the share below
       1%.
     - minor
     - Spare squares of 25.92 um, which bound the farthest logic cell at
       36.7 um.
     - floorplan check on S0 (611 spares, 1.58% of the final logic cells,
       farthest logic cell 24.9 um, run r14)
   * - CD-4
     - The plan counted a ninth level as 70 minutes of release work. A layout
       build, one sign-off of 60 to 80 minutes and two DRC draws of 30 to 40
       minutes add about 35 minutes, which brings the release run to about
       4 h 50 min at five steps at a time.
     - minor
     - The figure is corrected. The run must still end by itself in one
       session.
     - run r15: make release of all nine levels in a fresh clone of
       bfd13d3 ended by itself after 4 h 44 min (17,016 s), 28 minutes
       more than release 1.3's eight levels (r12), with every step passed
   * - LP-1
     - The first power goal could be met without gating on the select.
       Gating by busy phase leaves about 15.5 mW of the 29.6 mW of macro
       clock power (A0 about 62.4 mW, 82% of release 1.3), while gating each
       macro on its select leaves about 6.7 mW.
     - serious
     - The goal is 75% of release 1.3's power: A0 at most 57.3 mW, B0 at
       most 57.2 mW, which busy-phase gating misses. The breakdown comes
       before any change. It measured each tag and map macro selected on
       34% to 36% of the workload's cycles, not 28%, because the walks come
       in as 6,983 updates and the unload scan holds every select for its
       1,805 cycles.
     - the breakdown of release 1.3 and each fix's gain, and the power goal
       in sign-off of both LP levels (run r16)
   * - LP-2
     - A gate hung where the macro's buffer hangs makes the macro clock about
       75 ps later, which fails the tag-to-compare path and takes about
       40 ps of hold from the 1,376 macro input pins at FF.
     - serious
     - The gate is hung on the tree net that gives the macro the registers'
       mean arrival less the lead, with the BUFx12f kept after it, and the
       two stand together beside the net or the macro.
     - make lp-macro-paths-a0 (and b0): macro arrivals, tag-to-compare and
       macro-input hold at placement, after the tree and on the final
       extraction, and sign-off timing (run r16)
   * - LP-3
     - Enables formed a cycle ahead from the compare result or the intake's
       compares, or from the prefetch grants, would put the gates' checks on
       the slowest paths, since a gate samples 60 to 90 ps earlier than a
       flop beside it.
     - serious
     - Each macro gate's enable is its select. The register gates take
       enables from flops that every load implies, and no enable contains a
       grant or an intake compare.
     - the clock gating checks at SS in sign-off timing, the assertions at
       each gate with a planted wrong enable, and the proof of the register
       gates' enables with its planted failure (run r16)
   * - LP-4
     - Post-route leakage recovery would gain almost nothing. At TT and
       25 C the logic leaks about 0.1 mW, and re-timing a routed layout at
       thin setup and hold margins risks both.
     - minor
     - The step is dropped.
     - the breakdown: the logic of LP A0 leaks well under 0.1 mW at TT
       (run r16)
   * - LP-5
     - The release run's fallback had no reference hashes and would still
       sign off every level. Eleven full sign-offs take about 5 h 45 min.
     - serious
     - The LP-only steps are switched by the stepping's settings. The
       release run signs off the LP levels, rebuilds every earlier level and
       compares its final DEF and GDS with hashes from a fresh-clone build
       of release 1.4 (flow/v1_4_outputs.sha256, make release-hashes) and its
       views with the committed ones. A level that differs is signed off in
       full. GDS files are written without dates, so that the comparison is
       exact.
     - the identity check, seen failing on a changed hash, DEF and view
       (make identity-check-planted), and the release run r17, which found
       all nine earlier levels identical and ended by itself after 1 h 40
       min
