Run r01: first whole sign-off of a routed A0
=============================================

The first netlist (NUM_CLASSES = 4, 28,263 logic cells) was taken through the
whole flow on the 259.2 x 162.0 um outline and signed off with every check.
The flow scripts were those of commit ecc5893. The RTL was the working tree
while the read buffer's rate fix was being written, so the rtl check compared
a netlist with RTL that had moved on, and its failure says nothing about the
design. The run served to find what the flow and the configuration still
lacked before the sizing run.

Verdict: SIGNOFF FAIL, 22 checks passed, 7 failed.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": mem_rsp_last, mem_rsp_write
   FAIL  crossings    3 of 4 items passed
           fail other/rst_n: rst_n, aresetn: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 273 ports meet logic with no buffer or pad between: cmd_valid, mem_rsp_data[0], ...
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000418 ns (at least 0), walk_l1i_addr[21] to u_intake.line_region[55]$_DFFE_PP_/D
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for ifr_a0

Diagnosis and fixes (commit c26ec46):

- The response channel's last and write bits are read only by assertions,
  because the link interface counts beats itself. They are now listed as
  unread inputs with that reason.
- The shift-mode crossing entry for the resets matched nothing, because
  sign-off does not search shift mode. It was removed.
- Inputs such as cmd_valid and the response data fed logic straight from the
  pin. Every switching port now gets its own buffer before the clock tree.
- Two input paths missed hold at FF by 0.4 ps after the ECO, because the
  router's extraction read slightly more delay than sign-off's. Global route
  and ECO repair now keep 2 ps of hold margin.
- The locked limits give the scan ports a budget in shift mode only, while
  the chains stay connected in func mode. The project's configuration gives
  them the south edge's 500 ps in func mode.

.. list-table:: Figures of r01
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +37.6 ps
   * - hold slack, func, FF
     - -0.4 ps
   * - utilization
     - 40.8%
   * - placed cells (with tree, buffers and taps)
     - 32,392
   * - router violations
     - 0
   * - static IR drop
     - 1.35%
   * - power (workload)
     - 69.2 mW, of which 62.3 mW in the macros
   * - lines and branches covered
     - 99.8% and 99.8%
   * - mutants caught
     - 86.7% of all, 95.0% of control

Not checked in this run: the B0 revision, and the project's own scripts.
