020 Release 2.1 of mgw
======================

The release run of release 2.1 was ``make signoff SIGNOFF_ARGS=--release`` on
a fresh clone of commit ``07235a5``, with an empty build folder (a link to an
empty cache folder), an empty HOME, the thread counts of ``tools/tools.mk`` (8
for the layout tool) and 7 cores for the sign-off. It started at 01:19:51 and
ended at 02:18:38 after 3,527 s with exit status 2: release 2.0.1 rebuilt from
synthesis, revision 3 made on it in metal, the synthesis of revision 3 and the
views of 2.1, then the whole sign-off of ``mgw-rev3`` with the release bars
beside the equivalence checks, the project's own checks with their bad cases,
the views' read-back and the enable slack, and last the hold check on the
sign-off's timing. Beside it, the bad cases of the project's own checks on run
019's build ran until 02:17 (the CI rehearsal had ended before); nothing else
ran but the writing of documents.

Verdict
-------

``signoff run signoff/mgw_rev3.toml -j 7 --release`` (signoff 1.6d, 01:38 to
02:18), its checks ordered by the time each ended::

    PASS  lock         2 of 2 items passed, 4 s
    PASS  rebuilt      9 of 9 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 179 s
    FAIL  frozen       12 of 13 items passed, 217 s
            fail layer/M1: 49 changes: _007264_ (VIA12 new at 71.145 107.649), ...
    PASS  lvs          7 of 7 items passed, 298 s
    PASS  electrical   13 of 13 items passed, 581 s
    PASS  parasitics   3 of 3 items passed, 581 s
    PASS  slack        36 of 36 items passed, 585 s
    PASS  corners      11 of 11 items passed, 585 s
    PASS  equiv        6 of 6 items passed, 888 s
    PASS  bench        18 of 18 items passed, 1151 s
    PASS  coverage     3 of 3 items passed, 1307 s
    PASS  power        5 of 5 items passed, 1420 s
    PASS  macros       11 of 11 items passed, 1561 s
    PASS  rtl          6 of 6 items passed, 1786 s
    PASS  routing      6 of 6 items passed, 1806 s
    PASS  ir           2 of 2 items passed, 2036 s
    PASS  drc          3 of 3 items passed, 2086 s
    PASS  constrained  19 of 19 items passed, 2186 s
    PASS  clocks       16 of 16 items passed, 2186 s
    PASS  exceptions   3 of 3 items passed, 2186 s
    PASS  sdc          25 of 25 items passed, 2188 s
    PASS  gatesim      24 of 24 items passed, 2280 s
    PASS  mutants      2 of 2 items passed, 2292 s
    PASS  crossings    10 of 10 items passed, 2327 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       1 of 1 items passed, 51 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL mgw-rev3 (not signed off): 31 passed; failed: frozen; not applicable: antenna, levels

Release 2.1 is therefore not signed off. The one failing item is ``layer/M1``
of ``frozen``, which ``signoff/pending`` holds with a "tool:" reason; the
release bars leave no item open, so it fails here where run 019 (without the
bars) ended with SIGNOFF OPEN. It counts the 49 VIA12 vias that the change adds
on the spares' and loads' M1 pins or removes from pins that left a net as
changes of M1. The project's mask comparison of the same build found the
merged GDS's M1 drawing unchanged against release 2.0.1 (below). Every other
item of ``frozen`` passed: ports, pins, pin order, outline, base layers, the
clock tree, V4, M5, V5, M6, V6 and M7, and the goals of 0 cells added,
removed, resized and moved.

Main figures
------------

From the run's ``report.json``, with release 2.0.1's of run 018:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 2.1
   * - setup, worst (func SS); func TT, FF; shift SS, TT, FF
     - +85.5 ps; +198.7, +251.3; +949.1, +965.8, +973.1 ps
     - +76.8 ps (``u_hub.head[0]`` into ``u_mover.queue.drop``); +198.7, +251.3; +949.1, +965.8, +973.1 ps
   * - hold, worst (shift FF, from ``axi_rdata[17]``); func FF; SS, TT
     - +11.2 ps; +12.5; +31.7, +22.3 ps
     - +10.6 ps; +12.5; +31.7, +22.3 ps
   * - static drop, worst rail
     - 2.41% (16.8 mV, VSS); VDD 2.12%
     - 2.41% (16.8 mV, VSS); VDD 2.12%
   * - power at the workload, TT (goal at most 71.5 mW)
     - 68.18 mW
     - 68.18 mW: macros 50.99, sequential 8.95, clock 4.84, combinational 3.40
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 0, 0, 0, 0; 51
   * - wire length, vias; DRC, router violations
     - 591,503 um, 756,907; 0, 0
     - 591,963 um, 757,204; 0, 0
   * - mutants, control mutants; coverage, lines and branches
     - 28 of 30, 20 of 20; 98.4%, 97.9%
     - 28 of 30, 20 of 20; 98.5%, 98.1%
   * - read stream, copy, read latency, transform latency
     - 0.9998 and 1.0000 granule per cycle; 9 and 13 cycles
     - the same

The ``record`` check found every figure within its bound of run 019's,
recorded in ``runs/signoff.csv``.

Own checks
----------

The project's own checks of the same run, as printed; each bad case failed as
it must, and the two good cases of the spare check and the one of the mask
comparison passed::

    PASS gate_names: 382 inferred gates of the same names, each before the same registers
         (10508 in all), in build/rev3/1_synth.v and build/base2/1_synth.v
    equivalence check took 28 s, exit 0 (EQUIVALENT, with scan_en and scan_mode held at 0)
    the equivalence check caught the gate changed by tests/cases/lec_bad_gate.tcl (exit 1, 160 s)
    the equivalence check refused release 2.0.1's netlist against revision 3 (exit 1, 142 s)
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
         (12.5 ps both modes; ports 18.8 ps func, 10.6 ps shift)

Bad cases, each failing for its reason: the gate name comparison on a renamed
gate and a moved register; the clock tree with a detour; a moved regional gate
and two synchronizer flops behind an inferred gate; the SLVT swap; a cut scan
chain; the idle power check with the gates held on (73.89%); a hold buffer
limit of 1; hold between registers of 4.2 ps; the layer comparison on an M5
wire, a V4 via and a moved cell; the mask comparison on an M1 box beside the
cells' M1 and an M5 box (and it passes on an M1 box within a pin); the spare
check on a used spare with its output open, a free spare off its tie, a listed
spare still free, a cell's output left open outside the lists, a wrong master
and an input left on its tie that the list does not name; the inventory on a
used list that names no spare; the views' read-back on a model without
parasitics, an abstract with a pin moved and an SDC without the setup
uncertainty; and every check on a missing or unreadable input.

Stage times
-----------

Release 2.0.1's synthesis to GDS took 10 min 49 s (01:19:51 to 01:30:40), with
the synthesis of revision 3 beside it; the change took 4 min 10 s (the edit and
its routing 110 s, then the splice, read-back, extraction, GDS and pictures,
to 01:35:52), the views 2 min 50 s. The sign-off started at 01:38:45 and took
39 min 39 s, and the own checks ran beside it.

Layouts and views
-----------------

Release 2.0.1's layout in the clone repeats run 018's byte for byte:
``build/base2/6_final.def`` ``07d246c8...``, ``6_final.gds`` ``c3579158...``
and ``6_final.odb`` ``4c194b12...`` are the sums of run 018's views. Release
2.1's layout repeats run 019's: the DEF, GDS, database, netlist and SPEF of
``build/rev3/`` have the same sums in both builds. The views that ``make
rev3-views`` built into ``build/rev3/views/`` of the clone (``sha256sum``)::

    9f6e2546dacdf0c8e5f8aebdcfa17a192076f02689bf845046ba56ef2150783e  mgw.def
    43e19a43b476e5db0cef2b0dd1fd6aa93e443f823202bfd30eff388ceafb0677  mgw.gds
    fade2b74b359f6b9c4bc910d46a25903a7b7f330548de7326b7cf3b5085146ea  mgw.lef
    de2633c26ddd3f2576f3b04f2f637cdb88290d08b1e2c598fac6c135ff758c8c  mgw.odb
    0d498ab54d3480473e459feed2f5869e9089b12ad64420e9382e2722caf9858f  mgw.spef
    5a4100d4bd6d967dc921f457aef98f79d8b14c31ef6e21b616f833f4f3fde524  mgw.v
    4c69b7f79afeedaa30f77a9285e08bc744ab22d2b4d3c9f42f97023987e8edfa  mgw_clock_tree.rpt
    f0719fc7644ccb43556340a7708a16303cf16aa5e5bc6350d26e7f9f6fb2685b  mgw_func.sdc
    f4dd78fab6f5650a7a825fe1179ff47f38991ebf56cf5ed020bf7c6031ab7e08  mgw_func_ff.lib
    b32ca54786cad20e7290c99a0cde88ceaaf563e495708ba41e13515100532e01  mgw_func_nodrive.sdc
    9a04f9035a67adda2dcd4677bf080cefe1ba242a961047ea064d9ef20692414a  mgw_func_ss.lib
    e492e87c58271cc890ca5ec48e714fa8f623829163921c928febd15791c8f507  mgw_func_tt.lib
    5e1f1c055d6bcb507420f64c31d0b5fd1cee940ad5048e62a1574e9f4c249970  mgw_pg.v
    f4acd582e91990cbb602796b3000a435ad219cdb3cd267c0f822ae852d755301  mgw_shift.sdc
    7091f321323763eefbfa577a645f03c0574a6fa434bfd84350de4747ce98ba45  mgw_shift_ff.lib
    3b78437c702591343ada274138667cf7d0930e6bc3f5365c719088fd415cce97  mgw_shift_nodrive.sdc
    fbcbf8632f6fc48292dbf07f81a0378f2a75d3167334259f8edf6fdf9a609afb  mgw_shift_ss.lib

The abstract ``mgw.lef`` is ``views/mgw.lef`` of release 1.0 byte for byte, and
the sign-off's ``rebuilt`` check proved the eight committed views of
``views/rev3/`` and ``views/mgw.lef`` equal to the ones built here. The
pictures ``doc/images/mgw_rev3_layout.png`` and ``doc/images/mgw_rev3_change.png``
are those of run 019, which this build repeats.

Not run
-------

- DRC judged its sample of the die's windows; no further seeds were drawn.
- ``make model`` (the Murphi models) was not run: revision 3 changes no
  message of the protocol (``doc/protocol_model.rst``).
- The revision 3 benches outside the sign-off (``make rev3-bench``,
  ``rev3-bench-rev2``) ran in CI and on this session's tree, not in this run;
  the sign-off's ``bench``, ``coverage``, ``mutants`` and ``faults`` ran here.
- Releases 1.0 and 1.1 were not rebuilt in this run, but right after it (below).

Releases 1.0 and 1.1
--------------------

After the release run, ``make final eco-final`` on a fresh clone of
``d828e60`` (the release commit with documents added) with an empty build
folder and an empty HOME rebuilt release 1.0 and its ECO, release 1.1, from
synthesis in 1,451 s (02:20:11 to 02:44:22), beside a CI rehearsal. Their
layouts repeat run 014's byte for byte (``sha256sum``, first eight digits):
release 1.0's ``6_final.def`` ``c40bf80c``, ``6_final.odb`` ``5681b0e2`` and
``6_final.gds`` ``374b1431``; release 1.1's ``248d9f65``, ``1bb9b98d`` and
``71922ae9``. No sign-off was run on them.
