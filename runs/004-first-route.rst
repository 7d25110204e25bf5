004 First routes and the ECO rounds
===================================

Run 004a routed the tree of 003b (``make route``, then the ECO stage and
``make final``), on M2 to M7 for signals and M4 to M7 for clocks, with the
platform's global-route adjustment of 0.25 on every layer.

Global and detailed routing
---------------------------

Global routing ended without overflow on the first pass:

::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

The congestion report names single gcells near x = 66 um between y = 102 and
152 um, one track over each, with outbound flit bits among their nets. Timing on
the global routes was +7.4 ps setup and -3.8 ps hold, and +12.2 ps and +10.8
ps after repair (43 hold buffers). Detailed routing reached zero violations
at its fifth iteration, in 16 s of wall time; the whole stage took 5.5
minutes. Wire length was 644,115 um.

ECO on the routed database
--------------------------

The first ECO stage ran setup and hold repair in one session on the routed
database, and its reports, and those of ``make final``, read -27.2 ps of hold
at the hub's input register behind ``noc_in_flit`` and up to -22 ps at the
scan inputs between the two ``mem_clk`` regions. Those figures were not timed
on the extracted wires. The timer takes an extraction only once it has been
written and read back as SPEF, and says so only in an INFO line that 005 found:

::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

Before that, the reports after ``extract_parasitics`` timed a fresh database
without wire parasitics, and the session that had repaired timed it on
placement estimates. The repair itself also timed the nets it edited on
placement estimates (EST-0328), and found 4 hold ends. Setup repair ran
although setup was met: it resized 5,640 cells (4,458
of them to another threshold), added 590 buffers and sent 14,110 nets back to
the router.

Fixes: the ECO stage and the final stage read their extraction back as SPEF
before any report; the ECO stage repairs setup only where it fails, buffers
each hold end that misses on the extracted wires itself, and runs twice, each
round in a session of its own. ``make final`` reads the second round's
database.

.. list-table::
   :header-rows: 1

   * - Step of 004a
     - Setup
     - Hold
     - Wires
   * - clock tree
     - +6.5 ps
     - +10.0 ps
     - placement estimate
   * - global routes, before and after repair
     - +7.4, +12.2 ps
     - -3.8, +10.8 ps
     - global-route estimate
   * - routed, before the ECO
     - +23.6 ps
     - -27.2 ps
     - none
   * - after the ECO, in its session
     - +11.3 ps
     - +7.6 ps
     - placement estimate
   * - final database, fresh session
     - +32.2 ps
     - -27.2 ps
     - none

The routed and extracted clock tree of 004a passed the project's script:
267.0 ps insertion and 54.6 ps skew on ``noc_clk``, 248.0 ps and 71.3 ps on
``mem_clk``. GDS merge and the layout picture ran. The design area was
19,624 um2 (59%). No sign-off run was made on 004a.
