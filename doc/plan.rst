Versailles-MGW specification
============================

Versailles-MGW (top module ``mgw``) is the memory gateway and descriptor mover
of one mesh. It takes memory requests and copy descriptors from the mesh as
flits on one 288-bit NoC port pair, serves them through one AXI4 master with
256-bit data, and holds an 8 KB staging store. It is hardened as one flat
partition in ASAP7 and closed at 1.125 GHz on ``noc_clk`` at SS, 0.63 V, 100 C
with 5% OCV, with hold also closed at FF. Its conventions follow "The system
node" (sections "What it owns" and "The problem the memory half solves"). The
behaviour at the ports and registers is given in :doc:`interface`.

Data flow
---------

Inbound flits enter a register at the west edge and a six-entry input FIFO, and
are steered by type to the read intake, the write records or the mover.

* A read request is decoded, split at 4 KB boundaries and into bursts of up to
  16 beats, and given one tag per burst. The AR crosses to ``mem_clk`` in a flop
  FIFO. R beats are written into the return buffer, which crosses back to
  ``noc_clk`` in four 64x64 two-clock register files, and each beat leaves as a
  self-describing flit.
* A write request opens a record for its source. Its data flits are written
  into the write buffer at entry ``4 * record + granule``. When the record is
  complete a burst command crosses to ``mem_clk``, the W beats are read out of
  the buffer, and the record is freed. The ack follows the B response.
* The mover queues eight descriptors and walks each in four dimensions. Its
  reads run ahead on ARID 63 and return in order through the same return
  buffer. Its writes use its own record, and free records while no mesh write
  waits. Mode 5 passes the read data through the transform (BF16 to FP8 E4M3,
  one power-of-two scale per 32 elements).
* Staging serves reads, writes and mover reads from two 256x128 single-port
  macros. A partial write is a read, merge and write granted as one pair.
* The outbound side arbitrates four requesters (read return, staging, write
  acks, mover) round-robin by flit into the output register.

Read data runs east to west along the south half of the die, and write data
west to east along the north half.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock and region
   * - hub
     - ``mgw_hub``
     - ``noc_clk``: input register and credit counters ungated, FIFO entries each behind a gate enabled by its own write, outbound arbiter in region read
   * - wake
     - ``mgw_wake``
     - ``noc_clk`` and ``mem_clk``, ungated
   * - read intake, tags, return
     - ``mgw_rd_intake``, ``mgw_rd_tags``, ``mgw_rd_return``
     - ``noc_clk``, region read
   * - read AXI
     - ``mgw_rd_axi``
     - ``mem_clk``, region mem read
   * - write records
     - ``mgw_wr_slots``
     - ``noc_clk``, region write
   * - write AXI
     - ``mgw_wr_axi``
     - ``mem_clk``, region mem write
   * - mover and transform
     - ``mgw_mover``, ``mgw_walker``, ``mgw_xform``
     - ``noc_clk``, region mover
   * - staging
     - ``mgw_stage``
     - ``noc_clk``, region staging
   * - control
     - ``mgw_apb``, ``mgw_cfg_cdc``
     - ``apb_clk``, with shadow copies on ungated ``noc_clk``
   * - infrastructure
     - ``mgw_sync``, ``mgw_reset_sync``, ``mgw_reset_ctrl``, ``mgw_cdc_fifo``, ``mgw_cdc_ptr``, ``mgw_clock_gate``, ``mgw_clock_mux``, ``mgw_ram_2clk_64x64``, ``mgw_ram_256x128``
     -

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Write, read clock
     - Organization
   * - read return buffer
     - ``fakeregfile_64x64``
     - 4
     - ``mem_clk``, ``noc_clk``
     - 64 granules, a FIFO in R-beat order
   * - write buffer
     - ``fakeregfile_64x64``
     - 4
     - ``noc_clk``, ``mem_clk``
     - record ``r``, granule ``g`` at entry ``4r + g``
   * - staging
     - ``fakeram_256x128``
     - 2
     - ``noc_clk``
     - 256 granules, both macros at one address

The kit's Verilog model of the register file has the wrong ports, so the
project's own model (``tb/models/fakeregfile_64x64.sv``) stands in simulation
and sign-off. Both macros have typical timing views only. Their paths carry a
10% derate, and every figure that rests on them is an estimate. Each macro
output is registered before any logic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
   * - ``noc_clk``
     - 0.888 ns
     - mesh PLL
     - main
   * - ``mem_clk``
     - 1.000 ns
     - memory subsystem
     - asynchronous
   * - ``apb_clk``
     - 5.000 ns
     - control fabric
     - asynchronous
   * - ``scan_clk``
     - 10.000 ns
     - test port
     - shift only

Each functional clock enters on the south edge and passes a root mux that
selects ``scan_clk`` while ``scan_mode`` is 1. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps. The modes are ``func`` (``scan_mode`` = 0,
``scan_en`` = 0) and ``shift`` (both 1, every gate forced on by ``scan_en``).
In ``shift`` only ``scan_clk`` exists.

Regional gates
~~~~~~~~~~~~~~

Six gates sit at the first level of the trunks, near the roots at the middle of
the south edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
   * - read
     - ``noc_clk``
     - read intake, tags, read return, hub outbound
   * - write
     - ``noc_clk``
     - write records
   * - mover
     - ``noc_clk``
     - mover, walker, transform
   * - staging
     - ``noc_clk``
     - staging
   * - mem read
     - ``mem_clk``
     - AR issue, R capture, return buffer write
   * - mem write
     - ``mem_clk``
     - write buffer read, AW, W, B

Only the hub input register, the credit counters, the wake logic, the
synchronizers that wake a region, the control registers and the ``mem_clk``
register that launches the busy status into ``noc_clk`` are ungated (the
status must follow the engines while their gates are shut). A gate
is enabled for the next edge by any of these terms:

* the flit in the hub input register, decoded by type;
* a count of the region's flits waiting in the input FIFO;
* pending work seen by an ungated synchronizer (a crossing FIFO not empty);
* for region mover in revision 4, the hub's ungated flag that a flit of a
  waiting part 0's source has left the input FIFO for another unit;
* a valid on any channel into the region;
* any unit's outbound request, for region read, which also stays on until
  ``noc_out_valid`` falls;
* the region's own busy flag;
* its ``GATE_FORCE`` bit;
* the domain's reset, so that every gated register is cleared.

A stopped region holds its outputs, so ungated logic may read them.

The three root muxes and the six gates are fixed on the first rows at the
middle of the south edge before placement. The gates are swapped from the
wrapper's ``ICGx1`` RVT cell to ``ICGx4`` for drive. The latest sinks lie at
the north edge, about 220 um from the gates, so the clock tree stage takes the
muxes, the gates and every tree buffer to SLVT: with LVT cells the staging
macros' clock pins reached 353 ps after the edge (run 008), and in SLVT the
latest pin is reached after 282 ps (run 010). Each SRAM clock pin is
driven by its own BUFx12f beside the pin, taken from the level above the
nearest leaf, since a 25 fF macro pin at the end of a shared leaf arrived last
(run 003). After the tree, the scan chains are re-stitched so that the flops
of one leaf follow each other, which removes the hold buffers that chain hops
between leaves needed (run 009).

Insertion delay is measured on the routed layout as sign-off times it. The
parasitics are extracted from the final DEF with the PDK's extraction rules
and via resistances, which gives the same SPEF as sign-off's, and the latency
of a sink is its late arrival of the rising edge at SS with 5% OCV, from the
edge at the clock port. The limit applies to the latest flop or SRAM clock
pin of each domain, and skew is the spread of the late arrivals.
``scripts/clock_tree.tcl`` (``make check-clock-tree``) makes this measurement.
Sign-off's own clock report lists register clock pins only, at about the mean
of the early and late arrivals, so it reads some 20 ps earlier (runs/009).

Resets
~~~~~~

Each reset pin passes a two-stage synchronizer with no asynchronous clear, so
every register is scannable. The internal reset of a domain lasts at least 8
edges with every gate on. The crossing protocol between ``noc_clk`` and
``mem_clk`` is described in :doc:`crossings`.

Main sizes and margins
----------------------

Outline
~~~~~~~

The hand-off sheet estimates about 50,000 cells, and the outline started from
that figure. With 7,600 um2 of standard cells after the scan swap and the
4,682 um2 of the ten macros (eight register files of 8.36 x 28.0 um and two
RAMs of 16.72 x 84.0 um), 54% starting utilization gave a core of 22,700 um2,
about 123 um wide and 185 um tall at a height to width of 3:2.

The sheet's count was an estimate. The synthesized netlist (run 007, built
again unchanged by runs 008 and 010) holds 74,355 standard cells, and registers dominate it. Of
its cells, 21,680 are flops, which take 60% of the standard-cell area after
the scan swap. The mover and the write unit hold two thirds of them, and the
read tags do not decide the size (run 001). The outline therefore follows the
netlist. No unit gives up function to meet the estimate, and no cell is added
to fill the core.

The tables below are generated by ``scripts/cell_table.py`` (``make
cell-table``) from the synthesized and final netlists of run 010, the
clean build. Registers, clock gates, macros and clock muxes
keep their hierarchical names and belong to the unit of their top-level
instance. A combinational cell has no such name. It belongs to the unit of the
named instances nearest on its output cone, counted in cells. Where several
units are equally near, it goes to the unit on which most of its shortest
paths end, and then to the first by name. The wake decode has no registers of
its own, so it is counted with the regional clock gates whose enables it
drives. A cell that reaches only output ports (mostly the inverters behind
output registers) takes the unit of the nearest named instance behind it, and
one driven only by a tie cell is a constant output (scan outputs before
stitching, the fixed AXI size and burst fields, unused APB read bits). Areas
are the LEF sizes of the PDK. The scan swap replaces every ``DFFHQN`` flop
with the ``SDFH`` flop of the same drive and threshold.

The second table counts the cells that the flow added after synthesis, by
instance name against the synthesized netlist. Resizing and the scan swap keep
a cell's name and add no cell. Tie cells are counted by their master. The
rows are checked against the component count of the final DEF, and taps, fill
and decap are left out of the placed count.

.. include:: cell_table.rst

The floorplan is drawn from the synthesized netlist, before any of these
additions exist. The standard-cell area after the scan swap is 13,111 um2, the
figure that the floorplan script computes from the synthesized netlist and
that the table reproduces. With the macros this is 17,793 um2, and 54%
starting utilization needs a core of 32,950 um2. At a height to width of 3:2
the core is 148.23 um wide and 222.48 um tall, rounded up to the site width
and the row height (32,978 um2, 53.95% at the start). A margin of 1.08 um on
every side gives a die of 150.39 x 224.64 um, or 33,784 um2. This is the
DIEAREA of the final DEF of runs 008 and 010, within the specification's die
area of at most 33,800 um2. The cells added by the flow take part of the
remaining room, and run 010 ends at 58% (19,080 um2 of standard cells and
macros).

Read latency
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ``noc_clk`` cycles
   * - R register to return buffer write and Gray write pointer (two ``mem_clk`` edges)
     - 2.3
   * - write pointer through two synchronizer stages
     - 2 to 3
   * - buffer read and macro output register
     - 2
   * - tag lookup and flit formation
     - 1
   * - outbound arbiter and output register
     - 2
   * - total
     - 9.3 to 10.3

This leaves about two cycles of the bound of 12 for one wire stage across the
block. Through the transform, the first beat of a pair waits one ``mem_clk``
cycle for the second, and the transform has at most three stages, which gives
about 14.4 of the 16 allowed.

Read throughput
~~~~~~~~~~~~~~~

A read stream needs one beat per ``mem_clk`` cycle in flight for the whole
memory latency. The 16 tags of 16 beats cover 256 cycles of memory latency,
against 100 in the workload, whose measured rate is given in :doc:`interface`.
The return buffer is read at 1.125 GHz, faster than it is written, and the R
channel is stopped only when the buffer is full.

Credit loops
~~~~~~~~~~~~

The inbound loop is six cycles at one flit per cycle: the router's send, the
hub input register, the FIFO write, the removal, the credit register, and the
router's count. Six credits, one per FIFO entry, cover it. Eight outbound
credits cover the router's loop with two to spare.

Write record lifetime
~~~~~~~~~~~~~~~~~~~~~

A record lives from its first granule to its release after the W beats: four
granules at one per cycle, the burst command through a two-stage synchronizer,
AW and four W beats read from the buffer, and the free back through a
synchronizer, about 16 ns. Carrying one granule per cycle takes four records in
flight, and five with margin. Fifteen mesh sources and the mover's own record
make the sixteen.

Wake path
~~~~~~~~~

The wake decode of the hub input register must reach a regional gate for the
next edge. The gate sits near the root, so its clock arrives about 300 ps
earlier than the hub register's. Of the 888 ps period, 27 ps of uncertainty,
about 300 ps of that latency difference and the gate's enable setup leave
about 540 ps for the register's clock-to-output, the decode, the OR with the
other terms and the wire from the west edge to the middle of the south edge.
This path is placed first.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

M1 rails, straps on M5 and M6 over the macros, and M7 straps that are the
block's supply pins. The top's M8 straps are assumed every 20 um per rail
pair, and the drop is fed at their crossings with the M7 straps. The block's
own static drop is at most 3% of 0.63 V (18.9 mV) per rail. The drop in the
top's M8 and M9 is the chip's budget. Macro power is taken as 4 mW per
256x128 and 1.5 mW per 64x64.

Floorplan
---------

::

    north (no pins)
    +------------------------------------------------------+
    | hub    |  write records   | staging | write buffer   |
    | input  |                  | pair at | 2x2  | mem     |  east: AW W B
    | and    |                  | north   |      | write   |
    | FIFO   |  mover, walker, transform  |      |         |
    |--------|                            |                |
    | hub    |  read return, tags  | return buffer | mem   |  east: AR R
    | out    |                     | 2x2           | read  |
    +------------------------------------------------------+
    south: APB (west part), clocks, resets and gates (middle), scan (east part)

Each register-file buffer is a 2x2 block about 60 um tall with its pins facing
west toward the ``noc_clk`` side, and a channel between its two columns. Their
pins are on M4 and the macros block M1 to M4, so the ``mem_clk`` side reaches
them across the macros on M6. Every M6 strap pair stays over the macros, which
leaves about 88% of the M6 tracks there to signals, because M5 and M7 both run
north to south and the macros' supply reaches the M7 pins only through M6. With
every M6 strap taken out there, the first sign-off measured a static drop of
62% at a return-buffer macro (run 006); with every other pair taken out, 3.2%
on VDD and 3.6% on VSS (run 007), against 3%. The
staging pair is flush with the north edge. NoC inbound pins sit at the middle
of the west edge with the outbound pins below them. Each macro input needs
about 50 ps of hold at every corner, so room is left beside the pin faces for
hold buffers. Signals use M1 to M7, and M8 and M9 are left to the top.

Scan
----

Full scan with muxed scan flops, stitched by location after the first global
placement into sixteen chains, each within one clock domain, with lengths
balanced within 10% in a domain. No chain ends on a synchronizer's first stage.
The scan ports stand in the RTL with ``scan_out`` tied low and are connected
by the flow.

Release 2.0
-----------

Release 2.0 lays out revision 2 again on release 1.0's outline, with clock
gates inferred below the regional gates, fewer hold buffers and spare cells. It
is built by ``make base2-final`` into ``build/base2`` from the stages above,
with the settings of ``flow/base2/``. Figures are those of run 015
(``runs/015-release-2.0-layout.rst``).

Second-level clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has no enable flop, so a register that holds its value takes a feedback
mux and a clock edge every cycle that its region runs. Synthesis turns the
enable of each bank of 8 to 32 flops that share one into a gate of the kit
(``ICGx2`` in the netlist, resized by the layout). Synthesis runs twice. The
first run gates freely, and ``flow/base2/gate_rules.py`` refuses a bank when:

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - its gate is not clocked by one of the six regional gates
     - the hub input register, wake logic, credit counters and APB registers
       stay ungated
   * - it holds a synchronizer stage, reset synchronizer, Gray pointer, hub
       input register, credit counter, wake register or APB register
     - a synchronizer chain is only flops, and a region must see its own wake
       term on the next edge
   * - an input port reaches its enable through logic
     - the gate's clock arrives before its bank's, so the enable has less time
   * - one of its registers had less than 100 ps of setup slack in release 1.0
     - as above; the slack of every register word is committed in
       ``flow/base2/release1_slack.tsv``, written by ``make
       base2-release1-slack`` from release 1.0's routed layout
   * - (no rule) its bits stay behind the multiplexer of the second run
     - the second run excepts every register word outside the accepted banks

The test enable of each inferred gate is ``scan_en``, connected by the
floorplan, and the synchronous reset is part of each enable. The first run
inferred 398 gates for 10,815 bits; 18 banks of 430 bits were refused, all for
release 1.0 slack under 100 ps, and the second run gave 382 gates for 10,508 of
21,680 flops (48.5%). Synthesis writes both tables
(``build/base2/reports/1_gate_rules.txt`` and ``1_gates.txt``).

In the tree, each gate is sized for its bank before the tree is built, so that
it drives the bank as a leaf buffer would. The builder still hangs one cluster
buffer below most gates. Where a gate drives one buffer alone, the buffer goes
and the gate takes its place, with the size and threshold whose arrival at the
bank is nearest to the buffer's, so that the stage count does not grow and the
balance holds.

Hold buffers
~~~~~~~~~~~~

Release 1.0 has 4,121 hold buffers in 1,804 strings: 2,906 from the tree
stage, 1,051 from the route stage and 164 from the rounds on the extracted
wires. ``make hold-causes`` times the worst path through each string with the
string's buffers taken out, in both modes at SS and FF on sign-off's
extraction, and gives the string one class. The rules are applied in order:
a buffer of the rounds after routing is ``after routing``, a string that ends
at a macro pin is ``macro input``, one that meets hold without its buffers is
``10 ps margin``, one that would meet the margin with the clock skew between
its launch and capture taken away is ``leaf group skew``, and the rest is
``short path``. Figures from run 014 on release 1.0's routed database:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Strings
     - Tree, route, after routing
     - Fix
   * - macro input
     - 1,926
     - 768
     - 1,627, 299, 0
     - one delay cell per pin for its deficit, and the macro clock earlier
   * - short path
     - 1,137
     - 358
     - 898, 239, 0
     - tree balance where the skew is part of the deficit
   * - leaf group skew
     - 488
     - 175
     - 335, 153, 0
     - tree balance
   * - 10 ps margin
     - 406
     - 379
     - 46, 360, 0
     - none (the margin is a limit)
   * - after routing
     - 164
     - 124
     - 0, 0, 164
     - tree balance for the few that skew binds

Every short-path and leaf-group-skew string starts at an input port, whose
hold is timed against the clock latency of the capturing register. The macro
inputs need 19.1 ps of delay at the median pin and 56.1 ps at most, which the
strings give with two buffers at the median and seven at most, while one
``HB3xp67`` or ``HB4xp67`` (35.6 or 45.8 ps at FF) covers most of them. Eleven
of the fourteen macro clock pins could take the whole deficit by an earlier
clock within the 80 ps skew limit, and the three others up to the limit.

The script's estimate, with what each fix removes:

.. list-table::
   :header-rows: 1

   * - Fix
     - Buffers removed
   * - tree balance (skew left only to OCV below the common point)
     - 829
   * - one delay cell per macro input
     - 1,067
   * - macro clock earlier, within the skew limit
     - 737
   * - feedback multiplexers taken from the 12,436 registers that the rules
       would gate (10.5 ps at FF on the median path into such a D pin; no D
       pin falls under 10 ps)
     - 0 added
   * - left
     - 1,488

The goal of release 2.0 is therefore 1,488 hold buffers, within the bound of
3,300. Release 2.0 frees the kit's delay cells (``HB1xp67`` to ``HB4xp67``, 11
to 34 ps at FF) for hold repair, so that one cell sized for the deficit
replaces a string. The route stage repairs hold only where it fails on the
global routes, and the rounds on the extracted wires give each end the delay
cells for its deficit with the 15 ps margin. That first layout kept the tree
builder's arrival at the macro clock pins and had 2,261 hold buffers (run 015).

The macro clock is then taken earlier at its cause. After the tree is built,
each buffer or staging macro clock pin whose inputs miss the repair margin is
moved to a higher level of its region's tree, through a tap buffer beside that
level's driver and below the regional gate. The arrival chosen is the latest
that gives the macro's inputs 25 ps of hold on placement estimates, within 70
ps of the domain's latest register at SS (skew limit 80 ps), with at least 60
ps of setup at the inputs and 50 ps of slew at the macro's clock buffer. The
aim lies above the repair's 10 ps margin because the setup repair after the
tree shortens some register-to-macro paths. The write clocks of the eight
buffers and the clocks of the two staging RAMs move 30 to 60 ps earlier at
SS; the skew bound stops the staging RAMs and two write buffers short of their
whole deficit. The rounds after routing, where an end is driven by a delay
cell of the tree stage that drives it alone, give that cell a larger size
instead of adding another. Release 2.0.1 has 1,307 hold buffers: 334 at macro
inputs, 363 on short paths, 337 for leaf group skew, 90 for the margin and 183
after routing (run 017). 827 of them are on paths from input ports, which
arrive at the ports' mean clock arrival with a minimum input delay of 0.

Spare cells
~~~~~~~~~~~

``flow/base2/spares.tcl`` places 1,430 spare cells (101.4 um2) after the scan
swap and before global placement, fixed and named ``spare_*``, all inputs tied
low through tie cells of their cluster (at most four inputs each) and outputs
open:

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Cells
   * - revision 2 mix
     - at the transform, (72.2, 108.3) um
     - 147 gates, 32 of them SLVT, 2 flops
   * - local groups
     - the two walkers' adders, the tag lookup and the hub mux
     - 36 or 37 gates each
   * - grid
     - 30 clusters on a 5 by 6 grid
     - 19 or 20 gates and one flop each
   * - spare flops
     - with the clusters, clock pin on the leaf of the region around them,
       D tied low
     - 32 ``DFFHQNx1`` (no scan)

The revision 2 change (147 gates) maps onto the spares within 30 um of the
transform, each by its own kind (``make base2-spare-mapping``). A grid
neighbourhood takes a change of up to 19 gates of these kinds. Release 1.0's
placement set the group places, and the spare check measures them again on
each layout.

Utilization
~~~~~~~~~~~

The core is release 1.0's, 148.23 x 222.48 um, so the die, macro places, pins
and grid repeat. The smaller netlist starts at 50.0% instead of 54%, and the
room goes to the spares and to hold and repair buffers.

Release 2.1: revision 3 in metal
--------------------------------

Release 2.1 is revision 3 (``doc/interface.rst``) made on release 2.0.1's
routed database as a metal-only change: every cell keeps its place and master,
16 spare cells are wired in, and only M2 to M4 with the vias V1 to V3 change.
``flow/rev3/edit.tcl`` makes the edit on ``build/base2/6_final.odb``,
``flow/rev3/splice.py`` puts the routed nets of the change into 2.0.1's DEF and
``flow/rev3/final.tcl`` writes the layout of ``build/rev3/`` (``make
rev3-final``). Figures in this section are from the build of run 019
(``runs/019-release-2.1-change.rst``).

Edit points
~~~~~~~~~~~

The points where revision 3 differs from 2.0.1's netlist were found by register
and by cone, from the registers that the RTL change reads and writes:

.. list-table::
   :header-rows: 1

   * - Point
     - Revision 2 netlist
     - Edit
   * - scale bytes, ``scale = clamped - 8`` into the 256 ``scale_data`` bits
     - two AND2 gates of ``pair_err``'s complement mask the scale, so a failed
       pair gives 0x00
     - each ``clamped`` bit is forced, for the scale logic only, to the value
       of 7 on a pair error (bits 0 to 2 high, 3 to 7 low), so the scale is
       0xFF; the two mask gates take their other input on the pin that took
       the mask. Each ``clamped`` flop's QN drives an inverter whose true
       value feeds both its own hold multiplexer and the scale logic: the
       multiplexer stays on the true value, and the scale loads move to an OR2
       or AND2 with the pair error (8 gates on the true side, 3 on QN for the
       scale gates that take QN itself), with one spare inverter for the pair
       error's true polarity
   * - drop flag of the descriptor queue
     - an AND4 sums the part 1 terms into ``drop``
     - ``take_first`` (AND2 of the queue's take and its part 1 complement), a
       replaced part 0 (AND3 of ``take_first``, ``open_valid`` and the
       queue's running reset), and an OR2 of both into ``drop``'s D
   * - ``ID`` bit 0
     - the read mux gives 0 in bit 0 of ``ID``
     - an OR2 of the read mux's bit 0 and the ``ID`` select register before
       the port buffer of ``apb_prdata[0]``

No cell lost its function, so no cell is left dead (``flow/rev3/dead_cells.tsv``
is empty), and no flop is added: every flop stays on its scan chain and the 32
spare flops stay unused. A first edit moved every load of the ``clamped``
flops' inverters to the forced value, its hold multiplexer's too; sign-off's
``equiv`` found the eight ``clamped`` registers' next states changed, and the
edit now keeps the hold path apart.

Spares used
~~~~~~~~~~~

``flow/rev3/spares_used.tsv`` lists the 16 spares, which the edit takes nearest
first among the free spares of their kind whose tie nets lie on M2 to M4: 12
at the transform (1 INV, 6 OR2, 5 AND2, 3 of them SLVT), 3 in grid cluster
``grid_0_2`` next to the queue (AND2, AND3, OR2) and 1 OR2 in ``grid_1_0``
next to the APB port buffers. ``make rev3-check-spares-list`` compares each
build's list with the committed one.

Masks and wiring
~~~~~~~~~~~~~~~~

51 nets changed their wiring: 35 of 2.0.1's nets that gained or lost a pin
and 16 new ones. The router saw every other net within 5 um of the change as
fixed special wiring, and the splice takes only the change's nets from its
session, so no other net moved. By ``make check-layer-changes`` (shapes of the
DEFs, joined where they meet):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
     - Wire added, removed (um)
   * - M2
     - 198
     - 118
     - 91.8, 56.1
   * - M3
     - 234
     - 85
     - 358.2, 38.3
   * - M4
     - 92
     - 18
     - 152.7, 48.2
   * - V1, V2, V3
     - 94, 260, 185
     - 80, 124, 38
     - -
   * - M1, V4 to V6, M5 to M7
     - 0
     - 0
     - -

The new V1 vias land on the cells' M1 pins, and their M1 enclosures lie within
the pins: ``make check-mask-layers`` finds the merged GDS's M1, like every
layer but M2 to M4 and V1 to V3, equal to 2.0.1's.

New paths
~~~~~~~~~

The new paths were timed on 2.0.1 before the edit and after it, in the layout
tool with the flow's SS and FF libraries and the extracted parasitics
(``build/rev3/reports/rev3_paths_before.rpt`` and ``rev3_paths_after.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack before, after (ps)
     - Hold slack before, after (ps)
   * - ``pair_err`` to the ``scale_data`` bits
     - +280.6, +54.8
     - +74.7, +121.0
   * - ``open_valid`` to ``drop``
     - +586.3, +495.3
     - +80.6, +86.8
   * - ``ID`` select to ``apb_prdata[0]``
     - +1,962.7, +1,840.6
     - +126.8, +131.2

The scale path is now the layout's worst setup path in the flow's timing
(+54.8 ps; 2.0.1's worst was +78.4 ps); it needed no spare buffer.

Spares left
~~~~~~~~~~~

By ``make spare-inventory``, 898 of the 914 spare cells (the 32 spare flops
among them) stay free, beside the 516 tie cells of the groups. The transform's
group keeps 137 of its 149 gates; its free gates within 30 um of
the transform would still take the 147 gates of revision 2, 145 of their own
kind and 2 by substitution. ``grid_0_2`` and ``grid_1_0`` keep 18 and 20 gates
and take a change of about 8 gates of revision 2's kinds, the other 28
clusters as before (10 to 17 gates).

Release 2.2: revision 4 laid out anew
-------------------------------------

Release 2.2 is revision 4 (``doc/interface.rst``) laid out with release
2.0.1's flow and settings (``flow/base2/``, ``flow/rev4/rev4.mk``) into
``build/rev4/``. Its change reaches ten modules and adds 17 flops: the read
intake keeps the aperture entry and the memory state of each read from the
cycle it leaves the input FIFO and holds the FIFO head while a taken read
waits for a tag, the hub tells the descriptor queue when another flit of a
waiting part 0's source leaves the FIFO, the control side answers register
accesses itself while the noc side is in reset, and a free write record clears
its abort flag. The hold term enters the hub's head decode, which also feeds
the regional wake terms, so the change is placed and timed with the rest
rather than wired onto spares, and release 2.2 carries all of release 2.0.1's
spare cells free for a later change.

Synthesis keeps 387 second-level gates for 10,637 of 21,697 flops (49.0%),
against 382 for 10,508 in release 2.0.1. One new register word, the read
intake's ``request_entry``, has no slack in release 1.0, so the gate rules
leave out the 32-bit bank that it shares with ``request_addr`` and its
registers keep their multiplexers. Outline, pins, pin order,
supply pins, macro places, grid and abstract are release 2.0.1's. Figures of
the layout are in the README (run 024).

Two steps of release 2.0.1's flow are changed for release 2.2 by its hook
(``flow/rev4/hook.tcl``), which sources release 2.0.1's hook and adds to it,
so that release 2.0.1 builds as before. Both act on hold buffers, which the
first layout of revision 4 (run 023) had 1,784 of, against the goal of 1,488:

* On the global routes the timing repair swaps thresholds on some 2,000 cells,
  which left two ends 3.4 and 2.5 ps short of hold. The hold repair, once any
  end fails, also pads ends that meet narrowly, and put 454 delay cells on
  them. The hook repairs the failing ends alone first, so the stage's own
  repair finds none to pad. The rounds on the extracted wires then give each
  end below their 15 ps margin one delay cell sized for its deficit.
* The scan clock balance ahead of the root muxes adds whole buffers until a
  tree lies within half a buffer of the noc tree's mean arrival, which left
  the mem tree 8.8 ps later than the noc tree in shift mode. The shift mode
  times every input port against the mean ``scan_clk`` arrival, which the noc
  registers set, so the round after routing in shift mode bought those ps
  back on 227 ``axi_rdata`` paths. The hook sets each chain again to the
  length and thresholds of its buffers whose mean arrival at SS lies nearest
  the noc tree's: the mem tree is then 1.2 ps before it, with 2 buffers of
  which one is RVT, and the apb tree 0.6 ps before it, with 6 buffers of
  which two are RVT.

With both, release 2.2 has 1,256 hold buffers and delay cells (release
2.0.1: 1,307). The tree stage adds 1,040 of them, the global routes 36 and
the rounds on the extracted wires 180.
