008 Every M6 strap pair over the register files, scan enable repair; whole sign-off
===================================================================================

``make final`` from the floorplan at commit ``cdd0b09`` (RTL of the freeze,
``d16f7e5``): the power grid keeps every M6 strap pair over the register
files, and the ECO's ``repair_design`` runs with the scan enable's case
analysis lifted (both from run 007). Synthesis and placement are those of 007
(the same netlist, +57.3 ps at placement).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage of 008
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement, ideal clocks
     - +57.3
     - -
     - as 007
   * - clock tree, after repair
     - +23.8
     - +9.4
     - scan clock balance as in 007: 3 buffers for ``mem_clk``, 7 for ``apb_clk``
   * - global routes, after repair
     - +52.3
     - +10.2
     - three gcell edges over the adjusted capacity, each with free tracks
   * - detailed route
     - -
     - -
     - 0 DRC, 14 s
   * - ECO round 1, functional
     - +54.3, +54.2
     - +3.8, +14.3
     - 339 input and 736 output buffers; repair_design resized 3 drivers and added 1 buffer for slew; 649 hold ends buffered; 4,482 nets routed again
   * - ECO round 2, shift
     - +947.2, +947.4
     - -52.9, +14.4
     - 97 hold ends buffered, 366 nets routed again
   * - ECO round 3, functional
     - +54.2, +54.2
     - +14.7, +15.0
     - 9 hold ends buffered, 18 nets routed again
   * - final, extracted
     - +54.2
     - +15.0
     - 19,545 um2, 59%; 92,367 standard cells, 3.19% SLVT

Pairs of figures are before and after the round, from its own extraction.

Own checks on 008
-----------------

``make checks`` on the final DEF and netlist of 008:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, SS with 5% OCV
     - ``noc_clk`` 346.1 ps insertion (latest pin the staging macro's clock), 65.8 ps skew; ``mem_clk`` 252.0 ps and 41.5 ps; limits 350 and 80 ps; PASS
   * - SLVT share
     - 3.19% of 92,367 standard cells, limit 28%; PASS
   * - regional gates
     - six gates at their roots, only the allowed registers ungated; PASS
   * - scan shift
     - 16 chains, 21,680 flops, every chain carries the pattern; PASS
   * - idle over full-load power
     - 5.40% at SS (3.77% at TT) of standard-cell power, from the bench's idle and workload runs on the final netlist with extracted parasitics, macros excluded; limit 15%; PASS

Whole sign-off of 008
---------------------

``signoff run signoff/mgw.toml --out build/signoff/whole`` on the final DEF,
GDS and netlist of 008, at commit ``717b977`` (bench as at the RTL freeze),
from 13:29 to 15:12. Verdict and failures:

::

    FAIL  ir           2 of 4 items passed, 2018 s
            fail pending/drop/VDD: nothing fails under the pending row mgw:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row mgw:ir:drop/VSS: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mgw: run once with --record, and commit it
    SIGNOFF FAIL mgw (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. The clock audit alone took 102 minutes.
Lines from the report:

::

    slack  setup/func/SS: 0.064028 ns, u_mover.xform.pair_data[215] to u_mover.sink.wr_queue.entry1[265]
    slack  hold/shift/FF: 0.006056 ns, noc_in_flit[276] to u_hub.in_flit[276]
    slack  hold/func/FF: 0.007026 ns, noc_in_flit[276] to u_hub.in_flit[276]
    slack  hold/shift/SS: 0.01467 ns, axi_arready to u_read.u_axi.axi_arvalid
    ir     drop/VDD: 2.1286 % (at most 3), 14.9 mV at u_read.g_buffer[1].u_ram.u_macro
    ir     drop/VSS: 2.4153 % (at most 3), 16.9 mV at u_read.g_buffer[1].u_ram.u_macro
    electrical  slew/func/SS: 0 pins over; worst rebuffer38/A 0.3053 ns (at most 0.32)
    electrical  port_buffers: 0 ports meet logic with no buffer or pad between
    clocks port_skew/func/SS/noc_clk: 0.0061938 ns (at most 0.0444)
    mutants all: 27 of 30 caught (1 others proved equivalent); control: 20 of 20
    coverage lines 98.431 %, branches 97.877 %
    size   cells: 74162 cells, buffers and ties aside
    power  74.742 mW at the workload

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off of 005 (run 006)
     - Sign-off of 008
   * - hold, worst
     - -96 ps (shift, SS)
     - +6.1 ps (shift, FF)
   * - static drop VDD / VSS
     - 62.3% / 57.2%
     - 2.13% / 2.42%
   * - scan enable slew
     - 0.372 ns
     - 0.305 ns worst pin slew in the design
   * - ports without buffers
     - 320
     - 0
   * - unlisted crossings, constant outputs, unread inputs
     - 1,620, 16, 23
     - 0, 0, 0

The two drop rows were removed from ``signoff/pending`` after the run. Three
mutants survived the bench: an inverted bit of the hub's waiting terms, the
``mem_clk`` root mux's functional select stuck at 1, and the write unit's
pending flag stuck at 1. The bench's ``apb`` run now ends with a short scan
capture, in which the functional clock pins are parked and ``scan_clk`` alone
clocks every domain while a memory write, a read, a staging access and an APB
read complete, and that catches the second. The other two change only a gate
enable, so no port shows them, and the unit benches (``make unit-test``, now
in CI) catch them.

Second whole sign-off, with the record
--------------------------------------

``signoff run signoff/mgw.toml --record --out build/signoff/whole2`` on the
same layout of 008, at commit ``8b05856`` (the bench with the scan capture and
the pending list without the drop rows), from 15:15 to 17:07:

::

    PASS  mutants      2 of 2 items passed, 1980 s
    PASS  clocks       16 of 16 items passed, 6548 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=74355 core_area_um2=32978 cell_area_um2=14682 power_mw=74.742
             period_ns=0.888 setup_slack_ns=0.064028 hold_slack_ns=0.006056 timed_endpoints=89983
    SIGNOFF PASS mgw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack, drop and electrical figures equal those of the first run. The mutant
check caught 28 of 30 (20 of 20 in control logic); the two survivors are the
gate-enable mutants above. ``runs/signoff.csv`` is written by that command.

