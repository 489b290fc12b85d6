Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at SS for
setup and FF for hold, in ps, on the extracted layout for sign-off runs and on
the router's own estimate otherwise. Overflow is global route's, summed over
M2 to M7. DRC counts the sign-off deck's judged markers, or the router's
violations where no deck ran. Area is the standard cells' area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - revision
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - ecc5893 (flow)
     - A0, 259.2 um, 4 classes
     - sign-off
     - +37.6
     - 0
     - -0.4
     - 0
     - 0
     - 5,137
   * - r03
     - 2ce68cd
     - A0, 241.92 um
     - ECO
     - +11.8
     - 0
     - +3.6
     - 0
     - 0 (router)
     - 5,852
   * - r03
     - 2ce68cd
     - B0, 229.824 um
     - ECO
     - +32.1
     - 0
     - +2.8
     - 0
     - 0 (router)
     - not read
   * - r04
     - 63c4ddb
     - A0, 241.92 um
     - sign-off, PASS
     - +10.6
     - 0
     - +3.8
     - 0
     - 0
     - 5,852
   * - r04
     - 63c4ddb
     - B0, 229.824 um
     - sign-off, PASS
     - +41.8
     - 0
     - +1.9
     - 0
     - 0
     - 5,858
   * - r05
     - 881b0f1
     - A0, fresh clone
     - make signoff, PASS
     - +10.6
     - 0
     - +3.8
     - 0
     - 0
     - 5,852
   * - r05
     - 881b0f1
     - B0, fresh clone
     - make signoff, PASS
     - +41.8
     - 0
     - +1.9
     - 0
     - 0
     - 5,858
   * - r06
     - f493662 (v1.0)
     - A0, release 1.0
     - sign-off --release, PASS
     - +10.6
     - 0
     - +3.8
     - 0
     - 0 (142 of 400 windows over three draws)
     - 5,852
   * - r06
     - f493662 (v1.0)
     - B0, release 1.0
     - sign-off --release, PASS
     - +41.8
     - 0
     - +1.9
     - 0
     - 0 (137 of 368 windows over three draws)
     - 5,858
   * - r07
     - 6c80856
     - A0, release 1.1 ECO
     - sign-off --record, FAIL (clock slew 93.8 ps)
     - +10.8
     - 0
     - +3.8
     - not reported (incremental)
     - 0
     - 5,900
   * - r07
     - 6c80856
     - B0, release 1.1 ECO
     - sign-off --record, FAIL (clock slew 61.0 ps)
     - +39.9
     - 0
     - +2.0
     - not reported (incremental)
     - 0
     - 5,904
   * - r08
     - 616667b
     - A0, release 1.1 ECO
     - sign-off --record, PASS
     - +10.2
     - 0
     - +3.8
     - not reported (incremental)
     - 0
     - 5,895
   * - r08
     - 616667b
     - B0, release 1.1 ECO
     - sign-off --record, PASS
     - +29.0
     - 0
     - +1.9
     - not reported (incremental)
     - 0
     - 5,904
   * - r08
     - 616667b (v1.1)
     - A0, release 1.0
     - sign-off --release, PASS
     - +10.6
     - 0
     - +3.8
     - 0
     - 0 (142 of 400 windows over three draws)
     - 5,852
   * - r08
     - 616667b (v1.1)
     - B0, release 1.0
     - sign-off --release, PASS
     - +41.8
     - 0
     - +1.9
     - 0
     - 0 (137 of 368 windows over three draws)
     - 5,858
   * - r08
     - 616667b (v1.1)
     - A0, release 1.1 ECO
     - sign-off --release, PASS
     - +10.2
     - 0
     - +3.8
     - not reported (incremental)
     - 0 (142 of 400 windows over three draws)
     - 5,895
   * - r08
     - 616667b (v1.1)
     - B0, release 1.1 ECO
     - sign-off --release, PASS
     - +29.0
     - 0
     - +1.9
     - not reported (incremental)
     - 0 (137 of 368 windows over three draws)
     - 5,904
   * - r09
     - a152bae
     - A0, fast grade (0.909 ns), attempt 0 without patch
     - routed (flow estimate)
     - +10.8
     - 0
     - +3.9
     - 0
     - 0 (router)
     - not taken
   * - r09
     - a152bae
     - A0, fast grade, attempt 2
     - sign-off --record, PASS
     - +22.3
     - 0
     - +1.5
     - 0
     - 0 (80 of 400 windows)
     - 6,081
   * - r09
     - a152bae
     - B0, fast grade, attempt 2
     - sign-off --record, PASS
     - +11.6
     - 0
     - +2.1
     - 0
     - 0 (74 of 368 windows)
     - 6,074
   * - r10
     - a8aaa42
     - A0
     - sign-off --release, PASS
     - +10.6
     - 0
     - +3.8
     - 0
     - 0 (the run's own draw)
     - 5,852
   * - r10
     - a8aaa42
     - B0
     - sign-off --release, PASS
     - +41.8
     - 0
     - +1.9
     - 0
     - 0 (the run's own draw)
     - 5,858
   * - r10
     - a8aaa42
     - A0, release 1.1 ECO
     - sign-off --release, PASS
     - +10.2
     - 0
     - +3.8
     - not reported (incremental)
     - 0 (the run's own draw)
     - 5,895
   * - r10
     - a8aaa42
     - B0, release 1.1 ECO
     - sign-off --release, PASS
     - +29.0
     - 0
     - +1.9
     - not reported (incremental)
     - 0 (the run's own draw)
     - 5,904
   * - r10
     - a8aaa42
     - A0, fast grade
     - sign-off --release, PASS
     - +22.3
     - 0
     - +1.5
     - 0
     - 0 (the run's own draw)
     - 6,081
   * - r10
     - a8aaa42
     - B0, fast grade
     - sign-off --release, PASS
     - +11.6
     - 0
     - +2.1
     - 0
     - 0 (the run's own draw)
     - 6,074
   * - r11
     - ecf952c
     - A0, release 1.3 ECO
     - sign-off --record, PASS
     - +22.4
     - 0
     - +1.5
     - not reported (metal-only ECO)
     - 0 (the run's own draw)
     - 6,081
   * - r11
     - ecf952c
     - B0, release 1.3 ECO
     - sign-off --record, PASS
     - +11.6
     - 0
     - +2.1
     - not reported (metal-only ECO)
     - 0 (the run's own draw)
     - 6,074
   * - r12
     - ecf952c (v1.3)
     - A0
     - sign-off --release, PASS
     - +10.6
     - 0
     - +3.8
     - 0
     - 0 (142 of 400 windows over three draws)
     - 5,852
   * - r12
     - ecf952c (v1.3)
     - B0
     - sign-off --release, PASS
     - +41.8
     - 0
     - +1.9
     - 0
     - 0 (137 of 368 windows over three draws)
     - 5,858
   * - r12
     - ecf952c (v1.3)
     - A0, release 1.1 ECO
     - sign-off --release, PASS
     - +10.2
     - 0
     - +3.8
     - not reported (incremental)
     - 0 (142 of 400 windows over three draws)
     - 5,895
   * - r12
     - ecf952c (v1.3)
     - B0, release 1.1 ECO
     - sign-off --release, PASS
     - +29.0
     - 0
     - +1.9
     - not reported (incremental)
     - 0 (137 of 368 windows over three draws)
     - 5,904
   * - r12
     - ecf952c (v1.3)
     - A0, fast grade
     - sign-off --release, PASS
     - +22.3
     - 0
     - +1.5
     - 0
     - 0 (140 of 400 windows over three draws)
     - 6,081
   * - r12
     - ecf952c (v1.3)
     - B0, fast grade
     - sign-off --release, PASS
     - +11.6
     - 0
     - +2.1
     - 0
     - 0 (134 of 368 windows over three draws)
     - 6,074
   * - r12
     - ecf952c (v1.3)
     - A0, release 1.3 ECO
     - sign-off --release, PASS
     - +22.4
     - 0
     - +1.5
     - not reported (metal-only ECO)
     - 0 (140 of 400 windows over three draws)
     - 6,081
   * - r12
     - ecf952c (v1.3)
     - B0, release 1.3 ECO
     - sign-off --release, PASS
     - +11.6
     - 0
     - +2.1
     - not reported (metal-only ECO)
     - 0 (134 of 368 windows over three draws)
     - 6,074
   * - r14
     - 3c64687 (flow)
     - S0, row arrangement, 211.248 um
     - placement
     - +41.3
     - 0
     -
     - 6
     -
     -
   * - r14
     - working tree before c0417e0 (flow)
     - S0, stacked, attempt 1
     - global route, stopped
     - +28.0 (placed)
     - 0
     -
     - 2
     -
     -
   * - r14
     - c0417e0 (flow)
     - S0, stacked, attempt 4
     - sign-off --record, PASS
     - +12.6
     - 0
     - +0.7
     - 0
     - 0 (125 of 308 windows over three draws)
     - 6,075
   * - r15
     - bfd13d3 (v1.4)
     - A0
     - sign-off --release, PASS
     - +10.6
     - 0
     - +3.8
     - 0
     - 0 (142 of 400 windows over three draws)
     - 5,852
   * - r15
     - bfd13d3 (v1.4)
     - B0
     - sign-off --release, PASS
     - +41.8
     - 0
     - +1.9
     - 0
     - 0 (137 of 368 windows over three draws)
     - 5,858
   * - r15
     - bfd13d3 (v1.4)
     - A0, release 1.1 ECO
     - sign-off --release, PASS
     - +10.2
     - 0
     - +3.8
     - not reported (incremental)
     - 0 (142 of 400 windows over three draws)
     - 5,895
   * - r15
     - bfd13d3 (v1.4)
     - B0, release 1.1 ECO
     - sign-off --release, PASS
     - +29.0
     - 0
     - +1.9
     - not reported (incremental)
     - 0 (137 of 368 windows over three draws)
     - 5,904
   * - r15
     - bfd13d3 (v1.4)
     - A0, fast grade
     - sign-off --release, PASS
     - +22.3
     - 0
     - +1.5
     - 0
     - 0 (140 of 400 windows over three draws)
     - 6,081
   * - r15
     - bfd13d3 (v1.4)
     - B0, fast grade
     - sign-off --release, PASS
     - +11.6
     - 0
     - +2.1
     - 0
     - 0 (134 of 368 windows over three draws)
     - 6,074
   * - r15
     - bfd13d3 (v1.4)
     - A0, release 1.3 ECO
     - sign-off --release, PASS
     - +22.4
     - 0
     - +1.5
     - not reported (metal-only ECO)
     - 0 (140 of 400 windows over three draws)
     - 6,081
   * - r15
     - bfd13d3 (v1.4)
     - B0, release 1.3 ECO
     - sign-off --release, PASS
     - +11.6
     - 0
     - +2.1
     - not reported (metal-only ECO)
     - 0 (134 of 368 windows over three draws)
     - 6,074
   * - r15
     - bfd13d3 (v1.4)
     - S0
     - sign-off --release, PASS
     - +12.6
     - 0
     - +0.7
     - 0
     - 0 (125 of 308 windows over three draws)
     - 6,075
   * - r16
     - working tree before 12bbb9f (flow)
     - LP A0, macro gates, attempt 1
     - global route, stopped
     - +2.3
     - 0
     - +2.1
     - 4
     - -
     - -
   * - r16
     - 12bbb9f (flow)
     - LP A0, spine foot 6.48 um
     - route
     - +9.7
     - 0
     - +2.6
     - 0
     - 0 (router)
     - -
   * - r16
     - 12bbb9f (flow)
     - LP B0, macro gates
     - route
     - +3.3
     - 0
     - +2.5
     - 0
     - 0 (router)
     - -
   * - r16
     - 12bbb9f (flow, copy in build/lp_fix1)
     - LP A0 and B0, macro gates
     - power check alone: 55.235 and 54.864 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - r16
     - d1b9c6b (flow)
     - LP A0, register gates
     - route, grant report failed
     - +9.3
     - 0
     - +4.6
     - 0
     - 0 (router)
     - -
   * - r16
     - d1b9c6b (flow)
     - LP B0, register gates
     - route, grant report failed
     - +3.1
     - 0
     - +0.6
     - 0
     - 0 (router)
     - -
   * - r16
     - working tree before 08efd04 (flow)
     - LP A0, grant select merged
     - global route, stopped
     - -
     - -
     - -
     - 0
     - -
     - -
   * - r16
     - 08efd04
     - LP A0
     - sign-off --record, PASS
     - +22.2
     - 0
     - +1.7
     - 0
     - 0
     - 6,201
   * - r16
     - 08efd04
     - LP B0
     - sign-off --record, PASS
     - +15.8
     - 0
     - +3.2
     - 0
     - 0
     - 6,104
   * - r17
     - 5f2e3f7 (v1.5)
     - LP A0
     - sign-off --release, PASS
     - +22.2
     - 0
     - +1.7
     - 0
     - 0 (144 of 400 windows over three draws)
     - 6,201
   * - r17
     - 5f2e3f7 (v1.5)
     - LP B0
     - sign-off --release, PASS
     - +15.8
     - 0
     - +3.2
     - 0
     - 0 (136 of 368 windows over three draws)
     - 6,104

Records:

- r01_first_signoff_a0.rst: the first whole sign-off, which found the missing
  port buffers, a hold margin, the scan ports' func budget and two
  configuration entries.
- r02_sizing.rst: synthesis at every class count and the choice of six.
- r03_freeze_outline.rst: the outline at RTL freeze and the floorplan changes
  it needed.
- r04_signoff.rst: the sign-off of both revisions at RTL freeze.
- r05_clean_signoff.rst: make signoff in a fresh clone, every step passed.
- r06_release_1_0.rst: release 1.0, make release in a fresh clone of v1.0.
- r07_eco1.rst: release 1.1 built as an ECO, one sign-off of each ECO level,
  failing only clock slew.
- r08_release_1_1.rst: the clock leaf of the new registers, the net
  comparison, and release 1.1, make release of all four levels in a fresh
  clone.
- r09_fast_grade.rst: release 1.2, the fast grade: first synthesis, the
  layout attempts, grant paths, spare cells, and one sign-off of each fast
  level with --record.
- r10_release_1_2.rst: release 1.2, make release of all six levels in a
  fresh clone of a8aaa42, stopped by hand in its DRC draws, and the fast
  levels' draws after it.
- r11_eco2.rst: release 1.3, the metal-only ECO of the fast layouts: the
  netlist, spares used, nets routed again, layers changed, slack of the
  changed paths, and one sign-off of each new level with --record.
- r12_release_1_3.rst: release 1.3, make release of all eight levels in a
  fresh clone of ecf952c, DRC draws included, ended by itself in 4 h 15 min.
- r13_netlist_bench_and_proof.rst: the surplus beat bench on the release 1.3
  netlists, and the proof that the surviving mutant of release 1.3 changes
  no register.
- r14_compact_s0.rst: release 1.4, the compact derivative S0: the outline,
  two macro arrangements compared at placement, a trial of a smaller
  outline, the layout attempts, the own checks and one sign-off with
  --record.
- r15_release_1_4.rst: release 1.4, make release of all nine levels in a
  fresh clone of bfd13d3, DRC draws included, ended by itself in 4 h 44 min.
- r16_lp_stepping.rst: release 1.5, the stepping LP: the power breakdown of
  release 1.3 (runs/r16/breakdown_1_3.rst), the macro and register gates and
  each one's gain, the layout attempts, the paths around the macros, and one
  sign-off of each LP level with --record; the proofs and the bench of the
  release 1.0 survivors (runs/r16/survivors.rst), and the reference hashes
  and identity check of the release run (runs/r16/identity.rst).
- r17_release_1_5.rst: release 1.5, make release of eleven levels in a
  fresh clone of 5f2e3f7 beside the lock: the nine earlier levels identical
  to release 1.4, both LP levels signed off, ended by itself in 1 h 40 min.
