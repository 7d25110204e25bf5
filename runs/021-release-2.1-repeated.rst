021 Release 2.1's release run repeated
======================================

Run 020's release run was repeated on another machine of the same kind, with
an empty cache, to try the "tool:" row of ``signoff/pending`` again and to see
whether the layouts of releases 2.0.1 and 2.1 still rebuild byte for byte
there. ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
``66f7d04`` (run 020's commit ``07235a5`` with documents added, the netlist
edit's mode for the placed database, which leaves the routed edit as it was,
and CI's line for it), with an empty build folder (a link to an empty cache
folder), an empty HOME, the thread counts of ``tools/tools.mk`` (8 for the
layout tool) and 7 cores for the sign-off. It started at 03:28:14 and ended at
04:29:09 after 3,655 s with exit status 2; its largest process held 9.0 GB.
Nothing else ran beside it. A CI rehearsal on a clean clone of the same
commit had ended before it (below).

Verdict
-------

``signoff run signoff/mgw_rev3.toml -j 7 --release`` (signoff 1.6d, 03:47:48
to 04:28:57), its checks ordered by the time each ended::

    PASS  lock         2 of 2 items passed, 5 s
    PASS  rebuilt      9 of 9 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 175 s
    FAIL  frozen       12 of 13 items passed, 268 s
            fail layer/M1: 49 changes: _007264_ (VIA12 new at 71.145 107.649),
            _007266_ (VIA12 new at 70.659 107.541), _007267_ (VIA12 new at 70.335 107.541),
            _013279_ (VIA12 new at 68.553 108.657), _028657_ (VIA12 new at 16.173 93.501)
            and 44 more [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  electrical   13 of 13 items passed, 686 s
    PASS  parasitics   3 of 3 items passed, 687 s
    PASS  corners      11 of 11 items passed, 691 s
    PASS  slack        36 of 36 items passed, 693 s
    PASS  equiv        6 of 6 items passed, 730 s
    PASS  crossings    10 of 10 items passed, 810 s
    PASS  macros       11 of 11 items passed, 1335 s
    PASS  routing      6 of 6 items passed, 1442 s
    PASS  bench        18 of 18 items passed, 1575 s
    PASS  coverage     3 of 3 items passed, 1577 s
    PASS  rtl          6 of 6 items passed, 1596 s
    PASS  power        5 of 5 items passed, 1988 s
    PASS  ir           2 of 2 items passed, 2135 s
    PASS  clocks       16 of 16 items passed, 2243 s
    PASS  exceptions   3 of 3 items passed, 2243 s
    PASS  constrained  19 of 19 items passed, 2243 s
    PASS  sdc          25 of 25 items passed, 2245 s
    PASS  gatesim      24 of 24 items passed, 2296 s
    PASS  drc          3 of 3 items passed, 2338 s
    PASS  mutants      2 of 2 items passed, 2418 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       1 of 1 items passed, 49 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL mgw-rev3 (not signed off): 31 passed; failed: frozen; not applicable: antenna, levels

The verdict is run 020's. The row tried again gives the same item: the frozen
check counts the 49 VIA12 vias that the change adds on M1 pins or removes from
them as changes of M1, and every other item of ``frozen`` passed (ports, pins,
pin order, outline, base layers, the clock tree, V4, M5, V5, M6, V6 and M7).
The project's mask comparison of the same build (below) found the merged
GDS's M1 unchanged against release 2.0.1. The row stays in
``signoff/pending`` with its "tool:" reason, and release 2.1 stays not signed
off by the sign-off command.

Main figures
------------

From the run's ``report.json``; each equals run 020's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (this run)
   * - setup, worst (func SS); func TT, FF; shift SS, TT, FF
     - +76.8 ps; +198.7, +251.3; +949.1, +965.8, +973.1 ps
   * - hold, worst (shift FF); func FF; func SS, TT
     - +10.6 ps; +12.5; +31.7, +22.3 ps
   * - static drop, worst rail
     - 2.41% (16.8 mV)
   * - power at the workload, TT (goal at most 71.5 mW)
     - 68.18 mW: macros 50.99, sequential 8.95, clock 4.84, combinational 3.40
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 51
   * - placed cells; wire length; vias
     - 69,403; 591,963 um; 757,204
   * - mutants, control mutants; lines, branches
     - 93.3% (28 of 30), 100%; 98.5%, 98.1%
   * - read stream, copy; read and transform latency
     - 0.9998 and 1.0 granule per cycle; 9 and 13 cycles

Own checks
----------

The project's own checks of the same run, as printed (shortened), each bad
case failing as it must::

    PASS gate_names: 382 inferred gates of the same names, each before the same registers (10508 in all)
    equivalence check took 30 s, exit 0
    the equivalence check caught the gate changed by tests/cases/lec_bad_gate.tcl (193 s)
    the equivalence check refused release 2.0.1's netlist against revision 3 (178 s)
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains
    PASS slvt_share: SLVT is 6.96% of 69403 standard cells, limit 28%
    PASS gates: six regional gates at their roots, 382 second-level gates within the rules, ...
    PASS scan_shift: every chain carries the pattern, 21680 flops in 16 chains
    PASS idle_power: idle over full load is 9.83% at SS (6.24% at TT), limit 15%
    PASS cell_counts: 67973 placed standard cells (limit 77500), 1307 hold buffers (limit 1488); ...
    PASS spares_rev3: 898 free spare gates and flops tied and open, fixed in place; 16 used spares
         wired as design cells; 0 dead cells with open outputs; no other output newly open; 2 ties
         without a load
    PASS layer_changes: 51 nets rewired, no layer outside M2 M3 M4 V1 V2 V3 changed; ...
    PASS mask_compare: masks changed on M2 M3 M4 V1 V2 V3; every other layer of the 39 layers and
         datatypes equal to build/base2/6_final.gds
    PASS enable_slack: six regional enables and 382 inferred gate enables timed
    PASS views_abstract, views_sdc (func and shift)
    PASS views_compare: func SS, func FF, shift SS, shift FF: every port figure within 2.0 ps
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode

The make run ended with status 2 only because the sign-off's verdict was
FAIL; no other target failed.

Stage times
-----------

Release 2.0.1's synthesis to GDS ended at 03:39:55 (11 min 41 s), the change
and its GDS at 03:43:58, the views at 03:47:34; the sign-off took 41 min 9 s,
and the own checks ran beside it.

Layouts and views
-----------------

Release 2.0.1's layout repeats runs 018 and 020 byte for byte
(``sha256sum``, first eight digits): ``build/base2/6_final.def``
``07d246c8``, ``6_final.gds`` ``c3579158``, ``6_final.odb`` ``4c194b12``.
The views of release 2.1 that ``make rev3-views`` built into
``build/rev3/views/`` have run 020's seventeen sums, among them ``mgw.def``
``9f6e2546``, ``mgw.gds`` ``43e19a43``, ``mgw.odb`` ``de2633c2``, ``mgw.lef``
``fade2b74`` and ``mgw.v`` ``5a4100d4``; the sign-off's ``rebuilt`` check
proved the committed views equal to them. Each timing view is written in a
session of its own with one corner loaded (``flow/views.tcl``).

Releases 1.0 and 1.1
--------------------

Right after the release run, ``make final eco-final`` in the same clone, with
an empty HOME, rebuilt release 1.0 and its ECO, release 1.1, from synthesis
in 1,026 s (04:29:48 to 04:46:54), with nothing else running. Their layouts
repeat run 014's byte for byte (``sha256sum``, first eight digits): release
1.0's ``6_final.def`` ``c40bf80c``, ``6_final.odb`` ``5681b0e2`` and
``6_final.gds`` ``374b1431``; release 1.1's ``248d9f65``, ``1bb9b98d`` and
``71922ae9``.

CI
--

``.ci/run`` on a clean clone of ``66f7d04`` with an empty HOME, with nothing
else running, passed in 725 s (12 min 5 s, 03:10:42 to 03:22:47); its largest
process held 4.5 GB.

Not run
-------

- DRC judged its sample of the die's windows; no further seeds were drawn.
- ``make model`` was not run: revision 3 changes no message of the protocol.
- The revision 3 benches outside the sign-off (``make rev3-bench``,
  ``rev3-bench-rev2``) ran in the CI rehearsal, not in this run.
- No sign-off was run on releases 1.0 and 1.1.
