001 First synthesis and the tag count
=====================================

The first synthesis of the full RTL (every unit, all ten macros, scan ports
in the RTL) was run at 888 ps on ``noc_clk`` with the SS libraries of all
three thresholds, once for each tag count at the ends and middle of the
accepted range.

.. list-table::
   :header-rows: 1

   * - ``RD_TAGS``
     - Cells
   * - 16
     - 69,008
   * - 32
     - 72,092
   * - 48
     - 72,849

The tags are not what dominates the area. The registers are (20,517 flops at
32 tags): the 8-entry descriptor queue alone holds 3,072, the sixteen write
records with their input and skid entries about 5,700, and the hub's input
FIFO, input and output registers about 2,300. The planned 50,000 cells was an
estimate, and the tag count alone cannot reach it.

Decision: ``RD_TAGS`` = 16, the value nearest 50,000 placed cells. Sixteen
tags of sixteen beats cover 256 beats in flight against the 100-cycle memory
latency of the workload, and the workload's read figure is the same at 16 and
32 tags (0.9998 granules per ``mem_clk`` cycle, Verilator runs of the commit
that set it).

The cell count stays on the pending list against the plan's 50,000. It is
within the locked ceiling of 100,000.
