003 First clock trees
=====================

The first clock trees were built on the placement of the RTL before
``RD_TAGS`` was set to 16 (77,000 cells, 22,110 scan flops). Insertion delay
and skew were judged by ``scripts/clock_tree.tcl`` at SS with 5% OCV, on the
DEF that ``flow/cts.tcl`` writes (placement estimates, clock wires as M5).

Root muxes and regional gates
-----------------------------

The clock-tree script found the root muxes by the pattern ``*root*``, which
matches none of the instances (``u_noc_mux.u_mux``, ``u_mem_mux.u_mux``,
``u_apb_mux.u_mux``), and left the six regional gates where global placement
had put them, up to 86 um from the south edge. The floorplan now places the
three muxes on the first row at their clock pins and the six gates
(``u_*_gate.u_icg``) in the two rows above, fixed before global placement, and
stops unless it finds exactly three and six. Placement with ideal clocks went
from -5.4 ps to -36.7 ps; the worst path is the hub's credit counter
(``u_hub.credits_owed``), a chain of full adders with no relation to the gates,
and repair after the tree recovers it. The wake path into
``u_read_gate.u_icg/ENA`` kept 359 ps with ideal clocks.

Macro clock pins
----------------

In 003a the register-file and staging clock pins were taken off before the
tree and connected to the nearest leaf net after it. Each pin loads 25 fF and
lay 10 to 50 um from that leaf, so the macros came last:

::

    noc_clk: insertion delay 511.3 ps (limit 350), skew 130.1 ps (limit 80)
      latest u_write.g_buffer[0].u_ram.u_macro/wclk at 511.3
    mem_clk: insertion delay 399.0 ps (limit 350), skew 103.3 ps (limit 80)

In 003b each macro clock pin gets its own LVT buffer beside the pin, driven from
the level above the nearest leaf. The slew aim went from 75 to 50 ps, which
gave lighter levels and a shorter tree, and the root muxes and gates were
taken to LVT.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree builder's latency, noc_clk
     - noc_clk insertion, skew
     - mem_clk insertion, skew
     - Hold buffers
     - Setup, hold after repair
   * - 003a
     - 340 to 358 ps
     - 511.3, 130.1 ps
     - 399.0, 103.3 ps
     - 9,832
     - +23.8, +10.0 ps
   * - 003b
     - 306 to 327 ps
     - 420.0, 84.9 ps
     - 328.8, 48.0 ps
     - 7,696
     - +6.5, +10.0 ps

The estimate of 003b still failed. On the routed and extracted layout of the
same tree (run 004a) the script gave 267.0 ps and 54.6 ps on ``noc_clk`` and
248.0 ps and 71.3 ps on ``mem_clk``, and passed. The placement estimate, with
every clock wire at M5's resistance, was about 150 ps later than the extracted
tree; the difference was not traced further.

Hold
----

About 4,500 endpoints missed hold after the tree, mostly scan inputs: 3,814 of
the hold cells drive an ``SI`` pin, 615 a ``D`` pin. A scan input is fed by
the previous flop of its chain with no logic between, so any skew between the
two leaves shows as a hold miss. The HB delay cells
stay barred with the other ``xp`` cells, so the repair uses BUFx2 and BUFx4.
Not checked at this stage: the shift mode, whose tree is the same one through
the root muxes.
