Clock-domain crossings and resets
=================================

The block has three asynchronous clocks: ``noc_clk`` (0.888 ns), ``mem_clk``
(1.0 ns) and ``apb_clk`` (5.0 ns). Each reset pin is sampled by
``mgw_reset_sync``, two plain flops with no asynchronous clear, whose output is
an active-high synchronous reset. Data crosses between ``noc_clk`` and
``mem_clk`` only through two-clock FIFOs with Gray pointers (``mgw_cdc_fifo``
with flop storage, ``mgw_cdc_ptr`` where the storage is a register-file macro).
``mgw_reset_ctrl`` sequences the resets of these two domains so that a reset of
one side never corrupts the other side's view of a FIFO. The ``apb_clk``
crossings are request and acknowledge handshakes that use ``apb_rst`` and
``noc_rst``.

Crossing FIFOs
--------------

Each FIFO side has two clocks. Its pointer and storage flops run on the gated
clock of its region, and the synchronizer of the other side's pointer runs on
the free clock of the domain, so ``rd_pending`` can wake a stopped region.
A push is ``wr_valid`` and ``wr_ready``, a pop is ``rd_valid`` and
``rd_ready``. ``wr_ready`` is low while the writer's link is down, and
``rd_valid`` is low while the reader's link is down, unless ``rd_drain`` is
set. ``wr_used`` is the fill level as the write side sees it, exact for pushes
and late for pops, and is valid while the writer's link is up.

A domain reset does not clear a FIFO. Its pointers hold their values and are
cleared only by ``*_clear`` from the reset control, after the other side has
acknowledged that it no longer uses the crossing. Clearing a Gray pointer
changes several bits at once, so a reader that still compared it with its own
pointer could take a cleared value as new data. The storage has no reset,
because a reader that drains after a writer reset still needs the entries it
can see.

Link states
-----------

Each side of ``mgw_reset_ctrl`` has a two-bit state that is sent to the other
side through ``mgw_sync``. Every step changes one bit, so the receiver never
sees a state that was not sent.

======= ====== ======================================================= ======== =========
state   code   meaning                                                 link     clear
======= ====== ======================================================= ======== =========
UP      00     crossings in use                                        1 [#]_   0
STOP    01     this side no longer pushes or pops, and has drained     0        0
CLEAR   11     this side holds its pointers and synchronizers at zero  0        1
READY   10     cleared, released and counted, waiting for the peer     0        1
======= ====== ======================================================= ======== =========

.. [#] On ``mem_clk`` the link also falls while the peer is seen stopped and
   the mem side drains.

The steps are:

- UP to STOP on the side's own reset pin, or when the peer is seen in STOP or
  CLEAR. The mem side first drains (below); the noc side stops at once.
- STOP to CLEAR when the peer is seen in STOP or CLEAR, so both sides have
  stopped before either clears.
- CLEAR to READY when the peer is seen in CLEAR or READY, the pin is released
  and eight edges have passed since the release.
- READY to UP when the peer is seen in READY or UP. A new pin reset in READY
  returns to CLEAR.

The internal reset (``noc_rst``, ``mem_rst``) is set by the pin and stays
asserted until the side reaches UP, so it covers the whole handshake and at
least eight edges after the pin synchronizer releases. ``*_reset_active`` is
asserted while the internal reset is asserted or the link is down. The wake
logic ORs it into every gate enable of the domain, so gated regions see their
reset edges and FIFO pointers behind gates are cleared. The synchronizers that
receive the peer state are reset to UP by their own pin, so a side in reset
takes no step that depends on the peer.

Reset of one domain
-------------------

``noc_rst_n`` alone. The noc side goes to STOP. The mem side sees it, drops
its link and raises ``mem_drain``. While ``mem_drain`` is asserted the mem
units complete the bursts they have received, accept and drop the R beats of
every issued AR, wait for their B responses and may pop the noc-to-mem entries
they can see, because the noc write pointers are held. When ``mem_drained``
is asserted, the mem side goes to STOP and stops popping in the same edge.
Only then does the noc side clear. ``noc_rst`` stays asserted until both sides
are cleared and the noc side is back in UP. ``mem_rst`` is never asserted.

``mem_rst_n`` alone. The mem side goes to STOP. The noc side sees it, drops
its link (``noc_mem_down`` tells the noc units to answer memory requests with
errors) and goes to STOP. Both sides clear, and the links come back after the
mem release. ``noc_rst`` is never asserted, so staging keeps working.

``mem_drained`` must include that no noc-to-mem FIFO shows an entry. The mem
side samples it one edge after ``mem_drain`` rises, which covers a write
pointer that is captured one edge later than the noc state.

Synchronizers
-------------

========================== ============================ ============== ================
signal                     from, to                     synchronizer   bound
========================== ============================ ============== ================
reset pins                 pin, each domain             reset_stage1   1.0 ns
link state, 2 bits         noc to mem, mem to noc       sync_stage1    1.0 ns
FIFO Gray pointers         writer to reader, back       sync_stage1    destination period
flop FIFO storage          ``entry`` to reader flops    none           1.0 ns
========================== ============================ ============== ================

Every crossing has ``set_max_delay -ignore_clock_latency`` with the bound above
and ``set_false_path -hold``. A Gray pointer is held to one period of its
destination (0.888 ns into ``noc_clk``, 1.0 ns into ``mem_clk``), so its
capture edge differs from that of the link state by at most one destination
edge. The storage of a flop FIFO is read two destination edges after its
pointer is captured, so 1.0 ns leaves more than one period of margin. The
register file of ``mgw_cdc_ptr`` needs no exception, because its Liberty view
has no path from the write clock to ``rdata_out``. A reader's synchronizers
stay cleared until its link comes up, so their first capture after a clear
comes at least three reader periods after the writer's pointer was cleared,
against the 1.0 ns bound. No logic
other than the second stage reads a first stage.

Scan
----

With ``scan_mode`` set, every ``mgw_reset_sync`` output and ``noc_rst`` and
``mem_rst`` are inactive, the root muxes (``mgw_clock_mux``, one AO22 each,
because the kit has no clock mux) select ``scan_clk``, and ``scan_en`` on
``test_enable`` forces every gate on.

Unit test
---------

The make target ``infra-test`` (``tests/infra/infra.mk``) runs
``tests/infra/tb_infra.sv`` and ``tests/infra/tb_infra_ram.sv`` in Verilator
and in the simulator. The
bench runs three FIFOs (noc to mem with drain, mem to noc with two entries, and
a 64-entry ``mgw_cdc_ptr`` with ``mgw_ram_2clk_64x64``) behind clock gates on
both clocks, with eight phase offsets of ``mem_clk``. Each phase has a noc reset
in mid-traffic (every second one with a slow drain), a mem reset in
mid-traffic, overlapping resets, a noc reset in READY, a mem reset during a
drain, and a push in the edge where the noc side stops. Each side pushes in
the first cycle after its link comes up. The bench checks data order against
a model, no loss of noc-to-mem entries on a noc reset, no push or pop in
reset, one-bit state steps, at least eight gated reset edges, that a reader
never uses a synchronizer that has not been cleared 1.0 ns after a pointer
jump, pointers at zero when a link comes up, the write-side fill level, and
the scan behaviour. Zero-delay
simulation cannot show metastability, so a first stage whose input changed in
the 250 ps before an edge keeps the old value for one more edge at random.

The figures below are from that target in the simulator. Verilator prints
the same figures, apart from a few transfers before the first reset.

================================================== ================================
figure                                             value
================================================== ================================
resets                                             48
pops (noc to mem, mem to noc, register file)       2257, 2414, 2437
pops during drain                                  62
entries dropped at a clear                         65, 59, 2937
late captures injected                             2365
gated reset edges after the pin release, minimum   10 (noc), 10 (mem)
pin release to link up                             10.0 to 47.9 ns (noc), 11.0 to 11.7 ns (mem)
================================================== ================================

A noc reset alone drops no noc-to-mem entry, because they are drained. Every
other reset drops what the reader had not popped. The longest noc figure
includes a drain that the bench holds for 40 ns.
