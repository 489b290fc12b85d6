Run r04: sign-off of both revisions at RTL freeze
==================================================

Both revisions were built from the one netlist of the frozen RTL (six classes,
30,688 logic cells) with the flow of commit f6db7d1, and signed off with every
check and ``--record`` at commit 63c4ddb, ifr_a0 first and then ifr_b0.

Verdicts:

.. code-block:: text

   SIGNOFF PASS ifr_a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifr_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole console output of each run is in runs/r04/ifr_a0_signoff.txt and
ifr_b0_signoff.txt, and the worst setup and hold path of clk in func mode of
each revision beside them. An earlier run of ifr_a0 on the same layout,
without ``--record``, failed only the record check, because runs/signoff.csv
had no row yet.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - die (um)
     - 241.92 x 151.2
     - 229.824 x 151.2
   * - setup slack, func, SS
     - +10.6 ps
     - +41.8 ps
   * - hold slack, func, FF
     - +3.8 ps
     - +1.9 ps
   * - clock skew, latency
     - 26.9 ps, 263.9 ps
     - 27.7 ps, 262.3 ps
   * - port register skew
     - 21.3 ps
     - 19.1 ps
   * - placed cells, cell area
     - 37,104, 5,852 um2
     - 36,802, 5,858 um2
   * - utilization
     - 48.8%
     - 51.4%
   * - static IR drop
     - 1.08%
     - 1.07%
   * - power (workload)
     - 69.4 mW
     - 69.5 mW

The worst setup path of A0 runs from the late grant pf_l1_grant (650 ps
input delay) through the lane's select into a staged request register, with
10.6 ps to spare. Hold repair put a buffer on it, since the grant has a
minimum input delay of zero. The worst hold path of both revisions is inside
the prefetch port, from an output register to a staged request.

The project's own checks on the same layouts all passed: the floorplan check
on the placed layouts (A0 27 checks, B0 26) and on the final layouts (A0
48.8% against 53.2%, B0 51.4% against 56%), the pin check, the clock report
(every port register within 30 ps of the mean at every corner), the scan
shift simulation (8 chains of each revision), the Vt mix on the final DEFs
(A0 4.3% SLVT, B0 3.1%) and the four-state check.

Not checked: the shift mode's crossings (sign-off does not search a mode that
only shifts the chains; the scan shift simulation covers the chains), and the
macros' own timing and power beyond their typical views.
