002 First placements at full size
=================================

Placement runs of the flow (``make place``: synthesis, floorplan at 54%
starting utilization and 3:2, scan swap, global placement, scan stitch,
detailed placement), timed at SS with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Core (um)
     - Utilization
     - Worst setup
   * - 002a
     - first full RTL, ``RD_TAGS`` 32
     - 72,092
     - 145.3 x 218.2
     - 55.8%
     - +45 ps
   * - 002b
     - write records with registered ready signals
     - 77,062
     - 149.4 x 224.1
     - 56%
     - -5.4 ps
   * - 002c
     - ``RD_TAGS`` 16, descriptor pairing fix
     - 74,064
     - 148.1 x 222.2
     - 56%
     - +37.8 ps

In 002b the worst path was the staging store's free-space counter
(``u_stage.space``) through its arbiter, 5 ps short. In 002c the same
endpoint leads with +37.8 ps, followed by the transform's beat register
(+44.4 ps). The worst ``mem_clk`` endpoint is the write side's buffer-read
beat counter with +142 ps. Every run is within the target of 5% of the period
(-44 ps on ``noc_clk``, -50 ps on ``mem_clk``), so no RTL change was made for
timing at this stage.

The early sign-off run passed its lock, placement, constrained, exceptions
and sdc items on 002a's placed DEF (32 exceptions, each matching real paths).
The scan chains are sixteen: one for ``apb_clk`` (116 flops), one for
``mem_clk`` (1,873) and fourteen for ``noc_clk`` (1,320 to 1,325 each), in 002a.
Not yet run at this stage: the clock tree, routing and hold.
