013 Release 1.1 of mgw
======================

Release 1.1 is commit ``a71cdfe``: revision 2, made as an ECO on the routed
layout of release 1.0 (``runs/012-eco-revision-2.rst``). Its release run was
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of that commit, with
an empty build folder (a link to an empty cache folder) and an empty HOME,
thread counts as pinned in ``tools/tools.mk`` (8 for the layout tool) and 7
cores for each sign-off. It started at 06:04:54 and ended at 09:22:05 with exit
0 after 11,831 s: release 1.0 from synthesis with its views, the ECO of
revision 2 with its views, the equivalence checks of both (placed netlist of
1.0, routed netlist of 1.1) and the floorplan check, then both whole sign-offs
with the release bars, the second 35 minutes after the first, beside the
project's own layout checks, their bad cases and the views' read-back of both,
and last the hold checks on each sign-off's timing.

A first start of the release run, at ``c6bb6aa`` and then ``4c0a716``, was
stopped at 06:03: in its read-back line the views of revision 2 were being
rebuilt from release 1.0's layout, because the release's ``check-views``
exports ``VIEW_DATABASE`` to every make below it. ``a4232af`` names the
database on the command line of that make. Nothing of the stopped run is used
here.

Verdicts
--------

``signoff run signoff/mgw_eco.toml -j 7 --release`` for release 1.1 (signoff
1.6d, 07:32 to 09:21), its checks ordered by the time each ended::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 16 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 118 s
    PASS  size         2 of 2 items passed, 135 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  structure    7 of 7 items passed, 163 s
    PASS  design       14 of 14 items passed, 219 s
    PASS  frozen       7 of 7 items passed, 623 s
    PASS  lvs          7 of 7 items passed, 982 s
    PASS  equiv        6 of 6 items passed, 1637 s
    PASS  macros       11 of 11 items passed, 1726 s
    PASS  coverage     3 of 3 items passed, 1832 s
    PASS  electrical   13 of 13 items passed, 2012 s
    PASS  parasitics   3 of 3 items passed, 2015 s
    PASS  slack        36 of 36 items passed, 2023 s
    PASS  corners      11 of 11 items passed, 2024 s
    PASS  crossings    10 of 10 items passed, 2272 s
    PASS  rtl          6 of 6 items passed, 2365 s
    PASS  bench        18 of 18 items passed, 2648 s
    PASS  power        5 of 5 items passed, 3290 s
    PASS  routing      6 of 6 items passed, 3503 s
    PASS  gatesim      24 of 24 items passed, 3535 s
    PASS  ir           2 of 2 items passed, 3860 s
    PASS  drc          3 of 3 items passed, 3902 s
    PASS  mutants      2 of 2 items passed, 4119 s
    PASS  exceptions   3 of 3 items passed, 6516 s
    PASS  clocks       16 of 16 items passed, 6517 s
    PASS  constrained  19 of 19 items passed, 6517 s
    PASS  sdc          25 of 25 items passed, 6519 s
    SIGNOFF PASS mgw-rev2: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/mgw.toml -j 7 --release`` for release 1.0 in the same run
(06:57 to 08:50)::

    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      9 of 9 items passed, 12 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 588 s
    PASS  bench        18 of 18 items passed, 1326 s
    PASS  parasitics   3 of 3 items passed, 1596 s
    PASS  electrical   13 of 13 items passed, 1596 s
    PASS  corners      11 of 11 items passed, 1605 s
    PASS  slack        36 of 36 items passed, 1606 s
    PASS  rtl          6 of 6 items passed, 1929 s
    PASS  macros       11 of 11 items passed, 2019 s
    PASS  coverage     3 of 3 items passed, 2020 s
    PASS  crossings    10 of 10 items passed, 2199 s
    PASS  power        5 of 5 items passed, 3863 s
    PASS  routing      6 of 6 items passed, 3892 s
    PASS  gatesim      24 of 24 items passed, 4180 s
    PASS  drc          3 of 3 items passed, 4240 s
    PASS  ir           2 of 2 items passed, 4295 s
    PASS  mutants      2 of 2 items passed, 4455 s
    PASS  constrained  19 of 19 items passed, 6753 s
    PASS  exceptions   3 of 3 items passed, 6753 s
    PASS  clocks       16 of 16 items passed, 6753 s
    PASS  sdc          25 of 25 items passed, 6755 s
    SIGNOFF PASS mgw: 30 passed; not applicable: frozen, antenna, levels, faults

Both ``report.json`` files say ``"release": true`` and list nothing as not run.
The record check of revision 2 compared the figures of this run with the 23
rows that run 012 wrote (25 items passed), and that of release 1.0 with its
rows (25 items passed). The frozen
check of revision 2 found no change of ports, pins, pin order, outline, clock
tree or placement beyond the fourteen removed cells that ``except`` names, and
the goals passed with 149 cells added, 14 removed, 0 moved and 349 nets
rerouted (goals at most 160, 20, 0 and 1,000). The notes of both runs are those
of run 011: DRC on a sample of 74 of 368 windows, no LVS deck (metal and vias
traced to pins, macros as black boxes), typical-only macro views and power,
``scan_en`` held at 0 in the comparisons, activity without cell delays.

The project's own checks of both releases in the same run (release 1.0, then
revision 2 where they differ)::

    PASS slvt_share: SLVT is 3.76% of 86153 standard cells, limit 28%
    PASS slvt_share: SLVT is 3.79% of 86288 standard cells, limit 28%
    PASS gates: six regional gates at their roots, and only the allowed registers ungated
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains
    PASS scan_shift: every chain carries the pattern, 21680 flops in 16 chains
    PASS idle_power: idle over full load is 6.09% at SS (4.01% at TT), limit 15%
    PASS idle_power: idle over full load is 6.10% at SS (4.01% at TT), limit 15%
    PASS views_compare: func SS: 2670 port figures within 2.0 ps; worst ... late +0.620 ps (scan_out[10]) ...
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode

Each check above passed for both releases; the read-back of the views (abstract,
both SDCs, and the models against the flat block at SS and FF in both modes)
passed for both, and caught its three bad cases on both. ``make checks-bad``
passed: each of the release's checks failed on its bad case and on absent or
unreadable input. The equivalence checks of the placed netlist of release 1.0
and of the routed netlist of revision 2 against their RTL both ended
"EQUIVALENT (exit 0)", in 31 and 35 s.

Reproduction
------------

Both layouts repeat the earlier builds byte for byte: release 1.0's final DEF
(``c40bf80c...``) and database (``5681b0e2...``) are those of runs 010 and 011,
and revision 2's final DEF (``248d9f65...``), database (``1bb9b98d...``) and
GDS (``71922ae9...``) are those of run 012's two builds. The GDS of release
1.0 is ``374b1431...`` as in run 012's two builds, so with the header dates at
zero the merge now repeats; this closes the second finding of the release
review. The nine committed views of each release equal the ones built here
(``rebuilt`` of both sign-offs), and so do the other built views of revision 2
against run 012's build.

Stage times
-----------

Release 1.0: synthesis to final 25 min 36 s, views 8 min 13 s. Revision 2:
synthesis 22 s, the change 3 min 41 s (``eco change took 217 s``), the timing
round 4 min 14 s (``eco timing took 255 s``), views 8 min 54 s. The three
equivalence checks and the floorplan check took 1 min 41 s, so the sign-offs
started 52 min 41 s after the start. The sign-off of release 1.0 took 1 h 53 min, that of
revision 2 1 h 49 min, both at 7 cores and side by side for 78 minutes; the
machine used at most 41 GB of its 47 GB of memory.

View checksums
--------------

SHA-256 of the views of release 1.1 that ``make views`` built in this run, in
``build/eco/views/`` of the clone (``sha256sum``)::

    1bb9b98d3ce9950066ac6c75cb10f158c8f6f739162d684cc148b84e483e3ea9  mgw.odb
    248d9f65eda25e88f197db2aae3b260df3c3b0b7bbcc97a477ea7767cc55990f  mgw.def
    71922ae9e4804bd436d32d475429f4fbdf1e135761b9776e0b7e6316f5996739  mgw.gds
    44bb5da0fddc83337c2daed3dd667e7a3e2d12986a985eba384233c65b2a4407  mgw.v
    9482a8c2e1d3e7abb36a2b60f393143aaf1c4e650dbb8cc54c4c579957374359  mgw_pg.v
    b7cdfccf749920fb78691ce770d8cbc4d41cfb2ea3283fa3ae5204c86531443a  mgw.spef
    fade2b74b359f6b9c4bc910d46a25903a7b7f330548de7326b7cf3b5085146ea  mgw.lef
    53e27c94a50be685006356fb3e188c85b216499c4f8093981ba9a0d5cdd3d372  mgw_func.sdc
    b7eec3a5e5cfbec2d9e01e3c4f2ee9f484683af0412a75acac032496bc999410  mgw_shift.sdc
    2dcbd769e469791cf79b8606ae16e4c9c52d45ed156d83e506fa8a0217a5539e  mgw_func_ss.lib
    fde20be89590b8b931263ea0458c5c277de7804f80b74ea43eb1aea87399e203  mgw_func_tt.lib
    4ff399a64c4490a3d4c8f3fb0cbde054981b7467a670207c5e42c7d1daaa8029  mgw_func_ff.lib
    bdd831c0db2b3d25f07c8d51ad10942d6a8f58adea35052861f6b7803c111401  mgw_shift_ss.lib
    979b76808e60933db98caadc609ca7c489cde37a05c1851338fc4791bebbdbd0  mgw_shift_ff.lib
    374ab7281a75dbfc63cdf67433349306f3118293dcc18dee7564490cfd265896  mgw_clock_tree.rpt

Release 1.0's views in ``build/mgw/views/`` have the sums of run 011
(``runs/011-release-1.0.rst``) but for ``mgw.gds``, which is now
``374b1431d071d1e5e9e7180ed1a00c4a5685e6342c8e10ca592d6e18779a4f8d`` and
repeats.

Not run
-------

- DRC, in each sign-off, judged its sample of 74 of the die's 368 windows; no
  further seeds were drawn for revision 2.
- No metal-only version of the change was built; the spare cells it would
  need are in run 012's record.
- ``make model`` (the Murphi models) was not run: the ECO changes no protocol.
- The unit benches (``make unit-test``) ran in CI on the release's RTL; none
  of them was run on the patched copy.
