009 Insertion delay as sign-off times it, SLVT tree, scan chains by clock leaf
==============================================================================

Run 008 passed sign-off, but its ``noc_clk`` insertion delay stood at 346.1 ps
against the limit of 350 in the project's clock-tree check, and earlier runs
had given the same kind of tree figures from 245 to 350 ps depending on how
they were measured. The clock tree stage also added about 7,700 hold
buffers, half of them on scan inputs. This run settles the measurement,
rebuilds the tree in SLVT, and re-stitches the scan chains after the tree.
Every experiment starts from the placement of 008 (``build/mgw/3_place.odb``,
RTL of the freeze).

How insertion delay is measured
-------------------------------

All figures below are for the layout of 008, at SS with 5% OCV, the late
arrival of the rising edge at the latest flop or SRAM clock pin of
``noc_clk``.

.. list-table::
   :header-rows: 1

   * - Parasitics and timer
     - ``noc_clk`` latest (ps)
     - Latest pin
   * - estimate after placement, clock wires at M5 (the tree stage's report)
     - 349.7
     - staging macro ``clk``
   * - global routes, estimate of the layout tool
     - 372.3
     - staging macro ``clk``
   * - layout tool's extraction of its database, its timer
     - 342.9
     - staging macro ``clk``
   * - project check before this run: OpenROAD extraction of the final DEF
       with no via resistance
     - 346.1 (346.2 on the DEF before the ECO rounds)
     - staging macro ``clk``
   * - sign-off's SPEF of 008, layout tool's timer
     - 351.9
     - staging macro ``clk``
   * - OpenROAD extraction of the final DEF with the PDK's via resistances,
       OpenROAD's timer (settled method)
     - 353.3
     - staging macro ``clk``

The DEF carries no via resistance. Without it the extractor takes every cut
as a short, which made the project's check about 7 ps early. With the PDK's
via resistances (``set_layer_rc -via`` in the platform's ``setRC.tcl``) the
check's SPEF is the one that sign-off extracts: it equals
``build/signoff/whole2/parasitics/SS.spef`` of 008 byte for byte after its
date line. OpenROAD's timer and the layout tool's timer then differ by
1.4 ps on the same SPEF. The layout tool's own extraction reads 10 ps less.
The settled method is therefore the last row, now in
``scripts/clock_tree.tcl`` through ``scripts/extract.tcl``, and by it run 008
misses the limit by 3.3 ps at the staging macros.

Sign-off's own clock report of 008 lists the register clock pins only, from
266.2 to 317.2 ps on ``noc_clk``. Its figure for ``u_stage.keep_old[10]``,
317.2 ps, lies within 1 ps of the mean of that pin's early and late arrivals
by the settled method (292.5 and 340.7 ps), so it reads about 20 ps earlier
than the late arrival and leaves the macros out.

The 245.0 ps that run 005 recorded before its ECO rounds could not be
reproduced. The same script on 008's routed DEF before the ECO rounds gives
346.2 ps, and that DEF of 005 was not kept, so the figure is withdrawn.

The placement estimates depend on the estimator. The layout tool's estimate
in the tree stage's report read 008 within 4 ps of the extracted tree. The
project check's own estimate (OpenROAD, every clock wire at M5's resistance and
capacitance) read the tree of run 010 at 320.4 ps against 282.1 ps extracted,
38 ps late. The 150 ps by which that estimate ran late on run 003 came on a
tree whose macro clock pins hung on shared leaves, which run 003 then changed.
That tree is gone, and the gap was not reproduced or traced further. Trees are
therefore judged on the global routes or extracted, never on the estimate.

Tree
----

The latest path of 008 ran through the root mux, the root buffer, the staging
gate and six buffer levels to a BUFx6f that took 63 ps into the staging
macro's 25 fF clock pin. Each level took 30 to 40 ps at SS in LVT. Variants of
the tree stage, judged by the latest sink on the global routes (about 20 ps
later than the extracted tree on 008):

.. list-table::
   :header-rows: 1

   * - Variant
     - ``noc_clk`` latest, spread
     - ``mem_clk`` latest, spread
     - Hold buffers of the stage
   * - 008: LVT tree, BUFx6f at the macros
     - 372.3, 67.8
     - 270.9, 35.6
     - 7,712
   * - SLVT tree, muxes and gates; BUFx12f at the macros, two levels above
       the leaf
     - 343.8, 142.4
     - 279.5, 125.1
     - 6,985
   * - SLVT, BUFx12f one level above the leaf (kept)
     - 306.6, 50.0
     - 229.9, 31.5
     - 5,542
   * - as above with a slew aim of 60 ps in place of 50
     - 305.5, 52.8
     - 222.8, 33.3
     - 5,875

Driving the macros from two levels up made them the earliest sinks and
loaded the upper levels, and the registers behind them came later. A slew
aim of 60 ps gained nothing in latency. The kept variant was routed as run
009 with the chains of 008: the project's check (settled method) gave
285.2 ps insertion and 44.3 ps skew on ``noc_clk``, 207.8 and 25.2 ps on
``mem_clk``. The SLVT tree adds about 700 cells to the SLVT share.

Scan chains by clock leaf
-------------------------

The chains are stitched by location after the first global placement, when
no tree exists, so neighbours in a chain sit on different leaves, and a scan
input fed directly by the previous flop's output misses hold by the skew
between the leaves. ``flow/scan_restitch.tcl``, sourced by the tree stage
after the scan clock balance, walks each domain's tree from its root and
takes the flops leaf by leaf, later branches first, nearest first inside a
leaf. It keeps sixteen chains on the same ports and domains (1 ``apb_clk``,
1 ``mem_clk``, 14 ``noc_clk``, lengths within 0.1%), follows each of the 62
synchronizer first stages by its own second stage, removes the 46 buffers of
the old chains and repairs the longer hops (58 buffers on the SLVT tree). Hops between leaves
fell from 9,407 to 652, and the scan wiring grew from 38.4 to 45.0 mm. The
script refuses a chain that breaks any of these rules. The scan-shift
simulation passed on a netlist written after the re-stitch on 008's tree.

The placement stitch pairs only 3 of the 62 first stages with their second
stages, because most second stages read the first through the clear's gate.
No chain of 008 ended on a first stage, and the re-stitch now pairs all 62 by
the synchronizer's stage names.

Hold buffers of the tree stage by the pin that they drive (``make
hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Pin driven
     - 008 tree and chains
     - SLVT tree, chains of 008
     - SLVT tree, chains by leaf
   * - scan input (SI)
     - 3,792
     - 2,658
     - 17
   * - data input (D)
     - 1,800
     - 1,232
     - 1,232
   * - macro input
     - 1,143
     - 931
     - 925
   * - other (mostly inverter inputs ahead of a D)
     - 977
     - 721
     - 732
   * - total
     - 7,712
     - 5,542
     - 2,906
   * - setup after the stage (ps)
     - +23.8
     - +19.6
     - +55.1
   * - standard-cell and macro area (um2)
     - 19,236
     - 19,111
     - 18,907

ECO setup margin
----------------

With both changes routed, the ECO rounds closed at +2.1 ps setup and +15.1 ps
hold on the flow's extraction. The first round's input buffers and hold chains
took the ``mem_clk`` input path from ``axi_awready`` into
the write unit's outstanding counter from +18.0 to +2.1 ps. The last
functional round now repairs setup below a 20 ps margin (``ECO_SETUP_MARGIN``):
+20.6 ps after it, hold unchanged at +15.1 ps.

What was not run
----------------

Runs 009 and the re-stitched copy were not signed off. Their figures come from
the flow and the project's clock-tree check. The layout that is signed off
is the clean build of run 010, from the committed scripts.
