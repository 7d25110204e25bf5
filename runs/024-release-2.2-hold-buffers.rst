024 Release 2.2: hold buffers and the whole sign-off
====================================================

Run 023 left release 2.2 with 1,784 hold buffers and delay cells against the
goal of 1,488, and its whole sign-off failed on the fault's unit bench, which
was mended after it. This run read the causes of the extra cells in run 023's
layout, laid revision 4 out twice more with a change at each cause, and ran
``make signoff`` on the second layout's commit.

Causes
------

The cells were counted by the register that each string feeds and by the step
that added it, in the final DEFs of run 023 and of release 2.0.1:

============================== ========== ==========
Step                           2.0.1      run 023
============================== ========== ==========
tree stage                     1,114      1,040
global routes                  10         489
round after routing, func      126        50
round after routing, shift     55         205
last round, func               2          0
all                            1,307      1,784
============================== ========== ==========

Global routes. The setup repair on the global routes swaps thresholds on about
2,000 cells (1,922 in run 023), which left two ends short of hold::

    u_write.u_axi.axi_awvalid$_DFFE_PP_/D  148.19  144.80  -3.40 (VIOLATED)
    u_read.u_axi.beat_data[243]$_DFFE_PP_/D  156.75  154.24  -2.51 (VIOLATED)

The stage's hold repair runs with a margin of -0.1 ps so that ends that meet
hold narrowly get no padding, but once an end fails it pads them as well: on
run 023's tree database it added 457 delay cells, 166 at the hub input
register, 134 at the read unit's beat registers and 115 at the mover's skid
registers, and the worst hold went from -3.4 to +4.9 ps. In 2.0.1 no end
failed there and the repair added none. Repairing the failing ends alone
added 3 cells on the same database (``tools/README.rst``).

Shift mode. The scan clock balance ahead of the root muxes adds one buffer at a
time until a tree lies within half a buffer of the noc tree's mean arrival::

    scan clock balance: mem tree 277.6 ps mean at SS against noc 268.5 ps, 3 buffers ahead of its mux

(release 2.0.1: 279.4 against 278.4). The shift mode times the input ports
against the mean ``scan_clk`` arrival, which the noc registers set, so the
read unit's beat registers lay 9 ps further behind the ports' edge than in the
functional mode. Timed in shift mode on the extracted wires of each layout
after its first round, 139 of the 248 ends under the shift round's 15 ps
margin in run 023 were ``axi_rdata`` into ``beat_data``, against 54 of 124 in
2.0.1.

Layouts
-------

Both changes are in ``flow/rev4/hook.tcl``, which sources release 2.0.1's hook,
so release 2.0.1 builds as before.

Layout a repaired hold on the global routes at the failing ends alone (3
cells), and the rounds after routing then buffered 108 and 322 ends. It had
1,509 hold buffers and delay cells; 227 of the shift round's sat on
``beat_data``.

Layout b added the trimmed balance: after the tree, each balance chain is set
to the length and thresholds whose mean arrival at SS lies nearest the noc
tree's::

    scan clock balance trimmed: mem tree -1.2 ps from the noc tree's mean at SS (was +8.8), 2 buffers, 0 in LVT and 1 in RVT
    scan clock balance trimmed: apb tree -0.6 ps from the noc tree's mean at SS (was -2.5), 6 buffers, 0 in LVT and 2 in RVT

The shift round then buffered 70 ends, and the layout has 1,256.

Layout b was built at ``e709b49``, and ``make signoff`` rebuilt it (below).
Its 1,256 cells come from the tree stage (1,040), the global routes (36) and
the rounds after routing (108, 72 and 0).

=========================== ============= ============= ============= =============
Figure                      2.0.1 (018)   run 023       layout a      layout b
=========================== ============= ============= ============= =============
hold buffers, delay cells   1,307         1,784         1,509         1,256
at ``in_flit``              480           612           500           501
at ``beat_data``            256           505           488           264
at ``mover_skid_data``      33            133           57            56
placed standard cells       67,973        68,702        68,430        68,176
flow's final setup (ps)     -             +28.8         +27.8         +41.3
noc skew (ps)               53.5          77.6          78.4          77.5
=========================== ============= ============= ============= =============

The counts by register are of the strings that feed one register bank alone;
the noc skew is that of ``make rev4-check-clock-tree``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at ``3806479`` in this machine's
build folder, with nothing else running, from 04:45 to 06:42. It emptied
``build/base2/`` and ``build/rev4/`` and built both layouts side by side in 26
minutes; release 2.0.1's DEF has run 018's sum (``07d246c8``), and release
2.2's picture and views equal those committed from layout b. Release 1.0's
placement was up to date and was not built again. ``signoff run
signoff/mgw_rev4.toml -j 7 --record`` (signoff 1.6d) ended with::

    SIGNOFF PASS mgw-rev4: 31 passed; not applicable: antenna, levels, record

and the project's own checks beside it and after it passed, among them::

    PASS cell_counts: 68176 placed standard cells (limit 77500), 1256 hold buffers (limit 1488); taps, fill, decap and 1430 spares excluded
    PASS hold_inside: hold between registers at least 10 ps at FF in every mode
    PASS clock_tree: insertion delay and skew within 350 and 80 ps in both domains

``make signoff`` ended with exit status 0. ``runs/signoff.csv`` holds the
run's 23 figures for ``mgw-rev4``.

====================================== =================== ====================
Figure                                 Run 023             Run 024
====================================== =================== ====================
setup, func SS (ps)                    +40.1               +48.9
setup, func TT / FF (ps)               +177.1 / +240.7     +179.8 / +245.8
hold, worst (ps)                       +12.8 (FF)          +10.6 (shift FF, ``apb_pwrite``)
hold between registers, FF (ps)        +12.8               +11.9
static drop VSS / VDD (mV)             16.9 / 14.9         16.8 / 14.9
power at the workload, TT (mW)         68.00               67.97
insertion delay noc / mem (ps)         292.4 / 215.7       292.8 / 214.2
skew noc / mem (ps)                    77.6 / 44.3         77.5 / 42.9
SLVT share                             5.21%               5.40%
idle over full load, SS                9.28%               9.42%
hold buffers and delay cells           1,784               1,256
====================================== =================== ====================

The worst hold is now at a port in shift mode, ``apb_pwrite`` into
``u_apb.clear_err`` (16.5 ps at the worst port in the functional mode). The
worst between registers, 11.9 ps, runs from a write-slot register into a write
buffer macro's data input. Coverage (98.8% of lines, 98.6% of branches), the
mutants (28 of 30 with the same two survivors, 20 of 20), the workload figures
and the latencies are those of run 023.

Release 2.1's tool row
----------------------

Release 2.1 was rebuilt (``make rev3-final rev3-synth``, which gave the
committed lists of used spares) and its frozen check run again with signoff
1.6d, ``--only frozen``::

    OPEN  frozen       12 of 13 items passed, 221 s
            fail layer/M1: 49 changes: _007264_ (VIA12 new at 71.145 107.649), ...

The check still counts the V1 vias, so the row stays.

Not run
-------

No release run on a fresh clone with ``--release`` was made for release 2.2,
and no build on a second machine. ``make rev4-bench`` and ``rev4-bench-rev3``
were not run again; the RTL and testbench are those of run 023.

CI
--

``.ci/run`` on a clean clone of ``cb4d6d7`` with an empty HOME, alone on the
machine, failed after 1,629 s::

    error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus; see build/signoff/ci-bench/bench/compile.log

The kernel had killed the compiler for want of memory, while the eight sign-off
runs of the bench, coverage and mutants compiled side by side at the command's
default core count. With three cores for each (``d232073``), the rehearsal on
a clean clone passed in 1,406 s, with at most 41.0 GB in use.
