010 Clean build by make signoff: SLVT tree, chains by leaf, whole sign-off
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``3673f43``
with an empty build folder (a link to an empty cache folder) and an empty
HOME, thread counts as pinned in ``tools/tools.mk`` (8 for the layout tool).
The flow is that of run 009 with the chains re-stitched by clock leaf and a
20 ps setup margin in the last ECO round. Synthesis, floorplan and placement
came out identical to run 008 (the placed DEF is the same file), and the tree
stage's DEF equals that of the re-stitched trial of run 009.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     - 18 s
     - -
     - -
     - 74,355 cells, 21,680 flops
   * - floorplan
     - 3 s
     - -
     - -
     - die 150.39 x 224.64 um (33,784 um2)
   * - placement
     - 44 s
     - -
     - -
     - the same placed DEF as run 008
   * - clock tree
     - 4 min 9 s
     - +55.1
     - +10.0
     - 58 buffers on long scan hops, 2,906 hold buffers (17 on scan inputs)
   * - routing
     - 3 min 46 s
     - +9.7
     - +10.0
     - global routes after repair; no overflow; detailed route 0 DRC
   * - ECO round 1, func
     - 4 min 24 s
     - +18.0 before, +2.1 after
     - +9.4 before, +15.1 after
     - port buffers and limits, 68 hold ends buffered, 2,695 nets routed again
   * - ECO round 2, shift
     - 18 s
     - -
     - -58.8 before, +15.1 after
     - 172 nets routed again
   * - ECO round 3, func
     - 2 min 53 s
     - +2.1 before, +20.6 after
     - +15.1
     - setup repaired below 20 ps, 7 nets routed again
   * - final
     - 2 min 46 s
     - +20.5
     - +15.1
     - fill, DEF, netlist, GDS merge; 86,153 cells, 19,080 um2 (58%)
   * - picture, views
     - 1 min 7 s, 4 min 46 s
     - -
     - -
     - views of the target as at ``3673f43``
   * - equivalence, floorplan check
     - 29 s, 10 s
     - -
     - -
     - EQUIVALENT; floorplan and scan targets met
   * - whole sign-off beside the layout checks
     - 95 min
     - -
     - -
     - see below

The flow from an empty folder to the views took 25 minutes, and ``make
signoff`` as a whole 2 h 15 min (8,076 s, exit 0). The idle-power check and
its bad case take about 40 minutes each, beside the sign-off.

Sign-off
--------

``signoff run signoff/mgw.toml --record`` (``build/signoff/mgw`` of the
clone, 19:14 to 20:57), beside ``make checks-layout checks-bad``:

::

    PASS  slack        36 of 36 items passed, 1443 s
    PASS  electrical   13 of 13 items passed, 1433 s
    PASS  clocks       16 of 16 items passed, 5670 s
    PASS  ir           2 of 2 items passed, 1977 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mgw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of 008
     - Sign-off of 010
   * - setup, worst (func SS)
     - +64.0 ps
     - +22.7 ps (``axi_awready`` into ``u_write.u_axi.outstanding[5]``)
   * - setup, func TT and FF
     - -
     - +155.3, +223.3 ps
   * - hold, worst
     - +6.1 ps (shift FF, ``noc_in_flit[276]``)
     - +14.0 ps (func and shift FF, between registers)
   * - hold between registers at FF (``make check-hold-inside``)
     - +10.4 ps in both modes
     - +14.0 ps in both modes; ports +16.0 (func) and +15.2 ps (shift)
   * - static drop, VDD and VSS
     - 2.13%, 2.42%
     - 2.13%, 2.42% (16.9 mV)
   * - power at the workload
     - 74.74 mW
     - 75.18 mW (51.03 mW in the macros, 5.85 mW clock)
   * - clock slew at TT
     - 39.8 ps
     - 37.3 ps
   * - die area (goal at most 33,800 um2)
     - 33,784 um2
     - 33,784 um2
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.4%, 97.9%
     - 98.4%, 97.9%

The worst setup path is now a ``mem_clk`` input: ``axi_awready`` through its
port buffer, a hold buffer and a carry chain into the write unit's
outstanding counter, against a port budget that counts from the mean arrival
of the ``mem_clk`` registers. The last ECO round keeps it at +20.6 ps on the
flow's own extraction, 2.1 ps below sign-off's figure. Why this path came
closer than in run 008 was not traced beyond the change of tree.
``runs/signoff.csv`` is
renewed from this run, and 23 figures were written. The record check does not
compare a run made with ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 008
     - Run 010
   * - ``noc_clk`` insertion delay and skew (settled method, limit 350 and 80 ps)
     - 353.3 ps, 65.5 ps
     - 282.1 ps, 41.8 ps
   * - ``mem_clk`` insertion delay and skew
     - 256.6 ps, 41.1 ps
     - 206.5 ps, 23.5 ps
   * - SLVT share (limit 28%)
     - 3.19% of 92,367
     - 3.76% of 86,153
   * - idle over full-load standard-cell power at SS (limit 15%)
     - 5.40%
     - 6.09% (4.01% at TT)
   * - hold between registers at FF, func and shift (at least 10 ps)
     - +10.4, +10.4 ps
     - +14.0, +14.0 ps
   * - scan shift
     - 16 chains, 21,680 flops
     - 16 chains, 21,680 flops
   * - gates at their roots, allowed ungated registers
     - pass
     - pass

The 353.3 ps of 008 is its final DEF measured by the settled method after the
run (``runs/009``); the check in force at 008 read 346.1 ps. The latest sink
of 010 is still a staging macro's clock pin, 10 ps after the latest sink of
any other region.
Every check failed on its bad case (``make checks-bad``).

Cells and hold buffers
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - hold buffers of the tree stage (scan inputs)
     - 7,712 (3,792)
     - 2,906 (17)
   * - hold buffers in the final netlist, tree stage and ECO
     - 10,147
     - 4,121
   * - placed standard cells
     - 92,367
     - 86,153
   * - standard-cell and macro area
     - 19,545 um2 (59%)
     - 19,080 um2 (58%)
   * - flow setup, hold
     - +54.2, +15.0 ps
     - +20.5, +15.1 ps

The cell counts by kind are in ``doc/cell_table.rst``, generated by ``make
cell-table`` from the netlists of this run.

Pictures
--------

.. image:: ../doc/images/mgw_layout.png
   :width: 300

.. image:: ../doc/images/mgw_density.png
   :width: 300

.. image:: ../doc/images/mgw_clock_regions.png
   :width: 300

The layout by clock region, placement density (cell area per 5 um bin, mean
53%) and the clock tree by region, drawn by ``make picture`` from the final DEF.

What was not run
----------------

- The views of this run were written by the ``views`` target as it stood at
  ``3673f43``. The views now committed in ``views/`` were built afterwards
  from this run's layout by the current ``make views`` (8 min 48 s in all, 4 min 17 s of it for the functional SDC),
  read back by ``make check-views`` (pass, every port within 0.7 ps of the flat
  block) and ``make check-views-bad`` (pass), and proved equal to a fresh build
  by ``signoff run --only rebuilt`` (9 of 9). The whole sign-off above had no
  ``[[rebuilt]]`` entry and shows that check as not applicable.
- No release run (``--release``) was made.
- The floorplan check reads the chains of the placed DEF only. The chains
  after the re-stitch are checked by the re-stitch script's own rules and by
  the scan-shift simulation of the final netlist.
