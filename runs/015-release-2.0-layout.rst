015 Release 2.0: first whole sign-off, and delay cells at their pins
====================================================================

Two builds of release 2.0 from an empty ``build/base2``, each by ``make
base2-final base2-views place`` with the thread counts of ``tools/tools.mk``.
The first was at commit ``9495f5b`` in the working tree (13:16 to 13:33 for the
layout, views at 13:40). Its whole sign-off found one slew miss, which the
second build, on a fresh clone of ``3e7328c`` (14:40 to 15:01, views at
15:07, on a machine loaded with three sign-offs), mends, and its whole sign-off
recorded the figures of ``mgw-base2`` in ``runs/signoff.csv``.

First build
-----------

Synthesis ran twice. The run with free gating gave 398 gates for 10,815 bits,
and the rules refused 18 banks of 430 bits, all for release 1.0 setup slack
under 100 ps (the worst, the transform's beat registers, at 37.4 ps). No bank
that synthesis offered had an enable that an input port reaches through logic.
The second run gave 382 gates for 10,508 of 21,680 flops (48.5%)::

    region     unit                      gates   bits bank sizes
    mover      u_mover                      16    495 12x32, 3x28, 1x27
    mover      u_mover.queue                98   3108 96x32, 1x24, 1x12
    mover      u_mover.sink                 13    233 2x23, 1x22, 4x18, 5x17, 1x8
    mover      u_mover.source_side           8    161 2x28, 3x18, 3x17
    mover      u_mover.xform                34   1065 25x32, 4x30, 5x29
    read       u_read.u_intake               2     40 1x28, 1x12
    read       u_read.u_return              28    816 8x32, 13x29, 6x28, 1x15
    staging    u_stage                       4     97 1x32, 1x29, 1x20, 1x16
    write      u_write.u_slots             179   4493 30x31, 30x30, 14x29, 18x28, 16x26, ...

The 18 refused banks, each with its reason, are in
``build/base2/reports/1_gate_rules.txt``::

    clockgate$_196     18 bits  u_mover.sink.address_low                  release 1.0 setup slack 69.1 ps
    clockgate$_201     16 bits  u_mover.sink.run_left                     release 1.0 setup slack 89.3 ps
    clockgate$_203     17 bits  u_mover.sink.walker.high1                 release 1.0 setup slack 93.4 ps
    clockgate$_204     17 bits  u_mover.sink.walker.high2                 release 1.0 setup slack 93.4 ps
    clockgate$_205     17 bits  u_mover.sink.walker.high3                 release 1.0 setup slack 94.1 ps
    clockgate$_148     17 bits  u_mover.source_side.walker.high1          release 1.0 setup slack 95.4 ps
    clockgate$_149     17 bits  u_mover.source_side.walker.high2          release 1.0 setup slack 93.4 ps
    clockgate$_211     17 bits  u_mover.source_side.walker.left2 +1       release 1.0 setup slack 93.5 ps
    clockgate$_165     29 bits  u_mover.xform.skid_data +1                release 1.0 setup slack 39.7 ps
    clockgate$_166     28 bits  u_mover.xform.skid_err +1                 release 1.0 setup slack 39.7 ps
    clockgate$_167     30 bits  u_mover.xform.clamped_copy[0] +2          release 1.0 setup slack 81.0 ps
    clockgate$_176     29 bits  u_mover.xform.clamped +4                  release 1.0 setup slack 75.0 ps
    clockgate$_194     29 bits  u_mover.xform.beat_data +1                release 1.0 setup slack 37.4 ps
    clockgate$_195     29 bits  u_mover.xform.beat_err +2                 release 1.0 setup slack 37.4 ps
    clockgate$_30      30 bits  u_read.u_tags.res_id +4                   release 1.0 setup slack 76.0 ps
    clockgate$_283     30 bits  u_write.u_slots.hub_payload +1            release 1.0 setup slack 77.5 ps
    clockgate$_284     30 bits  u_write.u_slots.hub_request_address +2    release 1.0 setup slack 77.5 ps
    clockgate$_286     30 bits  u_write.u_slots.hub_complete +6           release 1.0 setup slack 75.8 ps

The registers that the plan keeps ungated (the hub input register, wake
logic, credit counters, APB registers, synchronizer and reset stages, Gray
pointers and regional enables) are excepted in both runs and never offered a
gate. The gate check (``make base2-check-gates``) finds each of them on its
regional root or ungated path.

The layout met timing in the flow: +44.4 ps setup and +15.0 ps hold after the
three rounds on the extracted wires (293, 171 and 5 hold ends given delay
cells), with 69,044 placed standard cells.

Its whole sign-off, ``signoff run signoff/mgw_base2.toml -j 6 --record`` from
13:47, passed every check but one::

    FAIL  electrical   11 of 13 items passed, 1358 s
            fail slew/func/SS: 1 pins over; worst eco_5_2_hold_160_0/Y 0.3249 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco_5_2_hold_160_0/Y 0.3249 ns (at most 0.32)

The others that had ended by then passed: lock, rebuilt, placement, size, grid,
structure, design, frozen, lvs, equiv, crossings, parasitics, corners and
slack. At 14:24, about 37 minutes in, the machine ran out of memory with two
more sign-offs and their netlist simulations beside it, and the kernel ended
this run. It recorded nothing.

Delay cells at their pins
-------------------------

``eco_5_2_hold_160_0`` is an ``HB1xp67`` that the first round on the
extracted wires put ahead of a data input (``wd_in``) of a staging RAM. The
rounds placed each delay cell at the location of the instance whose pin it
drives, which for a macro is its lower left corner; on the staging RAMs the
data pins lie 39 to 76 um above it on the west face. Legalized there, the weak delay cell drove the whole wire to
the pin. Release 1.0's rounds used ``BUFx2`` strings, which drive such a wire
within the limit. The hook of release 2.0 now gives the rounds the pin's own
location (``hold_place`` in ``flow/base2/hook.tcl``), and release 1.0 keeps its
placement rule.

The second build gave the same hold ends (293, 171 and 4), +44.4 ps setup and
+15.1 ps hold in the flow, 69,043 placed standard cells and 2,261 hold buffers.
The same cell now sits at (88.5, 213.3) um, beside its pin at (89.9, 209.6).
Its whole sign-off, ``signoff run signoff/mgw_base2.toml -j 7 --record`` on the
clone from 15:19 to 16:49, beside other runs, passed every check and wrote the
23 figures of ``mgw-base2`` into ``runs/signoff.csv``. The configuration had no
power goal yet (9 goals)::

    PASS  electrical   13 of 13 items passed, 3206 s
    PASS  slack        36 of 36 items passed, 3213 s
    PASS  bench        18 of 18 items passed, 3288 s
    PASS  power        5 of 5 items passed, 3778 s
    PASS  ir           2 of 2 items passed, 4168 s
    PASS  gatesim      24 of 24 items passed, 4180 s
    PASS  drc          3 of 3 items passed, 4322 s
    PASS  mutants      2 of 2 items passed, 4470 s
    PASS  exceptions   3 of 3 items passed, 5347 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 65 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mgw-base2: 31 passed; not applicable: antenna, levels, record

The mutant check kept the two survivors of release 1.0 (the hub's waiting
terms and the write unit's pending flag), and the fault check's bench failed on
the transform with the scale rule broken.

Against release 1.0
-------------------

Release 1.0's figures are from run 014, which rebuilt it byte for byte, and
from the sign-off of its release run 011 where the row says so. Release 2.0's
are from the second build and its whole sign-off, unless the row names the
first build.

Cells (``make base2-check-cell-counts``; release 1.0 by the same script on run
014's layout):

.. list-table::
   :header-rows: 1

   * - Placed standard cells
     - Release 1.0
     - Release 2.0
   * - logic and flops
     - 74,480
     - 60,706
   * - clock tree buffers (``make check-clock-tree`` counts the gates apart)
     - 759
     - 898
   * - hold buffers and delay cells
     - 4,121
     - 2,261
   * - repair buffers
     - 5,720
     - 4,101
   * - port buffers
     - 1,073
     - 1,077
   * - total, without taps, fill, decap and spares (bound 77,500)
     - 86,153
     - 69,043
   * - spare cells (not counted above)
     - 0
     - 1,430
   * - inferred clock gates
     - 0
     - 382
   * - flops behind an inferred gate
     - 0
     - 10,508 of 21,680 (48.5%)

Hold buffers by cause (``make hold-causes``, both modes, SS and FF, sign-off's
extraction):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 2.0
     - Release 2.0, what the planned fixes still leave
   * - macro input
     - 1,926
     - 982
     - 140
   * - short path
     - 1,137
     - 606
     - 579
   * - leaf group skew
     - 488
     - 131
     - 128
   * - 10 ps margin
     - 406
     - 72
     - 41
   * - after routing
     - 164
     - 470
     - 444
   * - total (goal 1,488)
     - 4,121
     - 2,261
     - 1,332

Release 2.0 gives one delay cell to most macro inputs (at most two), where
release 1.0 strung up to seven buffers; the macro input class fell by half.
The route stage no longer pads ends that meet hold, so the rounds on the
extracted wires place more cells (470, against 164), of which 299 on short
paths and 126 for the margin. The goal of 1,488 is missed by
773. The script puts the macro clock fix, which was not made, at 810 buffers
on release 2.0's layout (a clock earlier by 49 to 85 ps at seven of the ten
macro clock pins, and up to the skew limit at the other three).

Power at the workload, by the sign-off's power check (TT, the activity of the
bench's workload run; release 1.0 from its release run 011, whose layout run
014 repeated):

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.0
     - Release 2.0
   * - sequential
     - 14.13
     - 8.95
   * - clock (tree buffers, regional and inferred gates)
     - 5.85
     - 4.76
   * - combinational
     - 4.17
     - 3.38
   * - standard cells (goal at most 20.5)
     - 24.15
     - 17.09
   * - macros (Liberty and the specification's 20 mW)
     - 51.03
     - 50.99
   * - total (``power_mw``; goal at most 71.5)
     - 75.18
     - 68.08

The idle power script (``make check-idle-power``) annotates the routed netlist
with the activity of its own runs of the idle and workload phases, at SS and
TT, and groups the cells as the timer does:

.. list-table::
   :header-rows: 1

   * - mW, workload (idle)
     - Release 1.0, SS
     - Release 2.0, SS
     - Release 1.0, TT
     - Release 2.0, TT
   * - sequential
     - 20.32 (0.82)
     - 11.18 (0.81)
     - 25.61 (0.89)
     - 14.01 (0.88)
   * - combinational
     - 4.73 (0.40)
     - 3.75 (0.34)
     - 5.50 (0.06)
     - 4.33 (0.05)
   * - clock
     - 8.67 (0.83)
     - 7.09 (0.93)
     - 10.42 (0.72)
     - 8.12 (0.71)
   * - standard cells
     - 33.72 (2.05)
     - 22.01 (2.07)
     - 41.53 (1.67)
     - 26.46 (1.65)
   * - idle over full load (limit 15%)
     - 6.09%
     - 9.42%
     - 4.01%
     - 6.22%

By this measure release 2.0's standard cells take 35% less than release 1.0's
at SS. Idle power stays where it was, since the regional gates already stop
the six regions at idle, so its share of the smaller full-load figure grows.
The script's activity differs from the sign-off's (a bench of its own in
Verilator), so only its ratios between the releases are comparable with the
sign-off's. The scan-shift simulation of the second build's netlist flushed
all 16 chains of 21,680 flops.


Timing (sign-off, worst slack per mode and corner, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.0 setup, hold
     - Release 2.0 setup, hold
   * - func, SS
     - +22.7, +31.3
     - +52.6, +35.1
   * - func, TT
     - +155.3, +21.3
     - +205.5, +23.1
   * - func, FF
     - +223.3, +14.0
     - +258.7, +10.4
   * - shift, SS
     - +945.6, +14.9
     - +949.0, +35.1
   * - shift, TT
     - +961.9, +16.4
     - +965.8, +23.1
   * - shift, FF
     - +971.4, +14.0
     - +973.3, +10.4

Release 1.0's figures are from run 014's second start of its sign-off, whose
slack check passed on the layout of run 011. Release 2.0's worst setup path
moved off ``axi_awready`` (+22.7 ps in release 1.0), and its worst hold, +10.4
ps at FF, is into a staging RAM's data input (``wd_in``), a macro pin.

Setup slack into the gate enables at SS, func mode, ps (``make
enable-slack``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Release 1.0 enable, wake path
     - Release 2.0 enable, wake path
   * - read
     - 193.3, 247.0
     - 159.8, 248.5
   * - write
     - 182.1, 309.5
     - 172.0, 240.9
   * - mover
     - 88.6, 262.8
     - 146.3, 230.5
   * - staging
     - 260.1
     - 217.4
   * - mem read
     - 371.6
     - 353.4
   * - mem write
     - 277.6
     - 241.9
   * - worst of the 382 inferred gates
     - -
     - 194.5 (``clockgate$_119``, from the hub's head pointer)

Clock tree (``make base2-check-clock-tree``, SS, late arrival, sign-off's
extraction; gates counted as stages):

.. list-table::
   :header-rows: 1

   * - Domain
     - Release 1.0 insertion, skew (ps)
     - Release 2.0 insertion, skew (ps)
   * - ``noc_clk``
     - 282.1, 41.8
     - 299.7, 52.7
   * - ``mem_clk``
     - 206.5, 23.5
     - 209.0, 24.2

Layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - starting utilization (floorplan)
     - 54%
     - 50.0%
   * - final utilization (standard cells and macros over the core)
     - 58%
     - 53%
   * - SLVT share (``make check-slvt-share``)
     - 3.76% of 86,153
     - 5.07% of 70,473 (spares included)
   * - wire length (sign-off)
     - 642,929 um
     - 584,223 um
   * - flow time, synthesis to GDS, 8 threads
     - about 17 minutes (run 014)
     - about 17 minutes (first build, beside release 1.0's), about 21 minutes (second build, beside three sign-offs)

Spares (``make base2-check-spares``, ``make base2-spare-mapping``):

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Gates, SLVT, flops
   * - transform (revision 2 mix)
     - 72.2, 108.3
     - 147, 22%, 2
   * - hub mux
     - 21.9, 97.0
     - 36, 14%, 0
   * - sink walker
     - 29.9, 149.8
     - 37, 16%, 0
   * - source walker
     - 13.5, 56.3
     - 37, 16%, 0
   * - tag lookup
     - 37.4, 20.6
     - 37, 16%, 0
   * - grid, 30 clusters
     - 5 columns of 6
     - 19 or 20 each, 0%, 1 each
   * - total
     - 
     - 1,430 cells, 101.4 um2: 882 gates, 32 flops, 516 tie cells

Every placed standard cell lies within 25.6 um of a grid cluster, and 191
spare gates (32 SLVT) lie within 30 um of the transform's centroid. The trial
mapping of revision 2's 147 gates fits, each by its own kind::

    FITS: the 147 gates of revision 2 map onto the spares within 30 um of the transform,
          147 of their own kind and 0 by exact substitution, with 32 SLVT for the 25 that need it
    LARGEST: every grid neighbourhood takes a change of up to 19 gates within the kinds above

The views of the second build are committed in ``views/base2/``; the abstract
it writes equals ``views/mgw.lef`` (sign-off ``rebuilt``, 9 of 9).

Equivalence check
-----------------

``make base2-lec-place`` on the first build's placed netlist ended without an
answer (exit 2) after about 1,140 s of its 1,800 s: the checker found no
relation between the registers behind the inferred gates. Copies of the job
with other modes gave no answer either (``tools/README.rst`` gives each).
The sign-off's ``equiv`` (final netlist against the synthesized one) and
``rtl`` (final netlist against the RTL) checks, which prove the gates as
enables, passed on both builds: in 79 s and 221 s in a separate run on the
first build, and in the whole sign-off.

What was not run
----------------

No third layout was made to recover the 737 hold buffers of the macro clock fix
or to lower the power further.
