014 Releases 1.0 and 1.1 rebuilt beside release 2.0, and release 1.0's hold buffers by cause
============================================================================================

``make signoff-1x`` on a fresh clone of commit ``9495f5b``, the tree in which
release 2.0's flow stood, with an empty build folder (a link to an empty cache
folder), an empty HOME and the thread counts of ``tools/tools.mk``. It started
at 13:15 and rebuilt release 1.0 from synthesis (final layout at 13:33, views
at 13:40) and the ECO of revision 2 (13:47, views 13:55).

The top make was paused (``SIGSTOP``) from about 13:46 to 14:11, while the step
under way (the ECO and its views) went on, so that the two whole sign-offs
would not start beside the first whole sign-off of release 2.0 (run 015) in its
busiest part. At about 14:25 the machine ran out of free memory with three
sign-offs and their netlist simulations running, and the line of revision 2's
own layout checks (``eco-checks-layout``) was killed. It was not run again.

Rebuilt layouts
---------------

Both layouts repeat byte for byte (``sha256sum``):

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Release 1.1
   * - ``6_final.def``
     - ``c40bf80c...``
     - ``248d9f65...``
   * - ``6_final.odb``
     - ``5681b0e2...``
     - ``1bb9b98d...``
   * - ``6_final.gds``
     - ``374b1431...``
     - ``71922ae9...``

These are the sums of runs 010 to 013, so the per-base settings of release 2.0
leave the 1.x line as it was.

Sign-off
--------

The first whole sign-offs of ``make signoff-1x`` did not reach their verdicts.
Release 1.0's (``signoff/mgw.toml``, from 14:12) passed 24 checks, none
failed, and was stopped at 15:58 in its clock audit (``exceptions``), and
revision 2's (``signoff/mgw_eco.toml``, from 14:47) passed 15 checks, none
failed, and was stopped at 15:17. Both were stopped to give the memory to
release 2.0's sign-off (run 015) and to the CI rehearsal, after the machine had
run out of memory twice.

Release 1.0's whole sign-off was then run again on the same build, ``make -k
signoff-run signoff-eco-later SIGNOFF_CORES=5`` in the clone from 16:19 to
17:44, beside release 2.0's sign-offs (runs 015 and 016); the line of revision
2, which waited 35 minutes before it would start, was stopped at 16:50 to
leave the machine to release 2.0's release run::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 11 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  bench        18 of 18 items passed, 1792 s
    PASS  slack        36 of 36 items passed, 1873 s
    PASS  power        5 of 5 items passed, 1892 s
    PASS  ir           2 of 2 items passed, 2208 s
    PASS  drc          3 of 3 items passed, 3286 s
    PASS  mutants      2 of 2 items passed, 3679 s
    PASS  exceptions   3 of 3 items passed, 5043 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mgw: 30 passed; not applicable: frozen, antenna, levels, faults

Its worst slacks per mode and corner are in run 015's tables.

Revision 2's whole sign-off was run later on the same build, ``signoff run
signoff/mgw_eco.toml -j 7`` in the clone of ``9495f5b`` from 18:53 to 20:01,
beside the layouts of run 017::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      9 of 9 items passed, 8 s
    PASS  frozen       7 of 7 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  slack        36 of 36 items passed, 1036 s
    PASS  bench        18 of 18 items passed, 1703 s
    PASS  power        5 of 5 items passed, 1951 s
    PASS  ir           2 of 2 items passed, 2103 s
    PASS  drc          3 of 3 items passed, 2296 s
    PASS  mutants      2 of 2 items passed, 2434 s
    PASS  exceptions   3 of 3 items passed, 4140 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mgw-rev2: 31 passed; not applicable: antenna, levels, faults

Its figures are those of the release run 013 within the record's 2%: setup
+22.7 ps, hold +13.9 ps, 74,120 synthesized cells, 14,227 um2 of cells, 75.18
mW. Both 1.x sign-offs have thereby passed on the byte-for-byte rebuild.

The views' read-back of both releases passed with its bad cases failing, and
release 1.0's own layout checks and bad cases passed.

Release 1.0's own checks
------------------------

From the same run (``build/checks/``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree
     - ``noc_clk`` 282.1 ps insertion, 41.8 ps skew; ``mem_clk`` 206.5 and 23.5
   * - SLVT share
     - 3.76% of 86,153 standard cells
   * - scan shift
     - 16 chains, 21,680 flops, every chain flushed
   * - idle power
     - idle over full load 6.09% at SS, 4.01% at TT

The idle power script annotates the netlist with the activity of its own
Verilator runs, so its full-load figure is not the sign-off's. For release 1.0
it gives 33.72 mW of standard-cell power at SS under the workload (sequential
20.32, combinational 4.73, clock 8.67) and 41.53 mW at TT, against the 24.15
mW that the sign-off's power check gives (its instance table, 75.18 mW in all
less 51.03 mW in the macros). Release 2.0 is compared with release 1.0 by each
measure separately (run 016).

Setup slack into the gate enables (``make enable-slack``, SS, func mode, ps):

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Wake path
   * - read
     - 193.3
     - 247.0
   * - write
     - 182.1
     - 309.5
   * - mover
     - 88.6
     - 262.8
   * - staging
     - 260.1
     - -
   * - mem read
     - 371.6
     - -
   * - mem write
     - 277.6
     - -

Hold buffers by cause
---------------------

``make hold-causes HOLD_DATABASE=<clone>/build/mgw`` on release 1.0's routed
database with its sign-off SPEF, both modes, SS and FF, two sessions of two
threads, took about 12 minutes::

    class             buffers  strings  endpoints  from ports   tree  route    eco
    after routing         164      124        124          68      0      0    164
    macro input          1926      768        773           0   1627    299      0
    leaf group skew       488      175        177         488    335    153      0
    short path           1137      358        368        1137    898    239      0
    10 ps margin          406      379        436          65     46    360      0
    total                4121     1804       1873        1758   2906   1051    164

    class                now  tree balance  delay cell  macro clock    left
    after routing        164           -24           0            0     140
    macro input         1926             0       -1067         -737     122
    leaf group skew      488          -316           0            0     172
    short path          1137          -455           0            0     682
    10 ps margin         406           -34           0            0     372
    total               4121          -829       -1067         -737    1488
    PASS hold_causes: 4121 hold buffers of .../build/mgw/6_final.def in 1804 strings, every one in exactly one class

The classes and the fixes are in ``doc/plan.rst``. The estimate leaves 1,488
buffers, the goal of release 2.0. Taking the feedback multiplexers off the
12,436 registers that the plan's rules would gate adds none: the multiplexer
is 10.5 ps at FF on the median data path into such a D pin (4,962 paths with
less than 80 ps of hold slack), and no D pin falls under 10 ps without it.
Paths with more than 80 ps of hold slack were not searched.

``make hold-causes-bad`` failed on each of its cases: a layout whose hold
buffers carry other names, a missing and an unparsable layout, a facts file
whose strings do not add up to their buffers, and one cut short.

What was not run
----------------

The hold classification was not checked against a second tool, and it takes
the skew that the timer reports at the worst path of each string; a string
that also serves a path with other clock terms is counted once, at its worst
path.
