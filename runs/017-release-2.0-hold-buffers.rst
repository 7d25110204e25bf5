017 Release 2.0: early macro clocks and delay cells resized in place
=====================================================================

Release 2.0's first layout (runs 015 and 016) carried 2,261 hold buffers and
delay cells against the goal of 1,488 that the classification of release 1.0's
buffers set. The classification of that layout (``make hold-causes``) put 982
of them at macro inputs and 470 in the rounds after routing. Two changes at
those causes were laid out in this run, both in release 2.0's hook
(``flow/base2/hook.tcl``), which ``flow/cts.tcl`` and ``flow/eco.tcl`` call
only where the hook defines them:

* Early macro clocks (``cts_after_macro_clocks``). Once the tree is built,
  each buffer or staging macro clock pin whose inputs miss the repair margin
  is taken from a higher level of its region's tree, through a tap buffer
  beside that level's driver. Of the levels below the regional gate and four
  sizes of the macro's own clock buffer, the latest arrival that gives the
  inputs the aimed hold slack is chosen. Each choice stays within 70 ps of the
  latest register of its domain at SS (skew limit 80 ps), with at least 60 ps
  of setup at the macro's inputs and at most 50 ps of slew at its buffer.
* Delay cells resized in place (``hold_resize``). Where an end that misses
  hold on the extracted wires is driven by a delay cell of an earlier repair
  that drives it alone, the rounds after routing give that cell a larger size
  instead of adding one ahead of the pin.

Both layouts were built from release 2.0's placement, which they share byte
for byte with run 016 (``3_place.odb`` ``bba88253...``), by ``make
base2-final`` with the thread counts of ``tools/tools.mk``, between 19:00 and
19:40 beside revision 2's sign-off of run 014.

Layouts
-------

The first layout took the macro clocks early with an aim of 10 ps, the
repair's margin. Timing repair after the tree then shortened some
register-to-macro paths, and 474 buffers were still put at 471 macro inputs.
The second aimed at 25 ps and resized delay cells after routing; it is commit
``91475d4``. Hold buffers added by stage (repair logs of each build):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 016 (release 2.0)
     - Early clocks, aim 10 ps
     - Early clocks, aim 25 ps, resizing
   * - clock tree stage (``repair_timing -hold``, margin 10 ps)
     - 1,761
     - 1,252
     - 1,114
   * - global routing (failing ends only)
     - 30
     - 36
     - 10
   * - three rounds after routing, margin 15 ps: cells added
     - 468
     - 449
     - 182
   * - three rounds after routing: delay cells resized in place
     - -
     - -
     - 251
   * - hold buffers and delay cells in the final netlist (goal 1,488)
     - 2,261
     - 1,737
     - 1,307
   * - placed standard cells (bound 77,500)
     - 69,043
     - 68,398
     - 67,973
   * - setup, hold in the flow after the last round (ps)
     - +44.4, +15.1
     - +44.4, +15.1
     - +78.4, +14.4

In the first layout 275 of the 449 cells that the rounds after routing added
sat right behind a delay cell of the tree stage, 430 of them ``HB1xp67``: a
string sized on placement estimates for 10 ps and topped up on the extracted
wires for 15. The second layout resized 251 such cells.

Macro clocks of the second layout at SS on placement estimates, from its tree
stage log (the read buffers' write clocks are ``mem_clk``, the others
``noc_clk``):

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Arrival before, after (ps)
     - Earliest allowed (ps)
     - Worst input hold before, after (ps)
     - Taken from
   * - read buffers 0 to 3, ``wclk``
     - 213.4 to 221.4, 168.1 to 190.5
     - 144.7
     - -11.1 to -9.1, +9.8 to +18.8
     - the mem read gate's output, ``BUFx12f``
   * - write buffers 0 and 1, ``wclk``
     - 320.0 and 314.8, 261.4 and 267.6
     - 237.8
     - -7.1 and +1.6, +24.3 and +25.0
     - two levels above the leaf's parent, ``BUFx12f``
   * - write buffers 2 and 3, ``wclk``
     - 302.1 and 300.4, 243.2 and 249.3
     - 237.8
     - -25.9 and -28.5, +12.8 and +4.8
     - three levels above the leaf's parent, ``BUFx6f``
   * - staging RAMs 0 and 1, ``clk``
     - 297.3 and 295.9, 249.3 and 249.4
     - 237.8
     - -38.0 and -22.2, -2.3 and +11.9
     - the staging tree's root buffer, ``BUFx4``

The read clocks (``rclk``) of the eight buffers met the margin and kept their
clocks. The skew bound binds the staging RAMs and write buffers 2 and 3, whose
inputs still take one delay cell each where the deficit is left.

Hold buffers by cause
---------------------

``make hold-causes HOLD_DATABASE=build/base2`` on the second layout, both
modes, SS and FF, the sign-off's extraction of the views:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (run 014)
     - Release 2.0, run 016
     - Release 2.0, this run
   * - macro input
     - 1,926
     - 982
     - 334
   * - short path
     - 1,137
     - 606
     - 363
   * - leaf group skew
     - 488
     - 131
     - 337
   * - 10 ps margin
     - 406
     - 72
     - 90
   * - after routing
     - 164
     - 470
     - 183
   * - total (goal 1,488)
     - 4,121
     - 2,261
     - 1,307

827 of the 1,307 buffers are on paths from input ports, whose registers sit
within 11 ps of the ports' mean clock arrival and whose inputs arrive no
earlier than that mean (the minimum input delay is 0). The classes of short
path and leaf group skew trade places between the layouts, since the rule
reads the skew of each path on its own layout. The macro inputs take at most
two cells each (331 pins), against up to seven in release 1.0.

Releases 1.0 and 1.1
--------------------

The two hooks are defined only in release 2.0's hook, so release 1.0's flow
runs as before. On a clone of ``91475d4`` whose build folder held a copy of run
014's build, make ran release 1.0's tree stage and the rounds after routing
again, since ``flow/cts.tcl`` and ``flow/eco.tcl`` had changed. Their
databases came out byte for byte as in run 014 (``4_cts.odb`` ``eb69699c...``,
``5_4_eco.odb`` ``2f1b5262...``), so the final stage and the ECO of revision 2
had nothing to redo. The final layouts keep the sums of runs 010 to 014: DEF,
database and GDS ``c40bf80c...``, ``5681b0e2...``, ``374b1431...`` for release
1.0 and ``248d9f65...``, ``1bb9b98d...``, ``71922ae9...`` for release 1.1.

Equivalence check
-----------------

The equivalence check of the placed netlist, which gave no answer in runs 015
and 016, decides with the job that ``tools/README.rst`` describes: both designs
get their root clock muxes as buffers of the functional clock once each mux is
found wired as in the RTL, and ``scan_mode`` is held at 0. On release 2.0's
placed netlist, which this run shares with run 016, ``make base2-lec-place``
ended in 32 s with "Verdict: EQUIVALENT (exit 0)", and ``make
base2-lec-place-bad`` found the changed gate of its bad case in 256 s
("Verdict: NOT-EQUIVALENT (exit 1)", a difference at ``noc_in_credit``). The
proof leaves out the logic of scan mode and the three muxes themselves, whose
wiring only the script checks.

Sign-off
--------

The views of the second layout were written by ``make base2-views-update`` and
its whole sign-off, ``signoff run signoff/mgw_base2.toml -j 7 --record``, ran in
the clone from 20:03 to 20:57 beside the project's own layout checks, their bad
cases and the views' read-back (``make -k -j9 signoff-base2-run
base2-checks-layout base2-checks-bad base2-check-views-bad base2-spare-mapping
base2-enable-slack``), then ``make base2-check-hold-inside``. A first start at
19:49 was stopped, because the clone held no copy of release 1.0's placement
for the ``frozen`` check (``build/mgw/3_place.def``); the second start had one
from run 014's build, which is byte for byte release 1.0's. Before the first
start, a comment of the hook was reworded after the layout had been built, and
its checksum was written into the stage sums by hand; the newer sums made the
views' read-back of that start rebuild the floorplan, placement and tree stages
in the clone, and it was stopped before routing. The placement came out byte
for byte the same, and the routed stages, GDS and views that the sign-off and
the checks read are those of the build. The release run (run 018) rebuilds the
whole layout from an empty folder. The sign-off wrote
the figures of ``mgw-base2`` into ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 753 s
    PASS  electrical   13 of 13 items passed, 868 s
    PASS  slack        36 of 36 items passed, 876 s
    PASS  rtl          6 of 6 items passed, 1768 s
    PASS  power        5 of 5 items passed, 1803 s
    PASS  bench        18 of 18 items passed, 1980 s
    PASS  ir           2 of 2 items passed, 2498 s
    PASS  gatesim      24 of 24 items passed, 2764 s
    PASS  drc          3 of 3 items passed, 2849 s
    PASS  mutants      2 of 2 items passed, 2925 s
    PASS  exceptions   3 of 3 items passed, 3009 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 37 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mgw-base2: 31 passed; not applicable: antenna, levels, record

Every own check passed: cell counts (67,973 placed cells, 1,307 hold buffers),
clock tree, SLVT share, gates, spares and the spare mapping (FITS), scan shift
(16 chains of 21,680 flops flushed), idle power, enable slack and hold between
registers; each bad case failed as it should.

Against release 1.0 and release 2.0
-----------------------------------

Release 1.0's figures are from run 014, or from its release run 011 where the
row says so, and release 2.0's from run 015's second build, which the release
run 016 repeated byte for byte.

Timing (sign-off, worst slack per mode and corner, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.0 setup, hold
     - Release 2.0 setup, hold
     - This run setup, hold
   * - func, SS
     - +22.7, +31.3
     - +52.6, +35.1
     - +85.5, +31.7
   * - func, TT
     - +155.3, +21.3
     - +205.5, +23.1
     - +198.7, +22.3
   * - func, FF
     - +223.3, +14.0
     - +258.7, +10.4
     - +251.3, +12.5
   * - shift, SS
     - +945.6, +14.9
     - +949.0, +35.1
     - +949.1, +31.7
   * - shift, TT
     - +961.9, +16.4
     - +965.8, +23.1
     - +965.8, +22.3
   * - shift, FF
     - +971.4, +14.0
     - +973.3, +10.4
     - +973.1, +11.2

The worst setup path at SS now runs from the staging store's head pointer into
the transform, and the worst hold, +11.2 ps in shift mode at FF, is from the
port ``axi_rdata[17]``; the worst hold between registers is +12.5 ps at FF in
both modes (``make base2-check-hold-inside``). The staging RAMs' data inputs,
release 2.0's worst hold ends, now meet it with their clocks 46 to 48 ps
earlier at SS.

Clock tree (``make base2-check-clock-tree``, SS, late arrival, sign-off's
extraction) and gate enables (``make base2-enable-slack``, SS, func mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
     - This run
   * - ``noc_clk`` insertion, skew (ps)
     - 282.1, 41.8
     - 299.7, 52.7
     - 282.5, 53.5
   * - ``mem_clk`` insertion, skew (ps)
     - 206.5, 23.5
     - 209.0, 24.2
     - 211.4, 37.5
   * - earliest sink
     - a register
     - a register
     - the write clock of write buffer 3 (``noc_clk``), of read buffer 0 (``mem_clk``)
   * - worst regional enable, worst wake path (ps)
     - 88.6, 247.0
     - 146.3, 230.5
     - 150.6, 237.6
   * - worst inferred gate enable (ps)
     - -
     - 194.5
     - 144.2 (``clockgate$_91``, from the hub's head pointer)

``noc_clk``'s insertion fell by 17.2 ps, since the write buffers' write clocks
were its latest sinks; the early macro clocks are now the earliest sinks of
both domains and set the skew.

Power at the workload by the sign-off's power check (TT, instance table, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (run 011)
     - Release 2.0
     - This run
   * - sequential
     - 14.13
     - 8.95
     - 8.95
   * - clock
     - 5.85
     - 4.76
     - 4.84
   * - combinational
     - 4.17
     - 3.38
     - 3.40
   * - standard cells (goal at most 20.5)
     - 24.15
     - 17.09
     - 17.19
   * - total (``power_mw``; goal at most 71.5)
     - 75.18
     - 68.08
     - 68.18

The idle power script (``make base2-check-idle-power``) gives 22.27 mW of
standard-cell power at the workload at SS (release 2.0: 22.01) and 26.60 mW at
TT (26.46), with idle over full load at 9.83% at SS and 6.24% at TT (9.42% and
6.22%). Both measures rise a little with the SLVT cells below.

Layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
     - This run
   * - placed standard cells (bound 77,500)
     - 86,153
     - 69,043
     - 67,973
   * - hold buffers and delay cells (goal 1,488)
     - 4,121
     - 2,261
     - 1,307
   * - clock tree buffers (with the macro clock taps)
     - 759
     - 898
     - 908
   * - SLVT share (spares included)
     - 3.76% of 86,153
     - 5.07% of 70,473
     - 6.96% of 69,403
   * - cell area (sign-off)
     - 14,217 um2
     - 12,678 um2
     - 12,585 um2
   * - wire length (sign-off)
     - 642,929 um
     - 584,223 um
     - 591,503 um
   * - static drop, VSS and VDD
     - 2.42%, 2.13%
     - 2.41%, 2.12%
     - 2.41%, 2.12%
   * - flow time, synthesis to GDS, 8 threads
     - about 17 minutes
     - about 17 to 21 minutes
     - about 20 minutes from the floorplan to GDS (synthesis reused), beside other runs

The SLVT share grew because the timing repair after the tree changed almost
nothing: in release 2.0 the late macro clocks gave that repair setup misses at
its own aim, and its pass over the design (5,392 cells resized, 3,685 of them
to another threshold) also took many of the placement's SLVT cells to RVT or LVT.
With the macro clocks early it resized two cells, and the placement's SLVT
cells stayed. The share is well within the limit of 28%.

What was not run
----------------

The first layout (aim 10 ps) was not signed off. No further layout was made to
take the staging RAMs' and two write buffers' clocks earlier than the skew
bound allows, or to return the placement's SLVT cells to slower thresholds.
