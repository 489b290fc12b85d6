Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row is a case that failed on the plan, with
the fix now in the specification and the test or run that covers it. Bench
runs are named by their plusargs (doc/verification.rst). A second reading of
the plan gave the rows marked R2, and a review of the specification after the
changes to the resume path and the outline gave the rows marked R3.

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
