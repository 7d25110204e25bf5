006 Whole sign-off of 005 and the fixes that followed
=====================================================

The whole sign-off (``signoff run signoff/mgw.toml``, both modes) ran on the
layout of 005 (``build/mgw/6_final.def`` and ``.gds`` of the RTL at commit
4328f85). It passed lock, placement, size, design, grid, equiv, macros, bench,
coverage, lvs, rtl, gatesim, drc, power, routing and mutants, and failed these:

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 16 constant outputs not listed under [[allow]]
            fail unread_input: 23 unread inputs not listed under [[allow]]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1620 crossings with no [[crossing]] entry
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 16 pins over; worst u_stage.old_data[128]$_DFF_P_/SE 0.3721 ns (at most 0.32)
            fail port_buffers: 320 ports meet logic with no buffer or pad between
    FAIL  slack        28 of 36 items passed
            fail hold/func/FF: -0.00626 ns (at least 0), axi_rdata[26] to u_read.u_axi.beat_data[26]$_DFFE_PP_/D; 56 of 44250 endpoints miss
            fail hold/shift/SS: -0.096037 ns (at least 0), u_apb.clear_drop$_DFFE_PP_/QN to u_cfg_cdc.drop_clear$_DFF_P_/D; 96 of 44263 endpoints miss
            fail output_hold/shift/FF: -0.029822 ns (at least 0), u_apb_reset_sync.reset_stage2$_DFF_P_/QN to scan_out[0]; 24 of 736 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 62.29 % (at most 3), 436 mV at u_read.g_buffer[1].u_ram.u_macro (132.97, 15.024)

Setup passed in both modes at every corner. The sign-off run began at 08:58
and its drop result came after 33 minutes; the timing audits of both modes
were still running 60 minutes in.

Causes and fixes
----------------

Static drop. The floorplan took every M6 strap out of the two register-file
bands, so that the ``mem_clk`` side can cross the macros on M6. M5 and M7 both
run north to south, so the macros' supply reached the M7 pins only through M5
straps running out of the band. The power grid now keeps every other M6 strap
pair in the bands, which leaves about 94% of the M6 tracks there to signals.

Hold in shift mode. In shift mode ``scan_clk`` drives all three trees, so the
paths between the functional clocks are timed as paths of one clock, and the
flow had repaired hold in functional mode only. The ECO stage now runs three
rounds: functional, shift and functional again.

Hold in functional mode. The ECO's margin of 5 ps on the flow's extraction
left 6 ps misses at sign-off's FF corner. The margin is now 15 ps.

Port buffers. The flow put no buffer at the ports. The first ECO round now
runs ``buffer_ports`` and ``repair_design``, which also takes the slew
violation on the ``scan_en`` tree.

Structure and crossings need entries in ``signoff/mgw.toml`` with the
specification's reasons; they are on the pending list.

Run 006 after the fixes
-----------------------

``make final`` from the floorplan, with the same netlist as 005:

.. list-table::
   :header-rows: 1

   * - Stage of 006
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - global routes, after repair
     - +87.4
     - +10.7
     - no overflow
   * - ECO round 1, functional
     - +96.2, +96.0
     - -2.4, +14.5
     - 332 input and 736 output buffers; 816 hold ends buffered
   * - ECO round 2, shift
     - +948.4, +948.4
     - -89.4, -86.7
     - 126 hold ends buffered
   * - ECO round 3, functional
     - +8.7, +8.7
     - +14.9, +15.0
     - 2 hold ends buffered
   * - final, extracted
     - +8.5
     - +15.0
     - 19,521 um2, 59%; 92,636 cells, 3.8% SLVT

The clock tree of 006 is that of 005: ``scripts/clock_tree.tcl`` on the final
DEF gave 245.0 ps and 62.7 ps on ``noc_clk`` and 214.0 ps and 77.8 ps on
``mem_clk``, and passed.

The shift round did not close its own worst hold end (-86.7 ps after it);
which end that is was not traced. The functional setup slack fell from +96 ps
to +8.7 ps in the shift round: its worst path now runs from
``u_cfg_cdc.u_request_sync.sync_stage2`` through a chain of BUFx2 cells that the
shift round put ahead of ``u_cfg_cdc.cfg_apertures[42]``, sized at 9 ps a cell,
the FF figure, where each takes about 29 ps at SS. Neither figure has been judged by sign-off. The static drop of the new
grid was looked at only with OpenROAD's ``analyze_power_grid`` at TT, fed over
every M7 strap rather than at the 20 um points that sign-off uses, with default
activity: 7.6 mV (1.09%) on VDD and on VSS, with all shapes connected. That
feed is known to read low, and the same look was not taken on the grid of 005,
so it shows only that the macros now reach the M7 straps.
