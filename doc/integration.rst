Integration notes
=================

``mgw`` is delivered as one hardened partition of 150.39 x 224.64 um with its
routed database, GDS, abstract LEF, timing models, netlist, SPEF and the SDC of
both modes, all written by ``make views`` from the signed-off layout. The
partition's own sign-off is flat, since it has one level. Figures in these
notes come from the clean build of run 010 (``runs/010-clean-build.rst``),
whose layout and views the release run of release 1.0 repeated
(``runs/011-release-1.0.rst``), unless a row names another run.

Release 1.1
-----------

Release 1.1 is revision 2 of the RTL (``doc/interface.rst``: an infinite BF16
element gives 0x7E with its sign, and ``ID`` reads 0x4D475702), made as an ECO
on the routed layout of release 1.0 (``runs/012-eco-revision-2.rst``). Its
views are built by ``make eco-views`` into ``build/eco/views/``, and the small
text views are committed in ``views/rev2/``. For an integrator:

* The outline, the pins, their order and the abstract are unchanged:
  ``views/rev2/mgw.lef`` is byte for byte ``views/mgw.lef``. So are both SDCs.
* The clock tree is unchanged, cell for cell. Its latency per region moved by
  at most 0.1 ps (``views/rev2/mgw_clock_tree.rpt``).
* The timing models are written anew. Against release 1.0's models, only the
  clock-to-output of the ``apb_prdata`` bits changed by more than 0.5 ps:
  ``apb_prdata[0]`` is 123 ps later and ``apb_prdata[1]`` 59 ps earlier at func
  SS (448 and 356 ps), and the other bits up to 3 ps later, all well inside the
  APB budget of 2.5 ns. Figures from the views' read-back of both releases.
* The netlist, the SPEF, the database and the GDS change with the ECO's cells.


Release 2.0
-----------

Release 2.0 is revision 2 laid out again on release 1.0's floorplan, with
second-level clock gates, fewer hold buffers and spare cells
(``doc/plan.rst``). It replaces either 1.x release in the top without a change
there. Its views are built by ``make base2-views`` into
``build/base2/views/``, and the small text views are committed in
``views/base2/``. For an integrator:

* The outline, the pins with their order, layers and shapes, the supply pins
  on the M7 straps and the grid below them are release 1.0's. The abstract
  that release 2.0's layout writes is byte for byte ``views/mgw.lef``, and its
  sign-off configuration proves it (``[[rebuilt]]``) together with the frozen
  ports, pins, pin order and outline against release 1.0's layout.
* The SDCs of both modes give release 1.0's port delays. They name other
  reference pins for them, because the registers behind those pins changed.
* The clock tree is new. The latest arrival on ``noc_clk`` grows by 16.7 ps at
  SS and 8.1 ps at FF, and ``scan_clk`` reaches the ``mem_clk`` and ``apb_clk``
  registers earlier. The top balances its clocks with the figures below and
  ``views/base2/mgw_clock_tree.rpt``.
* The timing models, netlist, SPEF, database and GDS are new. The netlist holds
  1,430 spare cells named ``spare_*``, whose inputs are tied and outputs open;
  they belong to the block and are not to be removed.
* Power at the workload is 68.1 mW at TT by the sign-off's measure (release
  1.0: 75.18 mW). The standard cells take 17.09 mW (24.15 mW in release 1.0)
  and the ten macros 50.99 mW, their Liberty power and the specification's 20
  mW as before. The static drop is 16.8 mV on VSS and 14.9 mV on VDD (2.67%
  and 2.36% of 0.63 V), at a register file of the read buffer (``u_read.g_buffer[1]``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS earliest, latest (ps)
     - FF earliest, latest (ps)
     - Release 1.0, SS / FF latest (ps)
   * - ``noc_clk``
     - func
     - 206.4, 295.5
     - 126.7, 188.2
     - 278.8 / 180.1
   * - ``mem_clk``
     - func
     - 154.4, 204.9
     - 101.0, 131.4
     - 203.2 / 134.2
   * - ``scan_clk``
     - shift
     - 205.5, 293.7
     - 126.0, 186.7
     - 292.9 / 188.2

Figures of release 2.0 are from the second build of run 015
(``runs/015-release-2.0-layout.rst``) and its views.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 laid out again with its macro clocks taken
earlier and fewer hold buffers (``doc/plan.rst``, Hold buffers). Its function,
outline, pins, supply pins, grid, abstract and spare cells are release 2.0's,
so it replaces release 2.0 or either 1.x release in the top without a change
there. For an integrator:

* The timing models, SDCs, netlist, SPEF, database and GDS are new, built by
  ``make base2-views``; the small text views in ``views/base2/`` are release
  2.0.1's.
* The clock latencies change. The write clocks of the buffers and the clocks of
  the staging RAMs arrive 30 to 60 ps earlier at SS, so the latest arrival on
  ``noc_clk`` falls by 16.6 ps at SS and 12.8 ps at FF, and the earliest
  arrivals on both clocks are now those macro clock pins. The top balances its
  clocks with the figures below and ``views/base2/mgw_clock_tree.rpt``.
* Power at the workload is 68.18 mW at TT by the sign-off's measure, of which
  the standard cells take 17.19 mW and the macros 50.99 mW. The static drop is
  16.8 mV on VSS and 14.9 mV on VDD (2.67% and 2.36% of 0.63 V), at the same
  register file.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS earliest, latest (ps)
     - FF earliest, latest (ps)
     - Release 2.0, SS / FF latest (ps)
   * - ``noc_clk``
     - func
     - 195.2, 278.9
     - 122.9, 175.4
     - 295.5 / 188.2
   * - ``mem_clk``
     - func
     - 143.9, 207.4
     - 89.5, 131.6
     - 204.9 / 131.4
   * - ``scan_clk``
     - shift
     - 194.3, 277.2
     - 122.2, 174.0
     - 293.7 / 186.7

Figures of release 2.0.1 are from run 017
(``runs/017-release-2.0-hold-buffers.rst``) and its views.

Release 2.1
-----------

Release 2.1 is revision 3 of the function made in metal on release 2.0.1's
routed layout (``doc/plan.rst``, Release 2.1). Every cell of 2.0.1 keeps its
place and master; 16 of its spare cells are wired in on M2 to M4 with the vias
V1 to V3. Outline, pins, supply pins, grid, abstract (``views/mgw.lef``), clock
tree and scan chains are release 2.0.1's, so it replaces release 2.0.1, 2.0 or
either 1.x release in the top without a change there. For an integrator:

* Function (``doc/interface.rst``, revision 3): a transform pair with a read
  error on either beat now gives the scale byte 0xFF, the E8M0 NaN, instead of
  0x00; the rest of the output granule is as before (every strobe off, or zeros
  to a node). A taken part 0 that a newer part 0 replaces before its part 1
  arrives is now counted once in ``DROP_COUNT``. ``ID`` reads 0x4D475703, which
  is how software tells revision 3 from revision 2 (0x4D475702).
* Masks: the base layers, M1, V4 and the layers above it are release 2.0.1's;
  M2, M3, M4, V1, V2 and V3 change (``make check-mask-layers``, an XOR of the
  merged GDS layer by layer against 2.0.1's).
* The timing models, SDCs, netlist, SPEF, database and GDS are new, built by
  ``make rev3-views``; the small text views in ``views/rev3/`` are release
  2.1's. The clock latencies per region (``views/rev3/mgw_clock_tree.rpt``)
  are 2.0.1's within 0.1 ps. The ``apb_prdata`` bits that read 1 in ``ID``
  leave later, since the ``ID`` select register now also drives the new gate
  of bit 0: in ``views/rev3/mgw_func_ss.lib`` the first rising clock-to-output
  entry of ``apb_prdata[26]`` is 426.3 ps against 391.6 ps in
  ``views/base2/mgw_func_ss.lib``, and that of ``apb_prdata[0]``, which now
  passes the spare OR2, 353.1 ps against 277.8 ps, of a 5,000 ps ``apb_clk``
  period.
* The shift SDC names another register clock pin as the reference of its port
  delays, the one that the view script picks on 2.1's timing; the values of
  the delays are those of 2.0.1.

Release 2.2
-----------

Release 2.2 is revision 4 of the function laid out anew with release 2.0.1's
flow (``doc/plan.rst``, Release 2.2). Outline, pins, pin order, supply pins,
grid, macro places and abstract (``views/mgw.lef``) are release 2.0.1's, so it
replaces release 2.1, 2.0.1, 2.0 or either 1.x release in the top without a
change there. Release 2.1 was not signed off. For an integrator:

* Function (``doc/interface.rst``, revision 4): flits behind a read that waits
  for a tag stay in the input FIFO, a read's aperture and the memory side's
  state are taken as it leaves the FIFO, any other flit of a waiting part 0's
  source discards that part 0, register accesses complete while the noc side
  is in reset, and a mover record after a memory reset is written. ``ID`` reads
  0x4D475704.
* The timing models, SDCs, netlist, SPEF, database, GDS and spare cells are
  new, built by ``make rev4-views``; the small text views in ``views/rev4/``
  are release 2.2's. The top balances its clocks with the figures below and
  ``views/rev4/mgw_clock_tree.rpt``.
* Power at the workload is 67.97 mW at TT by the sign-off's measure, of which
  the standard cells take 16.97 mW and the macros 51.00 mW. The static drop is
  16.8 mV on VSS and 14.9 mV on VDD (2.67% and 2.36% of 0.63 V), at the same
  register file.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS earliest, latest (ps)
     - FF earliest, latest (ps)
     - Release 2.0.1, SS / FF latest (ps)
   * - ``noc_clk``
     - func
     - 181.3, 288.6
     - 111.6, 182.5
     - 278.9 / 175.4
   * - ``mem_clk``
     - func
     - 141.7, 210.4
     - 88.9, 132.4
     - 207.4 / 131.6
   * - ``scan_clk``
     - shift
     - 180.4, 286.8
     - 110.9, 181.1
     - 277.2 / 174.0

Figures of release 2.2 are from run 024 (``runs/024-release-2.2-hold-buffers.rst``)
and its views.

The small text views are committed in ``views/``. Sign-off's ``rebuilt`` check
proves each equal to a fresh ``make views``. The others are built into
``build/mgw/views/`` and are listed with their SHA-256 sums in the release
record of release 1.0 (``runs/011-release-1.0.rst``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mgw.lef``
     - abstract: die outline, every signal pin on its side and layer as placed,
       VDD and VSS as pins on the M7 straps, M1 to M7 obstructed over the die,
       M8 and M9 free
   * - ``mgw_func_ss.lib``, ``mgw_func_tt.lib``, ``mgw_func_ff.lib``
     - timing models of the functional mode, one session per corner, from the
       constraints without their port drivers and the extracted parasitics
   * - ``mgw_shift_ss.lib``, ``mgw_shift_ff.lib``
     - timing models of scan shift at SS and FF
   * - ``mgw_func.sdc``, ``mgw_shift.sdc``
     - constraints of each mode as the timer holds them on the layout, with the
       port delays resolved to numbers; they source nothing
   * - ``mgw_clock_tree.rpt``
     - clock latency per region to flop and SRAM clock pins, SS and FF, both
       modes
   * - ``mgw.odb``, ``mgw.def``, ``mgw.gds``
     - routed database, its DEF and the merged GDS (build only)
   * - ``mgw.v``, ``mgw_pg.v``
     - netlist without the physical-only cells, for simulation and timing with
       the SPEF; netlist with every cell and its supply pins, for LVS (build
       only)
   * - ``mgw.spef``
     - parasitics by sign-off's extraction (the PDK's rules and via
       resistances); one file serves SS, TT and FF, since sign-off's corners
       extract alike (build only)

The port delays of the SDCs are tied to a named register clock pin
(``-reference_pin``) of the netlist, so they serve a top that times the block
flat. A top that times the block through its models uses its own constraints.
``make check-views`` times a wrapper that holds ``mgw`` from its LEF and models
against the flat block at SS and FF in both modes: every port's setup, hold and
clock-to-output agree within 2 ps, the tolerance of the models' table
interpolation (within 0.7 ps on run 010).

Pins
----

The LEF gives each pin's place. By interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Side, layer
     - Span along the edge (um)
   * - NoC (``noc_in_*``, ``noc_out_*``)
     - 580
     - west, M4
     - 78.9 to 145.6 from the south
   * - AXI4 (``axi_*``)
     - 690
     - east, M4
     - 5.4 to 208.2 from the south
   * - APB4 (``apb_p*``)
     - 88
     - south, M5
     - 0.8 to 50.1 from the west
   * - resets (``noc_rst_n``, ``mem_rst_n``, ``apb_rst_n``)
     - 3
     - south, M5
     - 67.7 to 82.6 from the west
   * - clocks (``noc_clk``, ``mem_clk``, ``apb_clk``, ``scan_clk``)
     - 4
     - south, M5
     - 82.3 to 82.7 from the west
   * - scan (``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 34
     - south, M5
     - 100.3 to 149.6 from the west
   * - supply (``VDD``, ``VSS``)
     - 2
     - M7 straps over the die
     - see Power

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

The budgets are the SDC's, counted from the mean clock arrival at the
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
has a mux that selects ``scan_clk`` while ``scan_mode`` is 1, and the
partition's own tree starts at those muxes. The latencies below are from the
ideal edge at the clock port to flop and SRAM clock pins, with the sign-off
parasitics and 5% OCV, and without a driving cell at the port, so the top's
clock driver and its transition add to them. The earliest figure is the least
early arrival and the latest the greatest late one. The top balances its
clock to the block's registers with these figures. The timing models carry
the same latency in their arcs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS earliest, latest (ps)
     - FF earliest, latest (ps)
   * - ``noc_clk``
     - func
     - 202.1, 278.8
     - 126.2, 180.1
   * - ``mem_clk``
     - func
     - 153.3, 203.2
     - 99.4, 134.2
   * - ``scan_clk``
     - shift
     - 214.8, 292.9
     - 133.8, 188.2

``views/mgw_clock_tree.rpt`` gives the same by region (read, write, mover,
staging, mem read, mem write and the ungated registers of each clock). On
``noc_clk`` the staging region is the latest at 278.8 ps SS, and the other
regions end between 258.5 and 268.7 ps. In shift mode ``scan_clk`` reaches the
``mem_clk`` and ``apb_clk`` trees through balancing buffers ahead of their
muxes, which keep the three trees' mean arrivals within half a buffer of each
other. ``apb_clk`` serves 116 registers and has no latency target.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional (``func``)
     - 0
     - 0
     - ``noc_clk``, ``mem_clk``, ``apb_clk``; gates follow their enables
   * - scan shift (``shift``)
     - 1
     - 1
     - ``scan_clk`` at every root; every gate forced on, every reset
       synchronizer held inactive
   * - scan capture
     - 1
     - 0
     - ``scan_clk`` at every root; the gates follow their enables

Sign-off times ``func`` and ``shift``. Capture runs at the scan clock's 100 MHz
and is covered by the testbench's scan capture at the end of the ``apb`` run,
not by a mode of its own.

Scan chains
-----------

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one
clock domain, ordered by clock leaf after the tree is built. ``SDFH`` flops
have only an inverted output, so a chain inverts between flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - 0
     - ``apb_clk``
     - 116
   * - 1
     - ``mem_clk``
     - 1,875
   * - 2 to 15
     - ``noc_clk``
     - 1,406 or 1,407

No chain ends on a synchronizer's first stage. ``make check-scan-shift``
shifts a pattern through every chain of the final netlist.

Resets
------

Each domain has its own active-low reset pin, which passes a two-stage
synchronizer. A reset of one domain alone is allowed at any time, in any
order with the others, and no port accepts a transfer while the logic behind
it is in reset. :doc:`interface` gives what each reset alone does and the
first access after it. Briefly:

* ``noc_rst_n`` alone: the noc side stays in reset after the pin rises until
  the memory side has drained, then returns its six inbound credits.
* ``mem_rst_n`` alone: outstanding reads and writes are answered with ABORT,
  and staging keeps working.
* ``apb_rst_n`` alone: the registers take their reset values and traffic
  continues.

Each pin must stay low for at least 8 cycles of its clock with the clock
running.

Power
-----

The supply pins are the block's M7 straps, 0.544 um wide, running north to
south over the whole core. VDD straps are centred at 8.48 um from the west edge
and every 10.8 um after it, VSS straps at 3.08 um and every 10.8 um after it.
Below them the grid has M5 straps of 0.12 um and M6 straps of 0.288 um at a
pitch of 5.4 um, and rails on M1 and M2. Every M6 strap pair runs over the
register files, which reach the M7 pins only through M6.

The drop analysis assumes the top's M8 straps every 20 um per rail pair,
running east to west and crossing the M7 straps, with VDD at 5 um and VSS at
15 um above the south edge in each pitch. The block is fed at those crossings
(``flow/power_sources.tcl`` prints them into ``signoff/mgw.toml``). The
partition's own static drop at those points is at most 3% of 0.63 V (18.9 mV)
per rail; the drop in the top's M8 and M9 comes on top of it as part of the
chip's budget.

The power of each macro has two parts. The first is what the macro's typical
Liberty view gives at the workload's activity, 31.03 mW for the ten macros. The
second is the specification's own figure, 4 mW per 256x128 RAM (two) and 1.5 mW
per 64x64 register file (eight), 20 mW in all, which the sign-off adds to each
instance. Their sum, 51.03 mW, is the macro share of the total of 75.18 mW. The
drop analysis takes the same power for each instance as the power figure, so it
rests on the 51.03 mW, of which the 20 mW are the specification's. These figures
were read from the sign-off of run 011 (its power table per instance and the
power that its drop analysis assigns to each macro).

.. list-table::
   :header-rows: 1

   * - Macros
     - Liberty, each
     - Specification, each
     - Taken for power and drop, each
   * - register files of the read buffer (four)
     - 5.26 to 5.28 mW
     - 1.5 mW
     - 6.76 to 6.78 mW
   * - register files of the write buffer (four)
     - 2.33 mW
     - 1.5 mW
     - 3.83 mW
   * - staging RAMs (two)
     - 0.32 mW
     - 4.0 mW
     - 4.32 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static drop, VDD
     - 14.9 mV (2.37% of 0.63 V)
     - sign-off of 010
   * - static drop, VSS
     - 16.9 mV (2.68% of 0.63 V)
     - sign-off of 010
   * - total power at the workload
     - 75.18 mW, of which 51.03 mW in the macros
     - sign-off of 010

Routing
-------

Signals use M1 to M7. M8 and M9 are left to the top's grid.

Estimates
---------

The register files and the staging RAMs have typical-only timing views. Every
timing figure that passes through them (their setup and hold, and the paths
from and to them) uses these views with a derate of 10% at every corner, so
it is an estimate. The same holds for the macros' power, which is their
typical Liberty power plus the specification's figure for each macro rather than
a characterized one (see Power).

Open items
----------

* Timing through the register files and the staging RAMs rests on their
  typical-only views (see Estimates).
* The timing models agree with the flat block within 2 ps at every port; a top
  that needs the exact figure times the block flat with ``mgw.v``, ``mgw.spef``
  and the SDC of its mode.
