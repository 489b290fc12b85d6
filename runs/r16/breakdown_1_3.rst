r16: where release 1.3's fast A0 power goes
===========================================

Before the LP stepping changes any clocking, we broke release 1.3's fast A0
power down by group, unit and macro, counted how often each macro is
selected on the workload, and measured the power of an idle engine on the
routed layout. B0 was run the same way where it cost little. Nothing in the
design, the flow or the locked bench was changed.

The sign-off run behind the figures
-----------------------------------

build/signoff/ifr_a0_fast_eco2 is the output of the run of r11 (``signoff
run signoff/ifr_a0_fast_eco2.toml --record``). Its report.json gives
power_mw = 76.46305 mW, which runs/signoff.csv holds as 76.463 mW, and its
record check says "14 figures were written to runs/signoff.csv, not
compared", which only a --record run writes. Its power check took 1,512.7 s,
as r11's excerpt gives (1513 s), and it was not a --release run. All 49
input hashes in report.json match the files now in build. The release runs
r12 and r15 gave the same 76.463 mW from fresh clones. The folder's figure
is the committed one. B0's folder is r11's B0 run in the same way (76.2446
mW, 49 of 49 inputs unchanged).

How power_mw is formed
----------------------

- The bench's workload run (``+test=workload``) is simulated on the final
  netlist from a random start, and every pin's toggle rate and duty over
  the whole run (27,545.7 ns, no [power] window) is set on the layout
  (activity/activity.tcl). The bench's half-period delay of 0.4545 ns
  rounds to its 1 ps precision, so that run clocks clk at 0.910 ns (30,269
  periods in activity/run.log), within the check's 1%.
- Each instance's power comes from the TT Liberty of the three Vt flavours
  and the macros' typical views, with the sign-off's own TT extraction and
  the SDC's drivers and loads (power/instances.tsv). Glitches are not
  counted.
- power_mw is the sum of every instance's power plus the limits'
  ``macro_mw`` for every macro instance, whatever the macro does: 2.75 mW
  for each fakeram_256x64 and 4.4 mW for each fakeram_256x128 and
  fakeram7_64x256, 37.4 mW for the ten. macro_power_mw includes that term.

scripts/power_breakdown.py rebuilds every figure from the folder and fails
if any sum misses its report.json figure by more than 0.001 mW. All of them
met it on both levels.

Breakdown by group
------------------

.. list-table:: A0, r11's sign-off run (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - macro, Liberty
     - 10
     - 29.614
     - 0.028
     - 1.289
     - 30.932
   * - macro, full-rate term of the limits
     -
     -
     -
     -
     - 37.400
   * - clock
     - 716
     - 1.075
     - 1.685
     - 0.002
     - 2.763
   * - sequential
     - 8,691
     - 4.545
     - 0.059
     - 0.012
     - 4.616
   * - combinational
     - 29,788
     - 0.216
     - 0.499
     - 0.038
     - 0.753
   * - total (power_mw)
     -
     - 35.451
     - 2.271
     - 1.341
     - 76.463

The macros take 68.33 mW. Of their 29.61 mW of internal power, all but a
few microwatts is the clock pin's 1.345 pJ a transition, 2.96 mW a macro on
a free-running clock whether or not it is selected. The logic draws 8.13 mW.
B0 gives 30.936, 2.559, 4.615 and 0.735 mW for the four groups (76.245 mW in
all).

The classes are these:

- macro: a master named fakeram*.
- clock: a buffer or inverter (BUF*, INV*, CKINV*, HB*) whose input, or a
  clock gate (ICG*) whose CLK, is on a net reached from the clk or aclk port
  through such cells. On A0 these are the 669 tree buffers, the ten macro
  clock buffers, 11 aclk matching buffers and the 26 clock gates.
- sequential: every other flop or latch (DFF*, SDF*, DHL*, DLL*).
- combinational: every other cell, ties and spare gates included. Fill and
  tap draw nothing.

Breakdown by unit
-----------------

Flops, clock gates and macros carry the unit in their flat names
(``u_mem_if.``...). Synthesis named most gates by number, so a gate without a
unit is shared evenly between the units of the named cells that its output
cone reaches through unnamed logic, or else of its input cone. The clock
tree's buffers form their own rows.

.. list-table:: A0 logic by unit, macros apart (mW)
   :header-rows: 1

   * - unit
     - sequential
     - combinational
     - clock gates
     - total
   * - u_mem_if
     - 1.847
     - 0.057
     - 0.000
     - 1.903
   * - u_rbuf
     - 0.785
     - 0.023
     - 0.000
     - 0.809
   * - u_coalesce
     - 0.405
     - 0.131
     - 0.004
     - 0.541
   * - u_pf_port
     - 0.392
     - 0.047
     - 0.000
     - 0.439
   * - u_table
     - 0.110
     - 0.240
     - 0.001
     - 0.352
   * - u_expand
     - 0.191
     - 0.076
     - 0.002
     - 0.269
   * - u_csr
     - 0.221
     - 0.018
     - 0.007
     - 0.246
   * - u_ctrl
     - 0.223
     - 0.009
     - 0.000
     - 0.232
   * - u_intake
     - 0.113
     - 0.065
     - 0.002
     - 0.179
   * - u_pack
     - 0.143
     - 0.016
     - 0.002
     - 0.162
   * - u_unload, u_axil, u_wbuf, u_pacer, synchronizers
     - 0.184
     - 0.070
     - 0.001
     - 0.256
   * - clock tree, the ten macro branch buffers
     -
     -
     -
     - 0.204
   * - clock tree, the other 680 buffers and inverters
     -
     -
     -
     - 2.539
   * - total logic
     -
     -
     -
     - 8.131

The memory interface's and the read buffer's registers lead the logic. Most
of a flop's power here is its clock pin, so these are the candidates for
register clock gates, together with the prefetch port (whose grant-steered
flops may not be gated on the grant).

.. list-table:: A0 macros (mW; ce high: share of the workload from the sign-off's activity on ce_in)
   :header-rows: 1

   * - macro
     - Liberty
     - full-rate term
     - total
     - ce high
   * - tag, ways 0 to 3 (each)
     - 3.094 to 3.098
     - 2.75
     - 5.844 to 5.848
     - 35.74, 35.92, 36.16, 34.75%
   * - map, ways 0 to 3 (each)
     - 3.092 to 3.095
     - 4.4
     - 7.492 to 7.495
     - 34.90, 35.08, 35.32, 33.90%
   * - write buffer
     - 3.090
     - 4.4
     - 7.490
     - 4.55%
   * - read buffer
     - 3.085
     - 4.4
     - 7.485
     - 0.36%

Macro select shares
-------------------

tests/power/ifr_select_count.sv is bound into the three SRAM wrappers and
the table, and counts the clk edges on which each ce is high during the
workload run of release 1.3's sources (``make select-shares``, the locked
bench unchanged, ``+test=workload +period_ns=0.909``). The run had 30,270
clk edges and ended in BENCH PASS.

.. list-table:: Selected edges on the workload, RTL count against the sign-off's activity and the plan
   :header-rows: 1

   * - macro
     - selected edges
     - share
     - ce duty in the sign-off's activity
     - plan (review row LP-1)
   * - tag, way 0 / 1 / 2 / 3
     - 10,819 / 10,874 / 10,947 / 10,519
     - 35.7 / 35.9 / 36.2 / 34.8%
     - 35.74 / 35.92 / 36.16 / 34.75%
     - about 28%
   * - map, way 0 / 1 / 2 / 3
     - 10,563 / 10,618 / 10,691 / 10,263
     - 34.9 / 35.1 / 35.3 / 33.9%
     - 34.90 / 35.08 / 35.32 / 33.90%
     - about 28%
   * - write buffer
     - 1,376
     - 4.55%
     - 4.55%
     - about 5%
   * - read buffer
     - 108
     - 0.36%
     - 0.36%
     - under 1%

The sign-off's duty on each ce_in pin agrees with the RTL count to the
second decimal, because the gate-level workload is the same cycle for cycle.
The buffers match the plan. The table macros are selected about 35% of the
time, not 28%, for two reasons that the table's counts show:

- The walks deliver the 16,384 lines in 6,983 updates (2.35 lines an
  update), where the plan assumed about 5,500. Each update reads all eight
  macros and writes one tag and one map (1,475 to 1,903 writes a way).
- The unloader's scan holds ce on all eight macros for all 1,805 of its
  cycles: 256 set reads, 1,024 cycles that each hand one entry to the packer
  (the last of a set also writes the cleared tag word), and 525 cycles in
  which the entry register is full and the scan waits. The plan counted
  1,280. In the hand-over and waiting cycles the macros read the same set
  again, so a select limited to the read and clear cycles would give the
  same data; this was not tried.

With the tag clear after reset (256 cycles, tags only), a tag is selected on
6,983 + its writes + 256 + 1,805 edges. Gating each macro's clock on its
select would therefore leave about 8.5 mW of macro clock power, not the
plan's 6.7 mW, and put A0 near 55.3 mW against the 57.3 mW goal if nothing
else moved. That is an estimate from these shares, not a run.

Idle power
----------

scripts/idle_power.tcl, run by ``make idle-power-LEVEL`` (for example
``idle-power-a0-fast-eco2``, and ``idle-power-a0-lp`` once build/lp holds
the LP layouts), gives the power of an engine after reset with no command
and the AXI4-Lite port quiet:

- The level's final netlist (build/eco2/ifr_a0/final.v) is simulated with
  the kit's cell models and our macro models from a random start (seed 1),
  clk at exactly 909 ps and aclk divided by two (tests/power/ifr_idle_tb.sv).
  Both resets are held for 16 clk cycles, the tag clear runs, and cmd_ready
  rises at clk edge 277.
- After 64 more cycles, every net of the engine is dumped for 2,000 clk
  cycles (308.6 to 2,126.6 ns). The testbench fails if cmd_ready falls or any
  request, prefetch, AXI4-Lite response or command event leaves the engine
  in the window.
- The router's session reads the final layout (build/eco2/ifr_a0/final.odb),
  the TT Liberty of the three flavours and the macros' typical views, the
  fast functional constraints, the sign-off's TT extraction of the level
  (parasitics/TT.spef), and the activity file. Pins on clock nets that no
  gate interrupts take the constraints' clock, which the script checks
  against the simulated clk period (within 1%). Every other pin takes the
  simulation's activity. The script fails below 95% of pins with a known
  activity, on any register clock pin without one, and on a missing input.
- It reports the design's own power and, separately, that power plus the
  limits' full-rate term (37.4 mW), which the limits add whatever the engine
  does.

.. list-table:: Idle power against the workload (mW)
   :header-rows: 1

   * - A0
     - workload, r11
     - idle, seed 1
   * - macros, Liberty
     - 30.932
     - 30.882
   * - clock
     - 2.763
     - 2.28
   * - sequential
     - 4.616
     - 3.78
   * - combinational
     - 0.753
     - 0.045
   * - design's own power
     - 39.063
     - 36.991
   * - with the limits' full-rate macro term
     - 76.463
     - 74.391

B0 idles at 36.884 mW (74.284 mW with the term). A0 from seed 2 gave 37.061
mW, because the flops' clock pin energy depends on the state that the random
start leaves in the registers without reset. An idle engine thus draws 95% of
its own workload power (97% with the term): the macro clock pins and the
flops' clock pins do not stop. A first trial from an unknown start, which counts an unknown flop as
low, gave 0.42 mW less sequential power, so the run starts from random
states. The project's own extraction (views/ifr_engine.spef) in place of the
sign-off's gave 0.04 mW more clock switching on a 50-cycle trial.

The random start uses a simulator recipe of its own
(``simulate_gates_random``, tools/power.mk), kept out of tools/tools.mk
because every synthesis stamp hashes that file.

What was run
------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - result
   * - make power-breakdown-a0-fast-eco2
     - 11 s
     - tables above, every sum within 0.001 mW
   * - make power-breakdown-b0-fast-eco2
     - 19 s
     - every sum within 0.001 mW
   * - make power-breakdown-fault
     - 5 s
     - fails as planted on an instances.tsv cut at 20 MB: "instances.tsv:395247:
       1 fields where the header has 6"
   * - make select-shares
     - 5 s
     - BENCH PASS, ten select counts
   * - make idle-power-a0-fast-eco2
     - 34 s (simulation 12 s, power 20 s)
     - 36.991 mW, 74.391 mW with the term
   * - make idle-power-a0-fast-eco2 IDLE_SEED=2
     - 34 s
     - 37.061 mW
   * - make idle-power-b0-fast-eco2
     - 34 s
     - 36.884 mW, 74.284 mW with the term
   * - make idle-power-fault-a0-fast-eco2
     - 24 s
     - fails as planted, with the activity read one scope too high: "activity
       is known on 2.1% of the pins (at least 95%) and 2870 of 8701 clock
       pins"
   * - make idle-power-a0-fast-eco2 IDLE_SPEF=.../missing.spef, and the
       session alone on the same path
     - 2 s
     - fails: "no .../missing.spef", and "IDLE_SPEF ... does not exist"

What was not checked
--------------------

- The idle script ran on LP A0 after its sign-off (main record of r16), not
  on LP B0.
- Glitch power is left out of both figures, since both simulations run
  without delays.
- The idle window starts after the tag clear; the reset and the 256 clear
  cycles are not in it.
- The unit shares of unnamed gates follow the cone rule above, which is a
  convention. Only the group totals are checked against the sign-off.
- The macro figures rest on the kit's typical-only views, which charge
  1.345 pJ on every clock transition. On a real memory a deselected edge
  costs far less, so the figures are estimates.
- The breakdown reads the sign-off's own files (power/instances.tsv,
  activity/activity.tcl, layout/final.v) as sign-off 1.6d writes them.
