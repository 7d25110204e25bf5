Integration notes
=================

``mgw`` is delivered as one hardened partition with its routed database, GDS,
LEF, a Liberty timing view per corner, the netlist, SPEF and the SDC of both
modes. The partition's own sign-off is flat, since it has one level. These notes
list what the partition assumes of its neighbours and of the top.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Assumption
   * - mesh router (west, abutting)
     - Holds six inbound credits and resets its counter to zero with
       ``noc_rst_n``. Sends no initial outbound credits, and returns one pulse
       on ``noc_out_credit`` for each flit it removes. Routes XY, so the flits
       of one source arrive in order. Is reset together with the noc side.
   * - memory station (east, one row away)
     - AXI4 slave with 6-bit IDs. Returns B in order per ID and R in order per
       ID, with interleaving between IDs allowed. Is reset together with
       ``mem_rst_n``.
   * - mesh sources
     - At most fifteen mesh sources write to one gateway, each with at most one
       write collecting data. Each requester reserves room for what it asks
       for, and a node that receives a mover copy reserves room for it.
   * - control fabric
     - APB4 requester on ``apb_clk``. Configures ``NODE_ID`` and the apertures
       before traffic that uses them.

Port timing
-----------

The budgets below are the SDC's, counted from the mean clock arrival at the
partition's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay
     - Driver, load
   * - NoC
     - west
     - 360 ps of 888 on ``noc_clk``
     - BUFx2, 4 fF
   * - AXI4
     - east
     - 500 ps of 1000 on ``mem_clk``
     - BUFx4, 10 fF
   * - APB4
     - south
     - 2.5 ns of 5 on ``apb_clk``
     - BUFx4, 10 fF
   * - scan (shift mode)
     - south
     - 4 ns of 10 on ``scan_clk``
     - BUFx4, 10 fF

The resets are asynchronous inputs, bounded at 1.0 ns to their synchronizers,
and must stay low for at least 8 cycles of their clock.

Clocks
------

The three functional clocks and ``scan_clk`` enter on the south edge. Each root
has a mux that selects ``scan_clk`` while ``scan_mode`` is 1. The partition's
own tree starts at those muxes, and its insertion delay to flop and SRAM clock
pins is at most 350 ps on ``noc_clk`` and ``mem_clk``. The top balances its
clocks to the latency that the Liberty view gives. Each corner's view is
written in a session of its own, from the constraints without their port
drivers, because a timing model counts a clock port's driving cell into every
arc (``make views``). In shift mode ``scan_clk`` reaches the ``mem_clk`` and
``apb_clk`` trees through balancing buffers ahead of their muxes, which keep
the three trees' mean arrivals within half a buffer of each other.

Power
-----

The supply pins are the M7 straps. The top's M8 straps are assumed every 20 um
per rail pair, crossing them, with VDD 5 um and VSS 15 um above the core's
lower edge in each pitch. ``flow/power_sources.tcl`` prints these crossing
points for the sign-off drop analysis and must be run again when the core
changes size. The partition's own static drop, fed at those
crossings, is at most 3% per rail, and the drop in the top's M8 and M9 comes on
top of it as part of the chip's budget. Macro power is taken as 4 mW per
256x128 RAM and 1.5 mW per 64x64 register file.

Routing
-------

Signals use M1 to M7. M8 and M9 are left to the top's grid.

Test
----

Sixteen scan chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. Every clock gate is
forced on by ``scan_en`` and every reset synchronizer is held inactive in
``scan_mode``.
