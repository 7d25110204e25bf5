007 Rebuild with the scan clock balance, judged by partial sign-off runs
========================================================================

``make final`` from an empty build folder at commit ``ff223c0`` (RTL of the
freeze, ``d16f7e5``), with the clock tree stage's new scan clock balance and
the three-round ECO stage of 006.

Scan clock balance
------------------

In shift mode ``scan_clk`` drives all three trees through the root muxes, so
the insertion difference between the trees is skew on every path between two
functional domains. The sign-off of 005 missed shift-mode hold by up to 96 ps
on such paths (run 006). The clock tree stage now measures, with ``scan_mode``
held at 1, the mean ``scan_clk`` arrival at the register clock pins of each
domain at SS, and puts BUFx4 cells on ``scan_clk`` ahead of the ``mem_clk`` and
``apb_clk`` root muxes until each is within half a buffer of ``noc_clk``'s.
The functional clocks do not pass these buffers.

.. list-table::
   :header-rows: 1

   * - Domain
     - Mean ``scan_clk`` arrival at SS (ps)
     - Buffers added
   * - ``noc_clk``
     - 313.2
     - 0
   * - ``mem_clk``
     - 323.2
     - 3
   * - ``apb_clk``
     - 310.5
     - 7

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage of 007
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement, ideal clocks
     - +57.3
     - -
     - synthesis 12 s, placement 63 s
   * - clock tree, after repair
     - +20.9
     - +8.5
     -
   * - global routes, after repair
     - +48.2
     - +10.0
     - two gcell edges over the adjusted capacity, each with free tracks
   * - detailed route
     - -
     - -
     - 0 DRC
   * - ECO round 1, functional
     - +55.9
     - +6.5 before, +10.5 after
     - port buffers, repair_design, 681 hold ends buffered, 4,454 nets routed again
   * - ECO round 2, shift
     - +947.1
     - -56.3 before, +13.6 after
     - 95 hold ends buffered, 395 nets routed again
   * - ECO round 3, functional
     - +55.9
     - +15.0
     - nothing to repair
   * - final, extracted
     - +55.9
     - +15.0
     - 19,541 um2, 59%; 92,575 standard cells, 2.90% SLVT

The shift round's worst hold before repair fell from -89.4 ps (006) to
-56.3 ps, and it needed 95 hold ends against 126.

Sign-off runs on 007
--------------------

Two partial runs (``--only``), each in its own folder, on the final DEF, GDS
and netlist of 007:

``signoff run signoff/mgw.toml --only structure,crossings,electrical,clocks,slack``

::

    FAIL  structure    7 of 9 items passed
            fail pending/constant_output: nothing fails under the pending row
            fail pending/unread_input: nothing fails under the pending row
    FAIL  crossings    10 of 11 items passed
            fail pending/unlisted/func: nothing fails under the pending row
    FAIL  electrical   11 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row
            fail slew/func/SS: 9 pins over; worst u_write.u_slots.buf_wr_data[42]$_DFF_P_/SE 0.3766 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; same pins
    FAIL  slack        36 of 44 items passed
            fail pending/hold/...: nothing fails under the pending row (eight rows)

Structure, crossings, port buffers and every slack item passed; the only
failures besides the scan enable slew were pending rows under which nothing
failed any more, and those rows were removed. Worst slacks read from the
run's own path reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +68.6 / +209.0 / +264.3
     - +30.2 / +18.3 / +7.5
   * - shift
     - +947.7 / +964.0 / +972.2
     - +16.1 / +13.4 / +5.5

``signoff run signoff/mgw.toml --only ir``

::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.1599 % (at most 3), 22.1 mV at u_read.g_buffer[1].u_ram.u_macro (133.132, 15.024)
            fail drop/VSS: 3.5976 % (at most 3), 25.2 mV at u_read.g_buffer[1].u_ram.u_macro (133.132, 15.024)

The drop fell from 62.3% (005) to 3.2%, with every other M6 strap pair kept
over the register files. The worst points are the four return-buffer
register files (20 to 22 mV on VDD) and the write buffers (12 to 16 mV); the
worst standard cell, 16.1 mV, lies between the return buffers.

Causes and fixes
----------------

Scan enable slew. Both modes hold ``scan_en`` by case analysis, and the timer
gives a constant net no slew, so the ECO's ``repair_design`` saw nothing on an
INVx1 branch (``rebuffer195``) driving eight SE pins with 16 fF of wire. With
the case lifted, the flow's own extraction reads 0.377 ns there, as sign-off
does. The ECO stage now lifts the case for ``repair_design`` and sets it again
after it; on the rebuilt ECO it resized two drivers and the worst SE slew in
the flow's own extraction at SS was 0.311 ns.

Static drop. M5 and M7 both run north to south, so the register files' only
way to the M7 pins is M6. A comparison at the floorplan with
``analyze_power_grid`` at SS, Liberty's default activity and sign-off's 154
source points a rail, gave the register files 8.1 to 9.4 mV on VDD and 5.9 to
9.8 mV on VSS with every other pair, and 3.6 to 5.9 and 3.4 to 6.4 mV with
every pair. The grid now keeps every pair (run 008).

Own checks (``make checks``) ran on 007 and again on its ECO rebuild with the
slew fix (same tree): SLVT 2.90% of 92,575 and 92,576 standard cells; clock
tree at SS with 5% OCV, ``noc_clk`` 337.7 ps insertion and 57.9 ps skew,
``mem_clk`` 251.3 ps and 39.8 ps (on the rebuild); scan shift through 16
chains of 21,680 flops; all passed. The gate check failed on 007 on the two
bits of the busy status register, which launches the mem engines' busy status
into ``noc_clk`` and must run while their gates are shut; it passed on the
rebuild once that register was named in its allowed list. The idle-power
check was stopped before its end both times, since the layout was rebuilt.
