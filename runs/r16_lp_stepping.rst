r16: release 1.5, the power-recovered stepping LP
=================================================

LP is release 1.3 with its macro clocks and four wide registers gated,
synthesized again and laid out in the fast grade's outlines as the levels
ifr_a0_lp and ifr_b0_lp (doc/spec.rst, Power-recovered stepping LP). This
record covers the breakdown of release 1.3's power, the two fixes and what
each gained, the layout attempts, the paths around the macros, and one
sign-off of each LP level with --record. Figures are SS setup and FF hold in
ps. "Flow" figures are the stage logs' estimates, "sign-off" figures the
sign-off command's. Power is power_mw of the sign-off's power check: the
bench's workload run on the final netlist at TT, with the limits' full-rate
macro term (37.4 mW) added. Three pieces of work are recorded apart:

- runs/r16/breakdown_1_3.rst: where release 1.3's fast A0 power goes, the
  macro select shares, and the idle power script.
- runs/r16/survivors.rst: the three mutant survivors of release 1.0.
- runs/r16/identity.rst: the reference hashes of release 1.4 and the
  identity check of the release run.

Where the power goes
--------------------

Of release 1.3's 76.463 mW on A0 (sign-off run of r11), 37.4 mW is the
limits' full-rate macro term and 29.6 mW the macros' clock pins, 1.345 pJ on
every edge of a free-running clock. The logic takes 8.1 mW, of which 4.6 mW
is flops and 2.8 mW the clock tree. Logic leakage at TT is 0.05 mW.

Each tag and map macro is selected on 33.9% to 36.2% of the workload's
30,270 clk edges, the write buffer on 4.55% and the read buffer on 0.36%.
The plan (review row LP-1) estimated about 28%, 5% and under 1%. The tags
and maps are higher because the walks come in as 6,983 updates and not about
5,500, and because the unload scan holds every table select for all 1,805 of
its cycles, 525 of them waiting on a full entry register. The sign-off's
activity on each ce_in pin agrees with the RTL count to the second decimal.

Six 256-bit registers lead the flops: stage_data, mem_req_data, fill_data
and queue1_data of the memory interface, and spare_data and rec_data of the
read buffer, 0.34 mW each, clocked on every cycle. The first, third, fourth
and fifth load only on cycles that flops announce, so they take exact gates.
mem_req_data and rec_data load on nearly every idle cycle, so a gate there
would need an enable that depends on the data and was not tried.

Fixes and their gains
---------------------

.. list-table:: Power by group on A0 (mW)
   :header-rows: 1

   * - group
     - release 1.3 (r11)
     - macro gates (trial)
     - macro and register gates (LP sign-off)
   * - macros, Liberty
     - 30.932
     - 9.844
     - 9.845
   * - clock
     - 2.763
     - 2.650
     - 2.128
   * - sequential
     - 4.616
     - 4.608
     - 3.545
   * - combinational
     - 0.753
     - 0.734
     - 0.786
   * - limits' full-rate macro term
     - 37.400
     - 37.400
     - 37.400
   * - power_mw (goal at most 57.3)
     - 76.463
     - 55.235
     - 53.704

.. list-table:: power_mw on B0 (mW, goal at most 57.2)
   :header-rows: 1

   * - release 1.3 (r11)
     - macro gates (trial)
     - macro and register gates (LP sign-off)
   * - 76.245
     - 54.864
     - 53.840

- Macro clock gates gained 21.23 mW on A0 and 21.38 mW on B0. The macros'
  internal power fell from 29.61 to 8.53 mW, 1.01 to 1.08 mW for each tag
  and map macro and 0.01 and 0.14 mW for the buffers, as the select shares
  predict. The trial ran the power check alone (``signoff run ... --only
  power``) on the first LP layouts (netlist of commit 12bbb9f, macro gates
  only), copied to build/lp_fix1, through copies of the LP configurations
  that point there.
- Register clock gates gained a further 1.53 mW on A0 and 1.02 mW on B0,
  from the flops (4.61 to 3.55 mW) and the tree that drives them (2.65 to
  2.13 mW on A0). Their figures come from the final layouts, which also hold
  the flow changes of attempts 3 and 4 below, so the gain carries the noise
  of a new placement.

No post-route leakage recovery was run (review row LP-4): the LP logic leaks
0.06 mW at TT.

Idle power
----------

``make idle-power-LEVEL`` (runs/r16/breakdown_1_3.rst gives the method):
2,000 cycles after reset with no command and AXI4-Lite idle, on the final
layout and the sign-off's TT extraction.

.. list-table:: Idle power on A0 (mW)
   :header-rows: 1

   * - level
     - design's own power
     - with the limits' full-rate term
   * - ifr_a0_fast_eco2 (release 1.3)
     - 36.991
     - 74.391
   * - ifr_a0_lp
     - 5.358 (macros 1.289, all leakage; logic 4.069)
     - 42.758

An idle LP engine clocks no macro. What is left is the flops' clock pins
(2.48 mW), the tree (1.53 mW) and the macros' leakage.

What limits further gain
------------------------

Of LP A0's 53.7 mW, 37.4 mW is the full-rate macro power that the limits add
whatever the design does. The macros' clock pins still take 8.5 mW on the
edges that select them, and the flops' clock pins and the tree about 5.7 mW.
A select narrowed to the scan's read and clear cycles would save about
1.2 mW of macro clock power more, but the enable would no longer be the
select and would need a proof of its own, so it was not tried. On a real
memory a deselected clock edge costs far less than these views charge
(1.345 pJ for every edge), so there the macro gates would save mainly the
power of their clock branches.

Layout attempts
---------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed, and why
     - A0
     - B0
   * - 1
     - macro gates; gate and buffer hung on the tree net that gives the
       macro its aim
     - global route left one track over on 4 gcells at the south end of
       the spine between ways 2 and 3, setup +2.3, hold +2.1; stopped
     - routed: setup +3.3, hold +2.5, 0 router violations
   * - 1, A0 again (12bbb9f)
     - A0's spine foot band 6.48 um, since the placement estimate showed
       M6 over on 3 gcells there (wire density peak 61.9%, fast A0 56.8%)
     - placement estimate: no overflow, peak 56.7%; routed: setup +9.7,
       hold +2.6
     -
   * - 2 (d1b9c6b)
     - register gates added (netlist 32,360 cells)
     - routed: setup +9.3, hold +4.6; grant report failed: one register
       two levels of logic behind pf_l1_grant
     - routed: setup +3.1, hold +0.6; grant report failed: the same two
       levels, and a hold buffer before the grant's shared inverter (98
       registers)
   * - 3
     - the two-level grant select (an AND2 into an AO21 from synthesis)
       merged into one AO22 before placement; buffers on shared grant
       segments held during hold repair
     - global route stopped: setup repair had made the branch of an earlier
       hold buffer shared
     - routed: setup +15.6, hold +2.7
   * - 4 (08efd04)
     - a hold buffer that still drives a shared grant segment is taken out
       and hold repair runs again
     - routed: setup +17.2, hold +3.5; sign-off +22.2, +1.7
     - the same layout as attempt 3; sign-off +15.8, +3.2

The placement-stage repair took A0 from -106.1 to +51.8 ps and B0 from
-150.1 to +39.8 ps (fast A0 and B0: -60.9 to +28.9 and -95.4 to +34.9). Hold
repair after global routing added 2,160 buffers on A0 (1,321, then 839 once
the misplaced buffer was out) and 1,646 on B0. B0's rebuild with attempt
4's settings gave a final DEF byte-identical to attempt 3's.

Paths around the macros
-----------------------

``make lp-macro-paths-a0`` (and b0) reads each macro's clock arrival against
the registers' mean and the worst setup path at SS and hold path at FF of
each group, at placement (ideal clocks), after the tree (placement wires)
and on the final layout's extraction. The same script on release 1.3's A0
gives the comparison.

.. list-table:: Worst slack (ps), setup at SS / hold at FF
   :header-rows: 1

   * - group
     - 1.3 A0 final
     - LP A0 placed
     - LP A0 tree
     - LP A0 final
     - LP B0 final
   * - tag to compare
     - +47.4 / +170.5
     - +120.3 / +211.6
     - +97.1 / +175.8
     - +95.3 / +178.0
     - +74.9 / +171.4
   * - into tags and maps
     - +52.1 / +9.5
     - +126.2 / +0.5
     - +82.3 / +17.4
     - +116.0 / +17.8
     - +149.6 / +2.7
   * - into the buffers
     - +40.4 / +8.4
     - +152.3 / -1.9
     - +81.3 / +15.7
     - +103.7 / +15.8
     - +92.6 / +7.5
   * - macro gate enables (clock gating check)
     -
     - +265.3 / +114.8
     - +152.8 / +171.6
     - +142.4 / +168.2
     - +166.5 / +141.5
   * - register gate enables
     - +125.3 / +111.4
     - +388.4 / +55.0
     - +170.3 / +92.3
     - +176.4 / +96.9
     - +160.1 / +98.7

On the final layouts every macro is clocked 13 to 25 ps before the
registers' mean at SS on A0, and from 25 ps before to 10 ps after it on B0
(release 1.3 A0: 15 to 39 ps before). The hold into the macro inputs at
placement is judged with ideal clocks, before the lead exists, and repair
after the tree closes it. Sign-off timed the gates' checks in func at SS
with the rest (slack check passed).

Sign-off
--------

``signoff run signoff/ifr_a0_lp.toml -j 8 --record`` and the same for B0, on
the layouts of commit 08efd04, with the views that 1ba284b then committed:

::

   ifr_a0_lp: figures: power_mw=53.704 setup_slack_ns=0.022204 hold_slack_ns=0.001661 synth_cells=32350
   SIGNOFF PASS ifr_a0_lp: 30 passed; not applicable: frozen, antenna, levels, record
   ifr_b0_lp: figures: power_mw=53.84 setup_slack_ns=0.015773 hold_slack_ns=0.003195 synth_cells=32350
   SIGNOFF PASS ifr_b0_lp: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ifr_a0_lp
     - ifr_b0_lp
   * - hold at FF, and at SS
     - +1.7, +18.3
     - +3.2, +10.9
   * - IR drop (limit 3% per rail)
     - 1.19%
     - 1.12%
   * - clock slew at TT (limit 60 ps)
     - 33.0 ps
     - 26.3 ps
   * - port registers, worst from the mean arrival (limit 30 ps)
     - +19.6 ps
     - +20.5 ps
   * - SLVT of the final netlist (limit 35%)
     - 6.7%
     - 7.8%
   * - utilization final (A0 at most 53.2%, B0 56%)
     - 49.8%
     - 52.1%
   * - spare cells, farthest logic cell from a set (42.8 um)
     - 442 (1.09%), 29.4 um
     - 494 (1.25%), 27.3 um
   * - grant paths at 591 ps, pf_l0 / pf_l1
     - +41.1 / +51.9
     - +27.3 / +15.6
   * - the same at the released 650 ps
     - -22.9 / -12.1
     - -33.5 / -45.3
   * - grant: levels of logic, hold buffers on shared segments
     - one, none
     - one, none
   * - restore of a 16,384-line footprint (limit 8,400)
     - 8,304 cycles
     - 8,304 cycles
   * - coverage of lines and branches, mutants caught (all, control)
     - 100%, 99.83%, 28 of 30, 18 of 20
     - the same RTL

Synthesis of the LP copy gives 32,350 cells in the sign-off's count (32,360
in synthesis' own), against release 1.3's 31,742. The locked size setting is
unchanged.

Own checks on the final layouts, all passed: floorplan with spares and
utilization (placed and final), pins against each fast level and A0
against B0, the pin check failing on a copy with one pin moved by 0.144 um,
clock report, scan shift through all eight chains, Vt mix, grant report,
equivalence of each stitched netlist with the LP RTL, the gate assertion
failing on a planted enable, the gate proof and its planted failure, and the
locked bench on the LP sources. The four-state check runs in the release
run (make lp-xcheck).

What failed or went unchecked
-----------------------------

- The equivalence tool run of LP A0's stitched netlist against release 1.3's
  RTL ended NOT-EQUIVALENT at u_wbuf.u_sram.u_macro.clk, as it must, since
  the tool compares macros at their pins and LP gates their clocks
  (tools/logs/lp_equivalence.txt). The claim that LP does release 1.3's
  function rests on the bench runs, the gate-level runs, the gating
  assertions and the gate proofs (doc/verification.rst, Release 1.5).
- One branch of the LP RTL is never taken: the staging register's load
  condition inside its own gated block, whose gate opens only on that
  condition (ifr_mem_if.sv, if (landing)). Coverage passed at 99.83%.
- The fix-1 figures come from a run of the power check alone, not from a
  whole sign-off, on layouts that were not the final ones.
- Hold at FF on A0 is +1.7 ps, thinner than B0's.
- The LP levels' DRC is judged on sampled windows, as for every level; the
  release run adds two further draws of each.
- The idle power script ran on LP A0 only.
