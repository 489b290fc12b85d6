r11: release 1.3, the metal-only ECO
====================================

Release 1.3 discards surplus link beats after they are counted and sets ID
version 2, in metal on the fast grade's final layouts (doc/eco2.rst). This
record covers the netlist, the ECO as built, its checks, and one sign-off run
of each new level with --record. Excerpts are in runs/r11.

Netlist
-------

eco/eco2.patch changes three RTL lines (the cursor's read term, the
registered acknowledgement and the ID value). Synthesis of the release 1.3
copy with the fast grade's unchanged script and constraints gave 31,752 cells
(8,657 registers, area 16,041 um2; sign-off's size check counts 31,742). This
netlist is files.synth of both new levels.

A first version of the write-side change gated the registered acknowledgement
after its flop with writes_out != 0. That needs a 12-bit zero test, which the
netlist does not hold as one net (save_done's test is folded with desc_sent
and rec_out_q), so it would have cost three spare gates. The change as built
gates the flop's input on its reset term with writes_left == 0, a net that
the acknowledgement check already has (_54852_), for one NOR2. Both versions
give the same outputs. The first was synthesized once (32,052 cells) and
replaced before any layout work.

The ECO
-------

scripts/eco2_patch.py located each point in both fast netlists by the cells
that synthesis named and checked their connections, then took the nearest
free spare of each kind. Before choosing, we read the SS and FF slack of
every candidate net on release 1.2's layout with sign-off's parasitics: the
read term's active input had +143.6 ps at SS, the read count's zero test
+124.3 ps on its unbuffered net and +308.1 ps on the copy that the read check
takes (chosen), and the write count's zero test +127.6 ps. Every spare used is
an RVT gate of the sets placed at stitching.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - spare gates used (NOR2, OR2, NOR2, INV, AND2)
     - 5
     - 5
   * - farthest pin a spare drives
     - 33.4 um (OR2 to _54855_)
     - 26.3 um (AND2 to _37143_)
   * - unused spares left (floorplan check, at least 1% of logic cells)
     - 437, 1.14%
     - 489, 1.27%
   * - nets opened (new, pins changed)
     - 16 (5, 11)
     - 16 (5, 11)
   * - router violations routing the opened nets, other nets held
     - 0
     - 0
   * - nets changed otherwise (net comparison)
     - 0
     - 0
   * - layers whose shapes changed
     - M2 to M7, V1 to V6
     - M2 to M7, V1 to V6

The routing session held 40,619 nets (A0) and 40,740 (B0) as special wiring
and took about 15 s. The ECO netlists are proved equal to the release 1.3 RTL
(make eco2-equiv-a0 and -b0, about 20 s each), and the release 1.2 netlist
fails the same proof, as it should.

Slack through the rewired pins, on the flow's own extraction with the
functional constraints, before and after (ps, runs/r11/timing_a0.txt and
timing_b0.txt; doc/eco2.rst has the full table):

.. list-table::
   :header-rows: 1

   * - pin
     - A0 setup SS
     - A0 hold FF
     - B0 setup SS
     - B0 hold FF
   * - _49829_ B (read term)
     - 276.6 to 237.8
     - 85.3 to 87.6
     - 344.9 to 306.3
     - 82.7 to 87.4
   * - _54855_ B (acknowledgement term)
     - 572.8 to 507.6
     - 62.8 to 78.6
     - 575.4 to 499.7
     - 64.4 to 79.3
   * - _54986_ A (ack_seen reset term)
     - 618.5 to 354.9
     - 66.5 to 79.5
     - 621.2 to 285.8
     - 78.5 to 63.6
   * - _37143_ A1 (ID bit 1)
     - 324.0 to 295.8
     - 57.8 to 62.7
     - 336.1 to 307.9
     - 59.3 to 55.7

The same extraction reads the whole layout's hold at FF as -31.6 ps (A0) and
-21.3 ps (B0), before and after alike, where sign-off reads +1.5 and +2.1 ps.
It loads both corners in one session, so we take only its differences, which
are none, and judge hold by sign-off.

Sign-off
--------

One run of each new level with --record (SIGNOFF_JOBS 6, both runs side by
side): SIGNOFF PASS for both, 31 checks passed, with antenna, levels and
record not applicable (the record was written). A0 took 2,479 s and B0
2,202 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ifr_a0_fast_eco2
     - ifr_b0_fast_eco2
   * - setup at SS / hold at FF / hold at SS
     - +22.4 / +1.5 / +14.4 ps
     - +11.6 / +2.1 / +10.0 ps
   * - frozen: base layers, pins, pin order, outline, V7, M8, V8, M9
     - 0 changes each
     - 0 changes each
   * - cells added, removed, moved, resized; nets rerouted (at most 100)
     - 0, 0, 0, 0; 16
     - 0, 0, 0, 0; 16
   * - power, IR drop
     - 76.5 mW, 1.91%
     - 76.2 mW, 1.21%
   * - clock slew at TT, port registers from the mean arrival
     - 26.8 ps, 29.7 ps
     - 33.4 ps, 21.1 ps
   * - bench (12 runs of the copy, 5 of the surplus beat bench)
     - 16 of 16 items
     - 16 of 16 items
   * - faults (table write late, write wrap, read wrap)
     - 3 of 3 caught
     - 3 of 3 caught
   * - gate-level simulation (copy's bench on synthesized and ECO netlists)
     - 24 of 24
     - 24 of 24

Setup and hold equal release 1.2's to the tenth of a ps, so the change spent
none of A0's +1.5 ps of hold at FF on the AXI4-Lite write data inputs. The own
checks passed on both ECO layouts: floorplan with spares, pins against release
1.2 and fast A0 against fast B0, clock report, scan shift of all eight
chains, grant report (one level of logic, no hold buffer on a shared
segment, grant paths as release 1.2's), Vt mix (SLVT 5.7% of the 1.3 netlist,
5.4% and 4.4% of the final ones), and the net comparison.

Bench
-----

The copy's bench passed its twelve runs, and the surplus beat bench its five
(runs/r11/surplus_bench.txt). On release 1.2's RTL with its ID check set to
version 1, four of the five fail at the surplus-beat checks and lost_record
passes, since its outcome is unchanged (runs/r11/surplus_bench_on_1_2.txt).

What failed or went unchecked
-----------------------------

- Mutants: one new survivor, reading stuck at 0 in the acknowledgement term.
  By our reasoning it changes no output in any state the engine reaches, but
  this is not proved (doc/verification.rst, Release 1.3).
- The surplus beat bench was not run at gate level.
- DRC is judged on sampled windows, as for every level. The further draws of
  the new levels come with the release run.
- The SRAMs' Liberty stays typical-only.
