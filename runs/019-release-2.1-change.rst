019 Release 2.1: revision 3 in metal on release 2.0.1
=====================================================

Revision 3 (``doc/interface.rst``) was made on release 2.0.1's routed layout as
a metal-only change (``doc/plan.rst``, Release 2.1) and signed off against the
locked limits by ``signoff/mgw_rev3.toml`` (``mgw-rev3``). Release 2.0.1 was
first rebuilt on this machine by ``make base2-final base2-views`` from an empty
build folder (23:17 to 23:36): every view had the sum that run 018 lists, so
the change starts from 2.0.1 byte for byte.

The layout of this run is commit ``62c15e5`` (``flow/rev3/``), built by ``make
rev3-final`` with the thread counts of ``tools/tools.mk``: the edit with its
routing took 99 s, the splice, read-back, extraction, GDS merge and pictures
about 2 minutes more. Its whole sign-off was ``make signoff-rev3-run
SIGNOFF_ARGS=--record`` at ``4bd07dc`` (00:17 to 01:04, 7 cores), beside the
equivalence checks and the project's own checks of the same build, which
added nothing to the layout.

A first edit
------------

The first edit (commit ``84113ca``) forced each ``clamped`` bit for every load
of its flop's output, and gave SIGNOFF FAIL in ``equiv``: "8 of 21685
registers' next states differ from the synthesised netlist:
u_mover.xform.clamped[0], u_mover.xform.clamped[1], ...". Each ``clamped``
flop keeps its hold multiplexer, fed by the same inverter as the scale logic,
so a pair error while the flop held its value changed the value. The edit now
leaves the hold multiplexer on the flop's own value and moves only the scale
logic's loads (``scale_fork`` in ``flow/rev3/query.tcl``), with three more
spares. That first layout's sign-off was stopped after ``crossings``.

Verdict
-------

``signoff run signoff/mgw_rev3.toml -j 7 --record`` (signoff 1.6d), its checks
ordered by the time each ended::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 10 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 210 s
    OPEN  frozen       12 of 13 items passed, 309 s
            fail layer/M1: 49 changes: _007264_ (VIA12 new at 71.145 107.649), ...
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  equiv        6 of 6 items passed, 548 s
    PASS  parasitics   3 of 3 items passed, 1022 s
    PASS  electrical   13 of 13 items passed, 1023 s
    PASS  slack        36 of 36 items passed, 1027 s
    PASS  corners      11 of 11 items passed, 1027 s
    PASS  macros       11 of 11 items passed, 1158 s
    PASS  crossings    10 of 10 items passed, 1419 s
    PASS  routing      6 of 6 items passed, 1499 s
    PASS  coverage     3 of 3 items passed, 1533 s
    PASS  rtl          6 of 6 items passed, 1541 s
    PASS  bench        18 of 18 items passed, 1566 s
    PASS  power        5 of 5 items passed, 1696 s
    PASS  ir           2 of 2 items passed, 1904 s
    PASS  gatesim      24 of 24 items passed, 2174 s
    PASS  drc          3 of 3 items passed, 2309 s
    PASS  mutants      2 of 2 items passed, 2383 s
    PASS  exceptions   3 of 3 items passed, 2773 s
    PASS  clocks       16 of 16 items passed, 2774 s
    PASS  constrained  19 of 19 items passed, 2774 s
    PASS  sdc          25 of 25 items passed, 2775 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       1 of 1 items passed, 55 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mgw-rev3 (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, record

The one open item is ``layer/M1`` of ``frozen``, which stands in
``signoff/pending`` with a reason that starts with "tool:". The frozen check
takes a via as a shape of both its metals, so each VIA12 that the change adds
on a spare's pin or removes from a pin that left a net counts as a change of
M1 (49 of them). The change must land V1 on the cells' M1 pins, and the plan
opens V1 while it keeps M1. The project's mask comparison stands in: the M1
drawing of the merged GDS is unchanged (below). The other frozen items passed:
ports, pins, pin order, outline, base layers, the clock tree, V4, M5, V5, M6,
V6 and M7, with 0 cells added, removed, resized or moved.

Before and after
----------------

Release 2.0.1's figures are those of run 018's release run, whose layout this
run rebuilt byte for byte; release 2.1's are this run's.

Cells used, by group and kind (``make spare-inventory``,
``flow/rev3/spares_used.tsv``):

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Free, 2.0.1 / 2.1
     - Largest change the group takes, 2.0.1 / 2.1 (gates of revision 2)
   * - transform mix
     - 1 INV, 6 OR2, 5 AND2 (3 SLVT)
     - 149 / 137
     - 147 / 94 of its own cells; within 30 um, revision 2 still fits (145 by kind, 2 by substitution)
   * - ``grid_0_2`` (queue)
     - 1 AND2, 1 AND3, 1 OR2
     - 21 / 18
     - 17 / 8
   * - ``grid_1_0`` (APB port buffers)
     - 1 OR2
     - 21 / 20
     - 17 / 8
   * - the other 28 clusters and 4 local groups
     - none
     - as before
     - as before (10 to 33)

In all 16 spares are used and 898 of 914 spare cells stay free, beside the 516
tie cells of the groups. No cell is left dead. The spare check notes "2 ties
without a load": two tie cells whose every input is now in use.

Nets and wiring (sign-off ``frozen`` and ``routing``; ``make
check-layer-changes``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 2.1
   * - nets rerouted
     - -
     - 51: 35 of 2.0.1's nets that gained or lost a pin, 16 new; no other net moved
   * - wire added, removed on M2, M3, M4 (um)
     - -
     - +91.8/-56.1, +358.2/-38.3, +152.7/-48.2; +602.7/-142.6 in all
   * - wire length, vias
     - 591,503 um, 756,907
     - 591,963 um, 757,204
   * - DRC, router violations, opens
     - 0, 0, 0
     - 0, 0, 0

Shapes changed per layer (``make check-layer-changes``, DEF shapes; ``make
check-mask-layers``, merged GDS):

.. list-table::
   :header-rows: 1

   * - Layer
     - DEF shapes added, removed
     - GDS mask, XOR polygons
   * - M1
     - 0, 0 (94 V1 enclosures added and 80 removed, within the pins)
     - 0
   * - M2, M3, M4
     - 198/118, 234/85, 92/18
     - 245, 277, 107 (1.51, 6.63, 4.25 um2)
   * - V1, V2, V3
     - 94/80, 260/124, 185/38
     - 122, 358, 221
   * - V4 to V6, M5 to M7 and every other layer
     - 0
     - 0

Setup and hold by mode and corner (sign-off ``slack``; worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 2.0.1 / 2.1
     - Hold, 2.0.1 / 2.1
   * - func SS
     - +85.5 / +76.8
     - +31.7 / +31.7
   * - func TT
     - +198.7 / +198.7
     - +22.3 / +22.3
   * - func FF
     - +251.3 / +251.3
     - +12.5 / +12.5
   * - shift SS
     - +949.1 / +949.1
     - +31.7 / +31.7
   * - shift TT
     - +965.8 / +965.8
     - +22.3 / +22.3
   * - shift FF
     - +973.1 / +973.1
     - +11.2 / +10.6

Release 2.1's worst setup path is new: from the hub's head pointer
(``u_hub.head[0]``) through the queue's take term and the three new gates into
the drop flag, +76.8 ps at func SS. The hold figure at shift FF is the same
path as in 2.0.1, from ``axi_rdata[17]``, 0.6 ps lower. Hold between registers
at FF (``make rev3-check-hold-inside``): +12.5 ps in both modes, ports +18.8
ps (func) and +10.6 ps (shift).

The new paths in the layout tool's own timing (SS and FF, extracted wires;
``build/rev3/reports/rev3_paths_before.rpt`` on 2.0.1 and
``rev3_paths_after.rpt``), setup and hold slack in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, before / after
     - Hold, before / after
   * - ``pair_err`` to the ``scale_data`` bits
     - +280.6 / +54.8
     - +74.7 / +121.0
   * - ``open_valid`` to ``drop``
     - +586.3 / +495.3
     - +80.6 / +86.8
   * - ``ID`` select to ``apb_prdata[0]``
     - +1,962.7 / +1,840.6
     - +126.8 / +131.2

Clocks, power and drop:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 2.1
     - Source
   * - insertion delay, ``noc_clk`` / ``mem_clk``
     - 282.5 / 211.4 ps
     - 282.5 / 211.4 ps
     - ``make rev3-checks-layout``
   * - skew, ``noc_clk`` / ``mem_clk``
     - 53.5 / 37.5 ps
     - 53.5 / 37.5 ps
     - ``make rev3-checks-layout``
   * - power at the workload, TT
     - 68.18 mW: macros 50.99, sequential 8.95, clock 4.84, combinational 3.40
     - 68.18 mW: macros 50.99, sequential 8.95, clock 4.84, combinational 3.40
     - sign-off ``power``
   * - standard-cell power at the workload, SS; idle over full load
     - 22.27 mW; 9.83% at SS, 6.24% at TT
     - 22.27 mW; 9.83% at SS, 6.24% at TT
     - ``make rev3-checks-layout``
   * - static drop
     - VSS 2.41% (16.8 mV), VDD 2.12%
     - VSS 2.41% (16.8 mV), VDD 2.12%
     - sign-off ``ir``

Equivalence
-----------

``make rev3-lecs`` on the same build: the gate names of revision 3's synthesis
equal 2.0.1's ("PASS gate_names: 382 inferred gates of the same names, each
before the same registers (10508 in all)"), and the comparison fails on a
renamed gate and on a register moved to another gate. Under revision 3's hints
the edited netlist is equivalent to revision 3's RTL (exit 0 in 26 s); one
gate changed in it gives exit 1 (138 s), and release 2.0.1's own netlist gives
exit 1 against revision 3 (119 s). Under the hints of 2.0.1's synthesis with
the revision 3 RTL, the same netlist gave no answer ("INCONCLUSIVE (exit 2)",
883 s), which is why the job takes revision 3's hints. Sign-off's ``equiv``
(against revision 3's synthesis) and ``rtl`` passed.

Own checks
----------

The project's own checks on this build, as printed (``make
rev3-checks-layout``, ``rev3-checks-bad``, ``rev3-check-views``,
``rev3-check-views-bad``, ``rev3-enable-slack``, ``rev3-check-hold-inside``)::

    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains
    PASS slvt_share: SLVT is 6.96% of 69403 standard cells, limit 28%
    PASS gates: six regional gates at their roots, 382 second-level gates within the rules, and
         only the allowed registers ungated
    PASS scan_shift: every chain carries the pattern, 21680 flops in 16 chains
    PASS idle_power: idle over full load is 9.83% at SS (6.24% at TT), limit 15%
    PASS cell_counts: 67973 placed standard cells (limit 77500), 1307 hold buffers (limit 1488);
         taps, fill, decap and 1430 spares excluded
    PASS spares_rev3: 898 free spare gates and flops tied and open, fixed in place; 16 used spares
         wired as design cells; 0 dead cells with open outputs; no other output newly open; 2 ties
         without a load
    PASS layer_changes: 51 nets rewired, no layer outside M2 M3 M4 V1 V2 V3 changed; components,
         pins, special nets, rows and the other sections as in build/base2/6_final.def
    PASS mask_compare: masks changed on M2 M3 M4 V1 V2 V3; every other layer of the 39 layers and
         datatypes equal to build/base2/6_final.gds
    PASS enable_slack: six regional enables and 382 inferred gate enables timed
    PASS views_abstract, views_sdc (func and shift)
    PASS views_compare: func SS, func FF, shift SS, shift FF: every port figure within 2.0 ps
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode

The bad cases that ended on this build failed as they must: the clock tree
with a detour, a moved gate, the SLVT swap, a cut scan chain, the views
without parasitics, with a pin moved and without the setup uncertainty, the
gate name comparison's two cases and the two equivalence cases. The mask
comparison's ran on the first layout and failed on the M1 and M5 boxes and
passed on the M1 box within a pin. The rest of the bad cases ran in the
release run (run 020).

Not run
-------

- The revision 3 benches (``make rev3-bench``, ``rev3-bench-rev2``) ran on
  this tree in ``build/rev3/bench/`` before the layout; the sign-off's
  ``bench``, ``coverage``, ``mutants`` and ``faults`` checks ran on it again.
- The frozen check's ``layer/M1`` stays open; no further sign-off was run to
  try another way of naming the layers.
