023 Release 2.2 on revision 4
=============================

Release 2.2 is revision 4, with the mends of the read intake, the descriptor
pairing, register access in a noc reset and the write records' abort flag
(``doc/interface.rst``), laid out anew with release 2.0.1's settings into
``build/rev4/``. The run used the build folder of this machine, in which
release 2.0.1 had been rebuilt earlier the same day with the sums of run 018
(``6_final.def`` ``07d246c8``), with the thread counts of ``tools/tools.mk``.
Commands, in the order of ``make signoff`` without its first clean-up::

    make rev4-final rev4-views place
    make rev4-views-update
    make rev4-check-floorplan rev4-check-drop-in rev4-check-drop-in-bad
    make -k -j9 signoff-rev4-run SIGNOFF_ARGS=--record rev4-lecs rev4-checks-layout rev4-checks-bad \
      rev4-check-views rev4-check-views-bad rev4-spare-mapping rev4-enable-slack
    make rev4-check-hold-inside

The layout took 1,848 s from synthesis to its pictures: synthesis 96 s,
placement 74 s, tree 406 s, routing 336 s, rounds after routing 581 s, final
and GDS merge 299 s, pictures 56 s.

What failed on the way
----------------------

* The gate check found one register on a root clock outside its list,
  ``u_hub.mv_discard``, the hub's flag that a flit of a waiting part 0's
  source has left the input FIFO. It wakes the mover region, so it runs on
  the root clock like the input register's wake flags; the check lists it
  with them (``scripts/gates.tcl``, ``doc/plan.rst``) and then passes: 387
  second-level gates within the rules and only the allowed registers ungated.
* The bad case that cuts scan chain 5 stopped with a script error, because
  its walk from flop to flop passed inverters and buffers only and met a hold
  buffer. With hold buffers walked too, the chain is cut at
  ``u_write.u_slots.cmd_valid`` and the scan-shift check fails on it as it
  must ("the pattern does not reach scan_out on chain 5").
* The first sign-off run did not finish its bench and coverage checks: the
  sign-off builds the testbench with Verilator at -O1, and with revision 4's
  cases the one process that runs every run had become a 48.7 MB C++ function
  (44.9 MB for revision 3), whose compile was still going after 80 minutes.
  Revision 4's bench now calls each run from a process of its own; its largest
  file is 9.5 MB and the whole bench compiles in 4.5 minutes with four jobs.
* The second sign-off run was killed by the kernel for want of memory at 22:50,
  when a rehearsal of CI was started beside it; the third ran alone.

Results
-------

``signoff run signoff/mgw_rev4.toml -j 7 --record`` (signoff 1.6d, 22:52 to
00:00, on its own) ended with::

    SIGNOFF FAIL mgw-rev4 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
    error xform_error_scale_zero the command fails without the fault: verilator ... --top-module mover_tb ...
    %Error: tests/mover/mover_tb.sv:48:13: Can't find definition of variable: 'mv_waiting'

The fault check runs ``make rev4-mover-test`` on a copy of the tree, once
without the fault and once with it. The mover's unit bench connects the mover
by name, and revision 4's mover has three new ports (the waiting part 0 and
its discard), which the bench did not declare, so it did not compile on
revision 4 at all. The bench declares them now (``ffeb704``); ``make
rev4-mover-test mover-test rev3-mover-test mover-test-rev2`` pass, and
``signoff run signoff/mgw_rev4.toml --only faults`` passed (255 s): the
faulted copy fails with "scale byte 1 of the failed pair is 00, expected ff". The
whole run was not repeated.

Every other check passed: frozen (4 items against release 2.0.1's routed
layout), rebuilt (9), bench (18), gate-level simulation (24), coverage,
mutants, equivalence, rtl, crossings, slack (36), electrical, clocks, power,
IR drop, routing (no violation), DRC (no judged marker in 74 of 368 windows),
LVS and the goals (11, the drop's 18.9 mV among them). ``runs/signoff.csv``
holds the run's 23 figures for ``mgw-rev4``.

====================================== =================== ====================
Figure                                 Release 2.0.1 (018) Release 2.2 (023)
====================================== =================== ====================
setup, func SS (ps)                    +85.5               +40.1
setup, func TT / FF (ps)               -                   +177.1 / +240.7
hold, worst (ps)                       +11.2 (shift FF)    +12.8 (FF, both modes)
hold between registers, FF (ps)        +12.5               +12.8
static drop VSS / VDD (mV)             16.8 / 14.9         16.9 / 14.9
power at the workload, TT (mW)         68.18               68.00
lines / branches covered               98.4% / 97.9%       98.8% / 98.6%
mutants caught                         28 of 30, 20 of 20  28 of 30, 20 of 20
read stream, copy                      0.9998, 1.0000      0.9998, 1.0000
read / transform latency (cycles)      9 / 13              9 / 13
insertion delay noc / mem (ps)         282.5 / 211.4       292.4 / 215.7
skew noc / mem (ps)                    53.5 / 37.5         77.6 / 44.3
SLVT share                             6.96%               5.21%
idle over full load, SS                9.83%               9.28%
placed standard cells                  67,973              68,702
hold buffers and delay cells           1,307               1,784
====================================== =================== ====================

The worst setup path runs from the transform's pair data
(``u_mover.xform.pair_data[7]``) into the sink's output queue; the flow's own
final report gave +28.8 ps. The worst hold is between two mover registers
through a scan input.

The project's own checks (``make rev4-checks-layout``, ``rev4-checks-bad``,
the views' read-back and its bad cases, ``rev4-lecs``, ``rev4-spare-mapping``,
``rev4-enable-slack``, the drop-in check and its bad case, the floorplan check,
``rev4-check-hold-inside``) passed, once the gate list and the scan-shift bad
case above were mended, but for the cell counts::

    FAIL cell_counts: 1784 hold buffers, limit 1488

The placed netlist is equivalent to revision 4 (exit 0 in 76 s) and the check
finds the gate changed by its bad case (exit 1). Revision 2's 147 gates still
map onto the spares at the transform.

Hold buffers
------------

At the tree stage release 2.2 has 1,040 hold buffers against 2.0.1's 1,114.
The routing stage's hold repair then met 2 endpoints that missed by 3.4 ps
with 457 buffers (2.0.1: 3 endpoints, 1 buffer), and the rounds after routing
buffered 251 more ends. Grouped by the register that each string feeds, the
final layout has more on the read unit's AXI beat registers (505 against 256),
the hub input register (613 against 480) and the mover's skid registers in the
write records (133 against 32), all behind input ports or the write records'
mover path, and fewer at the write buffers' macro inputs (6 against 110). The
``noc_clk`` tree has 77.6 ps of skew against 53.5 ps. The goal is listed in
``signoff/pending``; no second layout was tried.

Drop goal
---------

The goal of 18.9 mV on ``ir_drop_mv`` was first tried on release 2.0.1's
layout rebuilt in the same build folder, with copies of
``signoff/mgw_base2.toml`` and ``--only power,ir,goals``: the goal passed at
16.849 mV, and a copy with the bound at 16.0 mV failed with "fail ir_drop_mv:
16.849 (at most 16)". A copy with ``[power] volts.VDD = 0.63`` instead gave
18.721 mV, since the check then draws the typical power at 0.63 V; a
``[limits] ir_drop_pct`` of 2.7 is refused by the configuration reader, because
the locked limits file sets the key. Releases 1.0 to 2.0.1 were signed off
before the goal was added; their drops (16.8 to 16.9 mV, runs 011 to 018) lie
within it.

Reset bounds
------------

A probe bench outside the tree drove revision 4's RTL at the rated clocks and
measured the bounds that ``doc/interface.rst`` gives:

* credits after ``noc_rst_n`` and ``apb_rst_n`` low together, ``apb_rst_n``
  released 0 to 16 ``noc_clk`` cycles later (4,692 cases): six pulses, at most
  one gap of 7 ``noc_clk`` cycles (12 with an ``ID`` read pending);
* a ``NODE_ID`` write under way when ``noc_rst_n`` falls (1,488 cases): the
  first credit comes at most 41.7 ns (8.35 ``apb_clk`` cycles) after the
  drain, against 18.7 ns without the write, and the first flit sees the new
  ``NODE_ID``; ``PREADY`` comes within 3 ``apb_clk`` cycles;
* a read taken up to 14.5 ``noc_clk`` cycles after ``mem_rst_n`` rises still
  gets ABORT (400 cases), and ``RD_DATA`` leaves up to 9.1 ``noc_clk`` cycles
  after it falls (1,360 cases).

Not run
-------

The whole sign-off was not repeated after the bench mend, and no release run
on a fresh clone was made for release 2.2. The layout was built once; that it
repeats byte for byte is not shown. CI was rehearsed on clean clones of
``ffeb704`` (passed in 1,568 s) and ``79776c2`` (passed in 1,389 s).
