Run r02: choice of NUM_CLASSES
==============================

The class count moves the cell count most, since each class has its own
record buffer in flops. Synthesis was run for every allowed value on the RTL
of commit 9814bda, with the flow's constraints at 1.0 GHz and the same script
(make BUILD=build/sweep_cN NUM_CLASSES=N synth). The counts are the synthesis
tool's own, macros excluded.

.. list-table::
   :header-rows: 1

   * - NUM_CLASSES
     - cells
     - registers
     - area (um2, macros included)
   * - 2
     - 25,245
     - 6,429
     - 14,995.8
   * - 3
     - 26,474
     - 6,985
     - 15,230.9
   * - 4
     - 27,924
     - 7,532
     - 15,467.6
   * - 5
     - 29,328
     - 8,078
     - 15,699.3
   * - 6
     - 30,707
     - 8,639
     - 15,941.7

Each class adds about 1,400 cells and 550 registers. Every value stays well
under the estimate of 48,000 cells, and 6 comes nearest, so the design is
built with NUM_CLASSES = 6. The estimate was high; the difference is not made
up by padding, and no function was cut to reach it. Sign-off's size check
compares the netlist with twice the estimate and passes.

After this run the planned size was corrected to 31,000 cells at
NUM_CLASSES = 6, with a size limit of 62,000 cells (twice the plan); the
48,000 above is the plan that stood when the run was made.

With six classes each read-buffer ring holds S = 5 records, and the first
round of a resume is the descriptor and 30 records.
