011 Release 1.0 of mgw
======================

Release 1.0 is commit ``50184e9`` (tag ``mgw-1.0``). Its release run was
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of that commit, with
an empty build folder (a link to an empty cache folder) and an empty HOME,
thread counts as pinned in ``tools/tools.mk`` (8 for the layout tool). It
started at 21:30 and ended at 23:47 with exit 0 after 8,184 s: every stage
from synthesis, the views, the equivalence and floorplan checks, then the
whole sign-off with the release bars beside the project's own layout checks,
their bad cases and the views' read-back, and last the hold check on the
sign-off's timing.

Verdict
-------

``signoff run signoff/mgw.toml --release`` (signoff 1.6d, 22:01 to 23:47),
the lines of its log in the order printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 15 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 101 s
    PASS  size         2 of 2 items passed, 116 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  structure    7 of 7 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  bench        18 of 18 items passed, 350 s
    PASS  macros       11 of 11 items passed, 498 s
    PASS  coverage     3 of 3 items passed, 596 s
    PASS  lvs          7 of 7 items passed, 848 s
    PASS  crossings    10 of 10 items passed, 1454 s
    PASS  parasitics   3 of 3 items passed, 1645 s
    PASS  electrical   13 of 13 items passed, 1646 s
    PASS  slack        36 of 36 items passed, 1660 s
    PASS  corners      11 of 11 items passed, 1660 s
    PASS  rtl          6 of 6 items passed, 1702 s
    PASS  gatesim      24 of 24 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 2043 s
    PASS  mutants      2 of 2 items passed, 2185 s
    PASS  routing      6 of 6 items passed, 2252 s
    PASS  power        5 of 5 items passed, 2376 s
    PASS  ir           2 of 2 items passed, 2624 s
    PASS  exceptions   3 of 3 items passed, 6308 s
    PASS  constrained  19 of 19 items passed, 6310 s
    PASS  clocks       16 of 16 items passed, 6310 s
    PASS  sdc          25 of 25 items passed, 6312 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mgw: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` says ``"release": true`` and lists nothing as not run.
The run's notes say what its checks left out or estimated, among them:

- DRC ran the deck on 74 of the die's 368 windows of 10 um (the command's
  sample of a fifth; other seeds below);
- there is no LVS deck for the kit: the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted; the register files and the
  staging RAMs are black boxes taken as their LEF pins;
- paths through the register files and the staging RAMs, their power and the
  drop are estimates from typical-only views and the specification's power
  figure;
- the equivalence and gate-level comparisons hold ``scan_en`` at 0;
- ``apb_rst_n``, ``mem_rst_n`` and ``noc_rst_n`` are timed by their maximum
  delay alone;
- power comes from an activity run without cell delays, so glitch power is
  left out;
- 34,978 DRC markers lie in 12 rules that stock blocks break too and are not
  judged by the command.

The project's own checks, in the same run::

    PASS slvt_share: SLVT is 3.76% of 86153 standard cells, limit 28%
    PASS gates: six regional gates at their roots, and only the allowed registers ungated
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains
    PASS scan_shift: every chain carries the pattern, 21680 flops in 16 chains
    PASS idle_power: idle over full load is 6.09% at SS (4.01% at TT), limit 15%
    PASS views_abstract: outline 150.39 x 224.64 um and 1399 signal pins as placed, VDD and VSS on their M7 straps, M1 to M7 blocked
    PASS views_sdc: the func SDC reads back alone and gives the same worst setup and hold slack per clock at SS and FF (12 figures)
    PASS views_sdc: the shift SDC reads back alone and gives the same worst setup and hold slack per clock at SS and FF (4 figures)
    PASS views_compare: func SS: 2670 port figures within 2.0 ps
    PASS views_compare: func FF: 2670 port figures within 2.0 ps
    PASS views_compare: shift SS: 2702 port figures within 2.0 ps
    PASS views_compare: shift FF: 2702 port figures within 2.0 ps
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode

``make checks-bad`` and ``make check-views-bad`` passed: each check failed on
its bad case, and on absent or unreadable input.

Main figures
------------

From the release run's ``report.json`` unless the row names an own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup, worst (func SS); func TT, FF; shift SS
     - +22.7 ps (``axi_awready`` into ``u_write.u_axi.outstanding[5]``); +155.3, +223.3; +945.6 ps
   * - hold, worst (func and shift FF); between registers (own check)
     - +14.0 ps; +14.0 ps in both modes, ports +16.0 (func) and +15.2 ps (shift)
   * - flow's own final timing, setup and hold
     - +20.5 and +15.1 ps
   * - static drop, worst rail
     - 2.42% (16.9 mV, VSS); VDD 2.13%
   * - power at the workload, TT
     - 75.18 mW (51.03 mW macros, 5.85 mW clock)
   * - clock slew, port skew
     - 37.3 ps, 24.7 ps
   * - insertion delay and skew (own check, SS, 5% OCV)
     - ``noc_clk`` 282.1 ps and 41.8 ps; ``mem_clk`` 206.5 ps and 23.5 ps
   * - die, core, cell area; utilization
     - 33,784 um2 (150.39 x 224.64 um, goal at most 33,800); 32,978 um2; 14,217 um2; 57.9%
   * - cells: synthesized, placed; registers
     - 74,355; 86,153; 21,680
   * - wire length, vias; DRC, router violations
     - 642,929 um, 915,637; 0, 0
   * - mutants, control mutants; coverage, lines and branches
     - 28 of 30 (93.3%), 20 of 20; 98.4%, 97.9%
   * - read stream, copy, read latency, transform latency
     - 0.9998 and 1.0000 granule per cycle; 9 and 13 cycles
   * - idle over full-load standard-cell power (own check)
     - 6.09% at SS, 4.01% at TT
   * - views against the flat block (own check), worst
     - 0.62 ps (``scan_out[10]`` clock-to-output, func SS)

Every figure equals run 010's. The record check compared 25 figures with
``runs/signoff.csv`` and passed.

Reproduction
------------

The layout repeats run 010 exactly: the placed DEF, the final DEF, the final
database, the netlists and the SPEF are byte-identical to those of run 010
(``runs/010-clean-build.rst``), and the flow's final slack report is the same
file. The nine committed views equal the ones built here, which sign-off's
``rebuilt`` check confirmed. The GDS differs from run 010's only in the date
fields of its library and structure headers (656 records); every other
record is the same, by a record-by-record comparison of the two files.

Stage times
-----------

Synthesis 20 s, floorplan 4 s, placement 56 s, clock tree 4 min 54 s, routing
3 min 34 s, ECO 8 min 5 s, final 4 min 27 s, views 7 min 51 s (the functional
SDC 3 min 45 s of it): 30 minutes from an empty folder to the views. The
equivalence check took 28 s. The whole sign-off took 105 minutes, 13 minutes
of which a CI rehearsal on a second clone of the release commit shared the
machine with it (below).

View checksums
--------------

SHA-256 of the views that ``make views`` built in this run, in
``build/mgw/views/`` of the clone (``sha256sum``)::

    5681b0e2fd8f44a7f78c28845aca326d4d8f3a5ac67ba97f495bb34e63f6282a  mgw.odb
    c40bf80cc61cd744a2f007e58fa65cda36800cebc08b42f4e2fafde8f08fa55e  mgw.def
    983e697c7acf6d412f19c0bcb3403f6f2dc15407b200113441442530b3cef57e  mgw.gds
    828302760b8f8216b963a1bff286e460b6563685aed9ac4c0a7e69baba66ada1  mgw.v
    7b02eaeda92388bb4bc9a5db275f4db2b234434918ec0b6547bd8c4a703982fb  mgw_pg.v
    9100581f5f26d8f7f675cb798303cc9a8e3ecde6952da39521de404cb7d8aaeb  mgw.spef
    fade2b74b359f6b9c4bc910d46a25903a7b7f330548de7326b7cf3b5085146ea  mgw.lef
    53e27c94a50be685006356fb3e188c85b216499c4f8093981ba9a0d5cdd3d372  mgw_func.sdc
    b7eec3a5e5cfbec2d9e01e3c4f2ee9f484683af0412a75acac032496bc999410  mgw_shift.sdc
    51efdee93457021495fecf578537953791f169e4ff898f06c55103cac07c3ccc  mgw_func_ss.lib
    6d4f94ac6d9cf0495c138f1b98c7422b2df73f1d4037fa267a65febb8ff58226  mgw_func_tt.lib
    06f186789a39438e946ab8231f8a673a85d80f72ca08315d1bce9fb2f2853264  mgw_func_ff.lib
    0dce5f2c26dd2d79ec0d95a0f4a286042a6669edd9da321751390257dae84463  mgw_shift_ss.lib
    010eecd64b5dbe0e3b92de026957ee9e9f925eed83b480ca3a6e530779b09224  mgw_shift_ff.lib
    fe9b17c5e421e2766f8b8a5db64ebeaa7a1652d55171081942ac6423400198cd  mgw_clock_tree.rpt

The sum of ``mgw.gds`` holds for this build only, since its header dates are
those of the day it was written; a rebuild gives the same GDS with other
dates. Every other sum repeats on a rebuild, as far as runs 010 and 011 show.

Further DRC draws
-----------------

Sign-off's DRC runs the deck on a sample of the die's 10 um windows (a fifth,
74 of 368). Four further draws on the release build's GDS, each
``signoff run signoff/mgw.toml --only drc --seed N -j 3`` with its own
``--out`` (N = 1 to 4, side by side, 23:51 to 00:29), all passed::

    seed 1   PASS  drc  3 of 3 items passed, 2220 s   (35,246 stock markers)
    seed 2   PASS  drc  3 of 3 items passed, 2259 s   (35,240)
    seed 3   PASS  drc  3 of 3 items passed, 2278 s   (35,675)
    seed 4   PASS  drc  3 of 3 items passed, 2238 s   (35,476)

Each draw checked 74 windows, so five draws in all, with the release run's,
judged 370 window samples with no violation. The draws are random and may
overlap; how many distinct windows they covered was not counted, so no draw
set claims the whole die.

CI
--

``.ci/run`` on a fresh clone of the release commit with an empty HOME, during
the sign-off's clock checks: passed in 791 s.

What was not run
----------------

- DRC judged sampled windows only (above); the whole die was not run
  through the deck in one piece.
- No separate ``signoff run --release`` in the working copy: the release bars
  were applied in the clean build's own sign-off, which is the one run above.
- ``make model`` (the protocol models) was not run for the release; the
  models and the RTL's protocol rules are unchanged since the runs recorded
  in ``doc/protocol_model.rst``.
- The sign-off command checks antennas on no ASAP7 layout (the kit has no
  antenna rules), and it reads the register files and staging RAMs through
  their typical-only views, so timing through them and the macros' power are
  estimates.
- The two mutants that survive the top-level testbench (README) still
  survive it; the unit benches catch both.
