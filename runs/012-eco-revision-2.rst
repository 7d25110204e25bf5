012 Revision 2 as an ECO on release 1.0
=======================================

Revision 2 changes the E4M3 code of an infinite BF16 element from 0x7F to 0x7E
with its sign, and ``ID`` from 0x4D475701 to 0x4D475702 (``doc/interface.rst``).
It is made as an ECO on the routed database of release 1.0, which ``make``
rebuilds byte for byte: the final DEF and database of this build have the
SHA-256 sums of run 011 (``c40bf80c...`` and ``5681b0e2...``).

Change and tests
----------------

``eco/rtl.patch`` changes two lines of ``rtl/mgw_xform_e4m3.sv`` and the ID
constant of ``rtl/mgw_apb.sv``. ``eco/tb.patch`` updates the reference model
and adds the directed checks: the ``transform`` run converts five groups whose
160 codes and 5 scale bytes are compared with typed-in constants (positive and
negative infinity, NaN with several mantissas and both signs, the largest
finite BF16, values that round to 448 and values that round past it, in groups
whose scale saturates them and in groups whose scale does not), and the
``apb`` run reads ``ID``. The bench keeps its twelve runs.

``make eco-bench-rev1`` runs the new bench on the release's RTL. All four runs
(transform and apb, in Verilator and in the simulator) fail as they must::

    verilator    transform  FAIL as it must: BENCH FAIL t=627.572 ns: transform code of infinity: group 0 element 0 (bf16 7f80) gave 7f, expected 7e
    verilator    apb        FAIL as it must: BENCH FAIL t=464.200 ns: ID reads 4d475701, expected 4d475702 (revision 2)

``make eco-bench`` passes both runs on the patched RTL in both simulators.
Four hand-made faults (a NaN code that loses its low bit, ties that always
round up, no saturation at 1.875 times the top power, and exponent 255 counted
in the scale in RTL and model alike) were each caught by the typed-in checks;
the last one only by them, since the model made the same mistake.

Estimate
--------

Before the first ECO run the router's functional ECO was tried in a scratch
session on the release's final database, with the patched netlist in the
layout's form (below). It reported "Of 88968 inputs of registers, blocks and
output ports 2 get another signal. 27 gates of the new netlist come, 25
signals are mended by a few gates, 65 inputs of gates move" and "Of 203331
cells 14 go and 146 come; 27 pins of cells that stay change nets; 333 nets
have other pins". The goals of ``signoff/mgw_eco.toml`` were set from that:
at most 160 cells added, 20 removed, 1,000 nets rerouted (the 333 nets and
twice as many neighbours that the router may move), and no cell moved.

How the cones were found
------------------------

A new synthesis of the patched RTL is not the release's netlist with a small
edit: a comparison of the two netlists by the structure of each register's
fan-in cone found 17,894 of them different, so structure cannot find the
change. The router's functional ECO compares the logic by proof instead, but
given the synthesized netlist it turned all 21,680 scan flops back into the
plain flops of that netlist and dropped the buffers of the scan paths (28,744
cells gone, 21,842 new). ``flow/eco_target.py`` therefore writes the
synthesized netlist in the layout's form: every flop is the layout's scan flop
of its name, with scan in and scan enable from the register or port that
drives them in the layout, and each scan output is driven by its chain's last
flop. On that netlist the ECO changed only the two outputs and the mended
signals above, and no register's kind.

Runs of the ECO stage
---------------------

All from the release's final database (``make eco-final``), 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (flow, SS)
     - Cause found
   * - A
     - the ECO as the router made it
     - -322.9 ps
     - 21 new loads on the unbuffered output of ``u_mover.transform``: 485 ps
       from clock to output
   * - B
     - a buffer of their own for the new loads, placed among them; a port
       buffer for each changed output
     - -100.0 ps
     - the mended logic puts five gates in series into the rounding of the
       transform, from ``clamped_copy`` to the sink's queues
   * - C
     - cells on paths through the new cells below 10 ps take SLVT of the
       same footprint (25 cells)
     - -6.3 ps
     - the load buffer among the loads lengthened the transform flop's own
       wire (190 ps from clock to output): ``transform`` into
       ``u_mover.sink.sub_field[7]``, through no new cell
   * - D
     - the load buffer beside the driver; the timing round also takes paths
       through the release's nets whose pins changed
     - +15.0 ps
     - none

A first try before run A started from a stale database in the working build
folder instead of the release's; it was stopped and is not counted.

Run D is the ECO: ``flow/eco_change.tcl`` (the change, placement with every
cell of the release locked, routing of the changed nets, fill) and
``flow/eco_timing.tcl`` (the threshold round on the extracted wires, then the
sign-off files). The router found no violation. Its reports::

    eco: 333 nets have other pins
    eco: 21 new loads of _021356_ buffered
    eco: output apb_prdata[0] buffered
    eco: output apb_prdata[1] buffered
    eco: 149 new cells to place
    eco: 336 nets to route
    eco: round 1, 4 ends below 10.0 ps, 25 cells to SLVT
    eco: 149 cells added, 14 removed, 20 resized, 0 moved

The worst path through the new cells before the threshold round (run D's
``eco_new_cell_paths_before.rpt``) and after it::

    before  -100.02 ps  u_mover.xform.clamped_copy[0][0] -> u_mover.sink.out_queue.entry1[24]
    after    +15.03 ps  u_mover.xform.clamped_copy[1][1] -> u_mover.sink.wr_queue.entry0[97]
    hold     +62.43 ps  u_mover.xform.beat_data[168] -> u_mover.sink.wr_queue.entry1[201] (FF)

The change took 246 s and the timing round 237 s (each with the loading of
the database, about two minutes). The equivalence check of the routed netlist
against the patched RTL (``make eco-lec``) passed in 33 s: "EQUIVALENT (exit
0)".

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 011)
     - Revision 2 (run D)
     - Estimate
   * - cells added
     - -
     - 149 (146 of the ECO, 1 load buffer, 2 port buffers)
     - at most 160
   * - cells removed
     - -
     - 14 (12 gates of the old cones, 2 port buffers)
     - at most 20
   * - cells resized
     - -
     - 20 (threshold only, to SLVT, same footprint)
     - -
   * - cells moved
     - -
     - 0
     - 0
   * - nets whose pins changed, routed again
     - -
     - 336
     - at most 1,000 rerouted
   * - placed cells
     - 86,153
     - 86,288
     -
   * - flow's final setup, hold
     - +20.5, +15.1 ps
     - +15.0, +15.1 ps
     -
   * - SLVT share (own check)
     - 3.76%
     - 3.79%
     -
   * - clock tree (own check), noc_clk and mem_clk
     - 282.1 ps, 41.8 ps; 206.5 ps, 23.5 ps
     - 282.2 ps, 41.8 ps; 206.5 ps, 23.5 ps
     -

Of the new cells, 144 lie among the transform's registers (x 41 to 114 um,
y 90 to 132 um, where the transform's registers span x 34 to 123 um and y 73 to
134 um), and the other five, the ID logic and the two port buffers, at the APB
pins on the south edge (y under 5 um). Positions from the final DEF. The
removed cells are named under ``except`` of the ``[frozen]`` table with their
reason.

Sign-off
--------

``signoff run signoff/mgw_eco.toml --record`` (signoff 1.6d, 04:13 to 05:52,
1 h 38 min, at most 12.2 GB resident in the command's own process and about 35
GB in use on the machine at its busiest) on run D's layout. Every check passed
but one::

    PASS  rebuilt      9 of 9 items passed, 14 s
    PASS  bench        18 of 18 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 602 s
    FAIL  frozen       6 of 7 items passed, 612 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  coverage     3 of 3 items passed, 626 s
    PASS  lvs          7 of 7 items passed, 930 s
    PASS  slack        36 of 36 items passed, 1377 s
    PASS  rtl          6 of 6 items passed, 1588 s
    PASS  gatesim      24 of 24 items passed, 1623 s
    PASS  drc          3 of 3 items passed, 1962 s
    PASS  mutants      2 of 2 items passed, 2094 s
    PASS  ir           2 of 2 items passed, 2703 s
    PASS  clocks       16 of 16 items passed, 5886 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mgw-rev2 (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline, clock tree
or placement beyond the fourteen removed cells; it failed only because the
configuration listed fill as an exception, and fill is not counted as a change.
That entry was taken out, and ``signoff run signoff/mgw_eco.toml --only frozen``
on the same layout (own ``--out``) then passed: "PASS frozen 7 of 7 items
passed". The whole sign-off of the release run (run 013) is the one that counts
for release 1.1. The gate-level check ran the patched
bench, with its directed checks, on the resynthesized netlist and on the ECO's
routed netlist from three random starts and from all ones, and every run
passed.

Figures per mode and corner, release 1.0 from run 011's sign-off and revision 2
from this one (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 2
   * - setup func SS, TT, FF
     - +22.7, +155.3, +223.3
     - +22.7, +155.3, +223.3
   * - setup shift SS, TT, FF
     - +945.6, +961.9, +971.4
     - +945.6, +961.9, +971.4
   * - hold func SS, TT, FF
     - +31.3, +21.3, +14.0
     - +31.3, +21.3, +14.0
   * - hold shift SS, TT, FF
     - +14.9, +16.4, +14.0
     - +13.9, +17.1, +14.0
   * - hold between registers at FF, func and shift (own check)
     - +14.0, +14.0
     - +14.0, +14.0

The worst setup path (``axi_awready`` into ``u_write.u_axi.outstanding[5]``) is
the release's in every corner. The one hold figure that moved by more than
0.1 ps is shift SS, now ``apb_psel`` into ``u_apb.pslverr`` (+13.9 ps), a port
path in the APB unit whose neighbourhood took the new ID logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 2
   * - static drop, worst rail
     - 2.42% (VSS)
     - 2.42% (VSS)
   * - power at the workload, TT
     - 75.18 mW
     - 75.18 mW
   * - clock slew, port skew
     - 37.3, 24.7 ps
     - 37.3, 24.7 ps
   * - die; cell area
     - 33,784 um2; 14,217.4 um2
     - 33,784 um2; 14,227.3 um2
   * - placed cells
     - 86,153
     - 86,288
   * - wire length, vias
     - 642,929 um, 915,637
     - 643,667 um, 916,886
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants, control mutants; coverage, lines and branches
     - 28 of 30, 20 of 20; 98.4%, 97.9%
     - 28 of 30, 20 of 20; 98.4%, 97.9%
   * - read stream, copy; read and transform latency
     - 0.9998, 1.0000; 9 and 13 cycles
     - 0.9998, 1.0000; 9 and 13 cycles
   * - cells added, removed, resized, moved; nets rerouted (frozen check)
     - -
     - 149, 14, 20, 0; 349 (goals at most 160, 20, -, 0; 1,000)

The two mutants that survive are the release's two gate-enable mutants
(``README.rst``). ``rebuilt`` found the nine files of ``views/rev2/`` equal to
the ones just built.

The project's own checks on revision 2 (``make eco-checks-layout``,
``eco-check-views``, ``eco-check-views-bad``, ``eco-check-hold-inside``)::

    PASS slvt_share: SLVT is 3.79% of 86288 standard cells, limit 28%
    PASS gates: six regional gates at their roots, and only the allowed registers ungated
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains
    PASS scan_shift: every chain carries the pattern, 21680 flops in 16 chains
    PASS views_compare: func SS: 2670 port figures within 2.0 ps; worst ... late +0.620 ps (scan_out[10]) ...
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode

The read-back caught each of its three bad cases on the views of revision 2.
The clock tree figures are ``noc_clk`` 282.2 ps and 41.8 ps of skew,
``mem_clk`` 206.5 ps and 23.5 ps. The idle-power check first ran the release's
bench on the revision 2 netlist, whose workload run then failed; it now runs
the patched copy's bench and passes: "PASS idle_power: idle over full load is
6.10% at SS (4.01% at TT), limit 15%" (release 1.0: 6.09% and 4.01%).

Reproduction
------------

The ECO was built twice, in the working build and on a fresh clone with the
release's build copied in: the final DEF (``248d9f65...``), database
(``1bb9b98d...``) and GDS (``71922ae9...``) are byte-identical. The release's
GDS, rebuilt in both, is ``374b1431...`` each time, so the merge no longer
writes its dates.

Metal-only version
------------------

Release 1.0 has no spare cells, so the ECO changed the base layers. A
metal-only version of the same change would have needed, from spare cells:
44 inverters, 23 AND3, 20 NOR2, 17 OR2, 14 AND2, 13 AO32, 4 AND4, 3 NAND2,
3 buffers, 1 each of OA332, OA33, OA211, NOR3 and AO221, and a tie-low
cell: 147 cells (the two port buffers are not needed, since the old ones
would be rewired). It would also have had to meet the 100 ps miss of the new
paths without the 20 threshold swaps, which change implant layers, so the
spares near the transform lanes would have to be SLVT. A later base that is to
take such a change should hold about 150 spare gates of these kinds near the
mover's transform.
