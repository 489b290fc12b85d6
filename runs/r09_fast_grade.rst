r09: release 1.2, the fast grade
================================

The fast grade is release 1.1's function at clk 0.909 ns and aclk 1.818 ns,
in each revision's released outline with every released pin (doc/spec.rst,
Fast grade). This record covers the first fast synthesis, the layout
attempts and the sign-off runs that recorded the two fast levels. Figures
are SS setup and FF hold in ps. "Flow" figures are the stage logs' own
estimates (placement parasitics before the tree, the router's extraction
after it), and "sign-off" figures are from the sign-off command.

Synthesis
---------

The first synthesis of release 1.1's RTL for 0.909 ns gave 31,996 cells
(8,657 registers, area 16,026 um2). Its estimate missed the clock by 66 ps,
with walk port paths as the latest, which placement did not confirm. A
trial at high effort kept the medium build and gave the same netlist
(tools/README.rst, Fast grade), so the script is unchanged. The netlist of
the last attempt, with eco/fast1.patch, has 31,558 cells and 8,657
registers.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - A0
     - B0
   * - 0: released flow and floorplan, 1.1 RTL without a patch
     - placed -73.7 (TNS -1,753), tree +20.8, global route +12.5, routed
       +10.8 / +3.9 (flow); 49% utilized
     - not built on this netlist
   * - 0b: B0 on a first draft of the grant patch, hold repaired as in
       release 1.0
     -
     - routed +11.7 / +3.9 (flow), 52%; the grant report found hold
       buffers on segments of 99 and 38 registers
   * - 1: grant patch (draft 1), placement-stage repair, hold repair on
       grant branches only, spare cells
     - placed -100.4 before repair, +34.4 after; routed +30.8 / +4.8
       (flow); sign-off +35.7 / +4.2, power 76.2 mW, every check but the
       record and the views (not yet made) passed; 50%
     - placed -143.1 before repair, +51.8 after; routed +15.6 / +2.3
       (flow); 52%
   * - 2: grant patch as released (each lane's take registered), the rest
       as in 1
     - placed -60.9 before repair, +28.9 after; tree +2.2, global route
       +13.4, routed +14.7 / +2.3 (flow); 49.5% final
     - placed -95.4 before repair, +34.9 after; tree +3.6, global route
       +5.7, routed +10.2 / +2.8 (flow); 52.0% final

What changed and why:

- Attempt 0 showed what the shorter period does to the released flow. At
  placement about 70 endpoints missed, on deep logic: the memory interface's beat
  counts (u_mem_if.drop_beats through an AND5x1 at a 265 ps slew, -73.7;
  u_mem_if.count to after_keeps, 20 levels, -67.2), the AXI4-Lite write
  strobes into the configuration counters (u_axil.csr_wstrb to
  u_csr.g_counter, an aclk to clk crossing, -71.2), the expander's open
  lines (-53.2) and cmd_ready (-48.1). Repair after the tree closed them
  all. The grant report failed: the grants reached their registers through
  two to five levels of logic, and a hold buffer (hold7070) sat on a
  segment shared by 47 registers.
- Attempt 1 answered each of these. The placed paths are repaired at the
  end of placement for the fast grade (flow/stitch.tcl), so that placed
  timing is within 45 ps before the tree. In attempt 2 that repair resized
  14,134 cells of A0 (10,413 of them to another threshold) and added 504
  buffers while removing 374; on B0 15,879 (11,379) and 1,063 against 932. The grant
  patch prepares both next values of every lane register from flops. Hold
  repair holds every net of a grant's cone that feeds more than one
  register (flow/fast.tcl), which in attempt 0b had taken hold buffers on
  the shared segments. The spare sets went in after stitching.
- Attempt 2 removed the one register that draft 1 left two levels deep, the
  count pulse prefetch_q, whose bit 0 is the parity of both lanes' takes.
  Each lane's take is now registered and the count formed after the flops.

The floorplan is release 1.0's. No path or congestion estimate gave a reason
to move a macro: the csr_wstrb path, the one whose units sat apart, closed
with placement repair, and no global route overflowed.

Congestion at placement
-----------------------

From ``make fast-congestion-a0`` and ``-b0`` on the placed layouts of
attempt 1 (attempt 0 for A0 in brackets), M2 to M7:

.. list-table::
   :header-rows: 1

   * - estimate
     - A0
     - B0
   * - wire density (RUDY), largest tile
     - 56.4% (57.1%)
     - 66.5%
   * - pin density, largest tile
     - 30.6 /um2 (32.2)
     - 32.9 /um2
   * - global-route usage, largest gcell
     - 95.9% (95.9%)
     - 95.8%
   * - gcells with overflow
     - 0 (3 tracks over on M6 in three gcells)
     - 0

Grant paths
-----------

From the grant report (``make fast-grant-report-a0``, -b0) on the final
layouts of attempt 2, with the views' extraction, grant at 591 ps and at the
released 650 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - register inputs reached, levels of logic
     - 98 and 98, all at one level
     - 98 and 98, all at one level
   * - hold buffers on grant branches, on shared segments
     - 42, none
     - 198, none
   * - setup at SS, pf_l0_grant / pf_l1_grant, grant at 591 ps
     - +21.7 / +40.1
     - +13.0 / +10.2
   * - the same with the grant at 650 ps
     - -37.6 / -19.1
     - -48.7 / -51.4
   * - hold at FF
     - +17.1 / +6.0
     - +23.9 / +24.5

With a neighbour that does not speed up and keeps the grant at 650 ps, the
block misses by up to 51 ps, so both grades need the fast grade's budget.

Macro paths
-----------

Worst setup at SS from each macro of A0 (attempt 2, views' extraction): the
tag macros to the table's and the unloader's compare registers have +47.4
to +80.5 ps, the map macros +376 to +401 ps, the read buffer +398 ps and the
write buffer +583 ps. Paths into the macros have +40.4 ps (read buffer) and
more.

Sign-off
--------

One sign-off run of each fast level with --record, on the layouts of
attempt 2 (runs/r09/ifr_a0_fast_signoff.txt, ifr_b0_fast_signoff.txt). Both
gave SIGNOFF PASS with 30 checks passed, the faults check included.

.. list-table::
   :header-rows: 1

   * - figure
     - ifr_a0_fast
     - ifr_b0_fast
   * - setup at SS, and its worst path
     - +22.3 ps, u_axil.csr_write to u_csr.g_counter[1].count_value[28]
     - +11.6 ps, pf_l1_grant to u_pf_port.out_request[1][0]
   * - hold at FF, and at SS
     - +1.5 ps (s_axi_wdata[4] to u_axil.csr_wdata[4]), +14.3 ps
     - +2.1 ps, +10.0 ps
   * - shift mode at 100 MHz, setup
     - +892 ps
     - +879 ps
   * - clock slew at TT (limit 60 ps), port registers from the mean
       arrival at SS (sign-off limit 45.5 ps)
     - 26.8 ps, 29.7 ps
     - 33.4 ps, 21.1 ps
   * - static IR drop (limit 3%), VDD and VSS
     - 1.91%, 1.31%
     - 1.21%, 1.10%
   * - power of the workload at TT (macros 68.3 mW)
     - 76.5 mW
     - 76.2 mW
   * - utilization (sign-off placement)
     - 49.5%
     - 52.0%
   * - logic cells (size check at most 93,000; setting 62,000)
     - 31,485
     - 31,485
   * - rtl check
     - 8,626 of 8,656 registers proved; the same 30 population-count
       points as release 1.0 rest on random cycles
     - the same
   * - coverage (own bench), mutants (all, control)
     - 100% lines and branches; 28 of 30, 19 of 20
     - the same
   * - fault table_write_late
     - caught by the bench
     - caught by the bench

The mutants that survive are release 1.0's (u_wbuf.write_turn, the pacer's
allowance, u_table.clear_set). Sign-off notes that the fast design file still
names constraints/flow.sdc as its flow constraints, since make changes only
its clocks; the sign-off modes name the fast constraints.

Spare cells, Vt and utilization
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - spare cells (sets of 13), share of logic cells at placement and
       final
     - 442 (34), 1.29% and 1.15%
     - 494 (38), 1.45% and 1.28%
   * - farthest logic cell from a set (bound 42.8 um), placed and final
     - 26.8 and 28.1 um
     - 23.3 and 23.9 um
   * - utilization, placed and final, spare cells included (limits 50% /
       53.2% A0, 56% B0)
     - 48.3% and 49.5%
     - 50.8% and 52.0%
   * - SLVT share, final netlist (synthesized netlist 5.6%)
     - 5.4% of 39,195 cells
     - 4.4% of 39,367 cells
   * - port registers from the mean clock arrival (limit 30 ps)
     - 29.6 ps
     - 21.9 ps

The floorplan check failed on a placed fast A0 without spares (0 spare
cells) and on released A0 under the fast bounds, and its distance judge
failed alone on a B0 with the sets of the two west columns deleted (87.4 um).
Its chain walk first stopped on placed fast B0's chain 7, where the
placement repair had put four buffers in a row between two flops; it now
follows up to six.

Not checked or open
-------------------

- The claim that the fast netlist does release 1.1's function rests on two
  proofs (the fast netlist against the fast RTL, and ifr_pf_port against
  release 1.1's); a run straight against release 1.1's RTL gave no answer.
- The grant select's one level depends on how synthesis maps the patched
  RTL; the grant report judges it on every layout.
- The spare flops are not on the clock tree or the scan chains until a fix
  uses them.
