005 Full layout for sign-off
============================

Run 005 took the RTL with ``RD_TAGS`` = 16 and the per-element E4M3
conversion through every stage with ``make final``: synthesis, floorplan,
placement, clock tree, routing, two ECO rounds, fill, DEF, GDS and the layout
picture. Two changes from 003b and 004a came with it. The floorplan takes the
root muxes to LVT and the six regional gates to ``ICGx4_ASAP7_75t_L`` before it
fixes them, and the clock-tree stage removes the buffer that the tree builder
puts between each clock port and its root mux, which sits at the pin.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement, ideal clocks
     - +22.5
     - -
     - 18,352 um2, 56%; core 148.07 x 222.21 um
   * - clock tree, before and after repair
     - -49.4, +13.1
     - -75.0, +10.0
     - tree builder's latency 305 to 330 ps on ``noc_clk``; 6,939 hold buffers
   * - global routes, before and after repair
     - +4.5, +86.9
     - -3.3, +10.1
     - no overflow; 35 hold buffers
   * - detailed route
     - -
     - -
     - 0 violations; 620,850 um of wire
   * - ECO round 1, extracted, before and after
     - +99.1, +99.1
     - -3.7, +2.8
     - 237 hold ends buffered, 739 nets routed again
   * - ECO round 2, extracted, before and after
     - +99.1, +99.1
     - +2.8, +5.0
     - 8 hold ends buffered, 54 nets routed again
   * - final, extracted
     - +99.1
     - +5.0
     - 19,319 um2, 59%; 90,119 cells, 2.6% SLVT

Global routing left no overflow:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Clock tree
----------

``scripts/clock_tree.tcl`` on the routed and extracted layout before the ECO
rounds, which add no clock cells:

::

    noc_clk: insertion delay 245.0 ps (limit 350), skew 62.7 ps (limit 80)
    mem_clk: insertion delay 214.0 ps (limit 350), skew 77.8 ps (limit 80)
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains

The ``mem_clk`` skew has 2 ps to spare. The mem write region reaches its
registers 136 to 169 ps after the edge, the mem read region 183 to 201 ps and
the ungated ``mem_clk`` registers 195 to 214 ps; the tree builder put the mem
read gate two buffers below the root mux and the mem write gate directly on
it, balancing on estimates that the routed wires did not follow.

ECO
---

The hold ends were mostly input ports against their registers (``axi_rdata``
into ``u_read.u_axi.beat_data``, ``noc_in_flit`` into ``u_hub.in_flit``) and
scan inputs between regions. The ECO stage gives each end that misses a 5 ps
margin on the extracted wires a chain of BUFx2 cells ahead of its pin, one for
every 9 ps missing, where setup slack allows three times the added delay. The
first attempt named the new cells ``5_2_eco_hold_*``; a Verilog name cannot
begin with a digit, and the sign-off run that read them stopped in its
netlist checks, so it was ended after three minutes and the cells are now
named ``eco_5_2_hold_*``.

The project's own checks on the routed netlist and DEF of 005 (``make checks``):
clock tree 346.5 ps insertion and 65.5 ps skew on ``noc_clk``, 256.9 and 39.5 ps
on ``mem_clk``; SLVT 2.6% of 90,119 cells; the six gates 3 to 6 um from their
roots; sixteen chains of 21,678 flops flushed; idle over full-load
standard-cell power 5.2% at SS (3.8% at TT) from the ``idle`` and
``workload`` runs on the netlist. The ``noc_clk`` insertion delay has 3.5 ps of
margin, and read 350.1 ps with the flow's own SPEF in place of the script's
extraction, so it may fail under another extraction. Its latest sink is a
staging macro clock pin, about 40 ps after the latest flop.
