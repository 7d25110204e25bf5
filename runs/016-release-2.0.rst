016 Release 2.0 of mgw
======================

Release 2.0 is commit ``6e3096b``: revision 2 laid out again as a new base,
with second-level clock gates, delay cells for hold and spare cells, on release
1.0's outline and pins (``runs/015-release-2.0-layout.rst``). Its release run
was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of that commit,
with an empty build folder (a link to an empty cache folder), an empty HOME,
the thread counts of ``tools/tools.mk`` (8 for the layout tool) and 7 cores for
the sign-off. It started at 16:50:54 and ended at 18:09:54 after 4,740 s:
release 2.0 from synthesis with its views and release 1.0's placement for the
drop-in checks, the floorplan and drop-in checks, then the whole sign-off with
the release bars beside the equivalence check, the project's own checks with
their bad cases, the views' read-back and the enable slack, and last the hold
check on the sign-off's timing.

The machine also ran release 1.0's whole sign-off on run 014's build for the
first 53 minutes of this run, and run 015's second build's idle power and
scan-shift checks for the first 10.

Verdict
-------

``signoff run signoff/mgw_base2.toml -j 7 --release`` (signoff 1.6d, 17:12 to
18:09), its checks ordered by the time each ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 10 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  frozen       4 of 4 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  crossings    10 of 10 items passed, 929 s
    PASS  parasitics   3 of 3 items passed, 1251 s
    PASS  electrical   13 of 13 items passed, 1252 s
    PASS  corners      11 of 11 items passed, 1264 s
    PASS  slack        36 of 36 items passed, 1267 s
    PASS  rtl          6 of 6 items passed, 1570 s
    PASS  coverage     3 of 3 items passed, 1887 s
    PASS  routing      6 of 6 items passed, 1986 s
    PASS  bench        18 of 18 items passed, 2337 s
    PASS  macros       11 of 11 items passed, 2339 s
    PASS  power        5 of 5 items passed, 2424 s
    PASS  ir           2 of 2 items passed, 2684 s
    PASS  gatesim      24 of 24 items passed, 2783 s
    PASS  drc          3 of 3 items passed, 2959 s
    PASS  mutants      2 of 2 items passed, 3067 s
    PASS  exceptions   3 of 3 items passed, 3369 s
    PASS  clocks       16 of 16 items passed, 3369 s
    PASS  constrained  19 of 19 items passed, 3369 s
    PASS  sdc          25 of 25 items passed, 3371 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 63 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mgw-base2: 32 passed; not applicable: antenna, levels

Main figures, from the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup, worst (func SS); func TT, FF; shift SS, TT, FF
     - +52.6 ps; +205.5, +258.7; +949.0, +965.8, +973.3 ps
   * - hold, worst (func and shift FF, into a staging RAM's ``wd_in``); SS, TT
     - +10.4 ps; +35.1, +23.1 ps in both modes
   * - static drop, worst rail
     - 2.41% (16.8 mV, VSS); VDD 2.12%
   * - power at the workload, TT (goal at most 71.5 mW)
     - 68.08 mW: macros 50.99, sequential 8.95, clock 4.76, combinational 3.38
   * - clock slew, clock skew, port skew
     - 55.8 ps, 37.9 ps, 12.8 ps
   * - die, core, cell area; utilization
     - 33,784 um2 (150.39 x 224.64 um, goal at most 33,800); 32,978 um2; 12,678 um2; 53.2%
   * - cells: synthesized, placed (spares included); registers
     - 60,225; 70,473; 21,680
   * - wire length, vias; DRC, router violations
     - 584,223 um, 756,723; 0, 0
   * - mutants, control mutants; coverage, lines and branches
     - 28 of 30 (93.3%), 20 of 20; 98.4%, 97.9%
   * - read stream, copy, read latency, transform latency
     - 0.9998 and 1.0000 granule per cycle; 9 and 13 cycles

The figures equal those recorded by run 015's whole sign-off of the same
layout (``record``, 25 of 25). The ten goals are the locked ones (read stream
and copy at least 0.98, latencies at most 12 and 16 cycles, die at most 33,800
um2), the configuration's latencies of exactly 9 and 13 cycles, and the power
bound (68.082 mW, at most 71.5).

Own checks
----------

The project's own checks of the same run, as printed (each bad case failed as
it must)::

    PASS drop_in: outline, 1401 pins in order with their shapes (supply pins included) and 10 macro
         places equal release 1.0's; starting utilization 50.0%
    check_floorplan: 0 failures (16 chains: apb 116, mem 1875, noc 1406 to 1407 flops)
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains
    PASS slvt_share: SLVT is 5.07% of 70473 standard cells, limit 28%
    PASS gates: six regional gates at their roots, 382 second-level gates within the rules, and only
         the allowed registers ungated
    PASS scan_shift: every chain carries the pattern, 21680 flops in 16 chains
    PASS idle_power: idle over full load is 9.42% at SS (6.22% at TT), limit 15%
    FAIL cell_counts: 2261 hold buffers, limit 1488
    PASS spares: 1430 cells, 101.4 um2; the revision 2 mix with 32 SLVT within 30 um of the transform
         at 72.2 109.3; every placed cell within 25.6 um of one of 30 grid clusters; 32 flops on
         regional clocks; inputs tied, outputs open
    FITS: the 147 gates of revision 2 map onto the spares within 30 um of the transform, 147 of
         their own kind and 0 by exact substitution, with 32 SLVT for the 25 that need it
    PASS enable_slack: six regional enables and 382 inferred gate enables timed
    PASS views_compare: func SS, func FF, shift SS, shift FF: every port figure within 2.0 ps
    PASS views_abstract, views_sdc (func and shift)
    equivalence check took 1443 s, exit 2 (INCONCLUSIVE: no relation between the registers was found)
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode
         (10.4 ps both modes; ports 18.8 ps func, 15.4 ps shift)

Two of them fail, as in run 015: the hold buffer goal of 1,488 (2,261 in the
layout) and the equivalence check, which gives no answer. Both are open items
of the README. So ``make signoff`` ended with exit
status 2 after the hold check, though the sign-off itself passed with the
release bars.

Stage times
-----------

Synthesis to GDS took 15 min 16 s (16:50:54 to 17:06:10), the views 5 min 13 s,
release 1.0's placement and the floorplan and drop-in checks under a minute,
so the sign-off started 21 min after the start and took 56 min 11 s. The
equivalence check ran beside it for 1,443 s.

Layout and views
----------------

The layout repeats run 015's second build byte for byte: every view that
``make base2-views`` built into ``build/base2/views/`` of the clone has the
sum of that build's (``sha256sum``)::

    8b81da0374063ae3ca926271d89e5b7815a47ed7c86cc01790ebcf3d4279086f  mgw.odb
    fe655f7dd994b37a47c3ded80de41e211e4637829085a80c984e85a69129433d  mgw.def
    d021d29c2f7133e35309fea3aaf8a9a541782a361ae42a062c85ad003431e971  mgw.gds
    d38bbc84f0c9ab606b67930adc65d843c5d20e49ae93bd1dea497ef413928a01  mgw.v
    8f0f834a3cf4ab5926299657263d6334ae709b60f9bb6e1259d5b9fa4cf11a45  mgw_pg.v
    45fc35a891e9ed5d8973b1b2924c8d4a80ef097165e49e19370b02cae2db052f  mgw.spef
    fade2b74b359f6b9c4bc910d46a25903a7b7f330548de7326b7cf3b5085146ea  mgw.lef
    942d58fc799f10d5a96933ac7d78dbaf1050849093bdd4ad3f5ef7212d373dd7  mgw_func.sdc
    8fb481b4b8f405e86071cebb2d4484371647bd56f1a8173225f702a9acfdf7d0  mgw_shift.sdc
    8b28af2b3c6018ba475e9f568de5fd0158aafad2870f8201ad72fed49d136e73  mgw_func_ss.lib
    ea57f6bea0b7fd0143a985185f766a7949b977c7835ca2c214dfd23de470f79c  mgw_func_tt.lib
    4a4048c27aab7fe203cbe092b4982dc1946dbf347bae3ae197d2c8d5de8f5f43  mgw_func_ff.lib
    5ecb4aa7798dc6519e08b680225fc90608af0ae917e71528607c4f61f498c543  mgw_shift_ss.lib
    3e9baaa2539d2d86feb1d04c35e9d496a2a171a89d7cd33c4b9e239ad44b38fa  mgw_shift_ff.lib
    8bcf16b08be0cdd81c91c7e1e58384e4b1dac3612ca6d70b40164fff415ee226  mgw_clock_tree.rpt

The abstract ``mgw.lef`` is ``views/mgw.lef`` of release 1.0 byte for byte, and
the sign-off's ``rebuilt`` check proved the nine committed views of
``views/base2/`` and ``views/mgw.lef`` equal to the ones built here.

Not run
-------

- DRC judged its sample of 74 of the die's 368 windows; no further seeds were
  drawn.
- ``make model`` (the Murphi models) was not run: release 2.0 changes no
  protocol.
- The equivalence check of the placed netlist gave no answer, as in run 015
  (``tools/README.rst``).
