018 Release 2.0.1 of mgw
========================

Release 2.0.1 is commit ``922b112``: release 2.0 laid out again with its macro
clocks taken earlier and its hold misses after routing met by larger delay
cells in place (``runs/017-release-2.0-hold-buffers.rst``), with the same
function, outline, pins, supply pins, abstract and spares. Its release run was
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of that commit, with an
empty build folder (a link to an empty cache folder), an empty HOME, the thread
counts of ``tools/tools.mk`` (8 for the layout tool) and 7 cores for the
sign-off. It started at 20:58:45 and ended at 21:54:53 after 3,368 s with exit
status 0: release 2.0.1 from synthesis with its views and release 1.0's
placement for the drop-in checks, the floorplan and drop-in checks, then the
whole sign-off with the release bars beside the equivalence check, the
project's own checks with their bad cases, the views' read-back and the enable
slack, and last the hold check on the sign-off's timing. Nothing else ran on
the machine but the writing of documents.

Verdict
-------

``signoff run signoff/mgw_base2.toml -j 7 --release`` (signoff 1.6d, 21:13 to
21:54), its checks ordered by the time each ended::

    PASS  lock         2 of 2 items passed, 3 s
    PASS  rebuilt      9 of 9 items passed, 10 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  frozen       4 of 4 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 632 s
    PASS  parasitics   3 of 3 items passed, 633 s
    PASS  slack        36 of 36 items passed, 637 s
    PASS  corners      11 of 11 items passed, 637 s
    PASS  equiv        6 of 6 items passed, 649 s
    PASS  crossings    10 of 10 items passed, 818 s
    PASS  bench        18 of 18 items passed, 1056 s
    PASS  coverage     3 of 3 items passed, 1056 s
    PASS  power        5 of 5 items passed, 1263 s
    PASS  rtl          6 of 6 items passed, 1289 s
    PASS  macros       11 of 11 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1410 s
    PASS  routing      6 of 6 items passed, 1591 s
    PASS  gatesim      24 of 24 items passed, 1701 s
    PASS  drc          3 of 3 items passed, 1771 s
    PASS  mutants      2 of 2 items passed, 1835 s
    PASS  constrained  19 of 19 items passed, 2437 s
    PASS  clocks       16 of 16 items passed, 2437 s
    PASS  exceptions   3 of 3 items passed, 2438 s
    PASS  sdc          25 of 25 items passed, 2438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 45 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mgw-base2: 32 passed; not applicable: antenna, levels

Main figures, from the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup, worst (func SS); func TT, FF; shift SS, TT, FF
     - +85.5 ps; +198.7, +251.3; +949.1, +965.8, +973.1 ps
   * - hold, worst (shift FF, from ``axi_rdata[17]``); func FF; SS, TT
     - +11.2 ps; +12.5 ps; +31.7, +22.3 ps in both modes
   * - static drop, worst rail
     - 2.41% (16.8 mV, VSS); VDD 2.12%
   * - power at the workload, TT (goal at most 71.5 mW)
     - 68.18 mW: macros 50.99, sequential 8.95, clock 4.84, combinational 3.40
   * - clock slew, clock skew, port skew
     - 56.5 ps, 32.7 ps, 12.8 ps
   * - die, core, cell area; utilization
     - 33,784 um2 (150.39 x 224.64 um, goal at most 33,800); 32,978 um2; 12,585 um2; 52.9%
   * - cells: synthesized, placed (spares included); registers
     - 60,225; 69,403; 21,680
   * - wire length, vias; DRC, router violations
     - 591,503 um, 756,907; 0, 0
   * - mutants, control mutants; coverage, lines and branches
     - 28 of 30 (93.3%), 20 of 20; 98.4%, 97.9%
   * - read stream, copy, read latency, transform latency
     - 0.9998 and 1.0000 granule per cycle; 9 and 13 cycles

The figures equal those recorded by run 017's whole sign-off of the same layout
(``record``, 25 of 25). The ten goals are those of release 2.0 (run 016),
among them the power bound (68.18 mW, at most 71.5).

Own checks
----------

The project's own checks of the same run, as printed (each bad case failed as
it must)::

    PASS drop_in: outline, 1401 pins in order with their shapes (supply pins included) and 10 macro
         places equal release 1.0's; starting utilization 50.0%
    check_floorplan: 0 failures (16 chains: apb 116, mem 1875, noc 1406 to 1407 flops)
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains
    PASS slvt_share: SLVT is 6.96% of 69403 standard cells, limit 28%
    PASS gates: six regional gates at their roots, 382 second-level gates within the rules, and only
         the allowed registers ungated
    PASS scan_shift: every chain carries the pattern, 21680 flops in 16 chains
    PASS idle_power: idle over full load is 9.83% at SS (6.24% at TT), limit 15%
    PASS cell_counts: 67973 placed standard cells (limit 77500), 1307 hold buffers (limit 1488);
         taps, fill, decap and 1430 spares excluded
    PASS spares: 1430 cells, 101.4 um2; the revision 2 mix with 32 SLVT within 30 um of the transform
         at 72.3 109.3; every placed cell within 25.6 um of one of 30 grid clusters; 32 flops on
         regional clocks; inputs tied, outputs open
    FITS: the 147 gates of revision 2 map onto the spares within 30 um of the transform, 147 of
         their own kind and 0 by exact substitution, with 32 SLVT for the 25 that need it
    PASS enable_slack: six regional enables and 382 inferred gate enables timed
    PASS views_compare: func SS, func FF, shift SS, shift FF: every port figure within 2.0 ps
    PASS views_abstract, views_sdc (func and shift)
    equivalence check took 25 s, exit 0 (EQUIVALENT, with scan_en and scan_mode held at 0)
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode
         (12.5 ps both modes; ports 18.7 ps func, 11.2 ps shift)

Every one passed, so ``make signoff`` ended with exit status 0. The items that
release 2.0's release run left open (run 016), the hold-buffer goal and the
equivalence check, are closed.

Stage times
-----------

Synthesis to GDS took 10 min 29 s (20:58:45 to 21:09:14), the views 3 min 18
s, release 1.0's placement and the floorplan and drop-in checks under a minute,
so the sign-off started about 14 min after the start and took about 41 min. The
equivalence check ran beside it for 25 s.

Layout and views
----------------

The layout repeats run 017's second layout byte for byte: every view that
``make base2-views`` built into ``build/base2/views/`` of the clone has the
sum of that build's (``sha256sum``)::

    07d246c875ada98a78443db2f4271724dd2b197a2bff121e227ff8b00cd37452  mgw.def
    c35791583af8362c5bfb26f64ff5042c70dd906104b4b57841dc79d5039ea0ef  mgw.gds
    fade2b74b359f6b9c4bc910d46a25903a7b7f330548de7326b7cf3b5085146ea  mgw.lef
    4c194b12d6a04cd8c061fc3c68e01a82cf736a1048f136ead79afa74bf4e3c37  mgw.odb
    b14738030a6397a12c4dc8c50e4d1dd188a136bd290a6b3f1828c6c64a30c9ba  mgw.spef
    92d1f158e051be6d82ccee503ecdd18de7c8020922b6eb3b5f653e16994d3c15  mgw.v
    82eda539332f65d9925b64ee4788f4436ac0df0cfa18923e9ade855d09f7e5e6  mgw_clock_tree.rpt
    f0719fc7644ccb43556340a7708a16303cf16aa5e5bc6350d26e7f9f6fb2685b  mgw_func.sdc
    73be6f82254b1803cef4b5c9760acb4a44efc12f91b12006c5ac793c7962cb91  mgw_func_ff.lib
    b32ca54786cad20e7290c99a0cde88ceaaf563e495708ba41e13515100532e01  mgw_func_nodrive.sdc
    b837c45a7752ceaf1a0991e0791f4268a6673f38676774ebf102f97987565972  mgw_func_ss.lib
    ef7f26f0cae1d169c9f19af4b17f1ea86a539eab4d728dac292df7289fc4cafe  mgw_func_tt.lib
    ad762541fba39d3259afbb6f119a7405aba12416d162edef92874076a41d9391  mgw_pg.v
    22f8d635ecd391e987aeab0b83f1e6b03115957e04c14096c0e680bc04fe6d4a  mgw_shift.sdc
    efcd4246611717cff8836ab07576a87bb425ce10b1fcb7f2dac8c2095ce6895b  mgw_shift_ff.lib
    bc82ac74e1d0af0b801fdf21765fef1d6a220ad39f93716e561af7b71e48355e  mgw_shift_nodrive.sdc
    5ad1c470712b01d163c23009ff1d501a6b1d91fe9b980332a0694b345ecb7e1c  mgw_shift_ss.lib

The abstract ``mgw.lef`` is ``views/mgw.lef`` of release 1.0 byte for byte, and
the sign-off's ``rebuilt`` check proved the nine committed views of
``views/base2/`` and ``views/mgw.lef`` equal to the ones built here. The layout
picture ``doc/images/mgw_base2_layout.png`` is this run's ``make picture``.

Not run
-------

- DRC judged its sample of 74 of the die's 368 windows; no further seeds were
  drawn.
- ``make model`` (the Murphi models) was not run: release 2.0.1 changes no
  protocol.
- The equivalence check's proof leaves out the scan-mode logic and the root
  clock muxes, which it takes as buffers once a script has found them wired
  as in the RTL (``tools/README.rst``); the sign-off's ``equiv`` and ``rtl``
  checks cover them.
