Design review
=============

The plan was reviewed before design work by working concrete cases through it.
A second review of the plan added the cases S1 to S5, a review of the
first signed-off layout (run 008) added C1 to C9, a review of release 1.0
added D1 and D2, the review of the release 2.0 plan added B1 to B6, and a
review of release 1.1 added E1 and E2; the review of the release 2.1 plan
and the finding F1 from the review of release 2.0.1 have a table of their own
below. Each row gives the
failing case, its severity, the fix now in the specification or the reason for
none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A mover that held a four-granule record from AR issue to W drain, about
       124 ``mem_clk`` cycles at 100 cycles of memory latency, moved at most
       64/124 = 0.52 granule per cycle with sixteen records.
     - high
     - Mover reads run ahead on ARID 63 and return in order. A mover beat waits
       at the buffer head only for a record, which lives about 16 ns. One
       record is the mover's own, and it borrows others only while no mesh
       write request waits.
     - ``workload`` figure ``copy_granules_per_cycle``, slot model
   * - R2
     - A mover copy to a node reserved outbound credits. A 16-beat read needed
       16 of the 8 credits and never issued, and with 8-beat bursts the mover
       held every credit while a mesh read beat ahead of it found none.
     - high
     - Nothing is reserved for node destinations. The node reserves room, and
       node-bound beats wait at the head for a credit like read responses.
     - ``random`` seeds (copies to a node under mesh reads), message model
   * - R3
     - A flit waiting in the input FIFO never woke its region: a write request
       behind two reads that waited for tags woke the write region only while
       it was in the input register, so the hub hung once it reached the head.
     - high
     - Each region is enabled by a count of its waiting flits, and region read
       by any outbound request until ``noc_out_valid`` falls.
     - ``backpressure`` (tags exhausted with a write, a staging request and a
       descriptor queued behind), ``idle`` followed by single requests, and the
       credit-return bound checked in every run
   * - R4
     - After ``noc_rst_n`` alone, new reads reused ARIDs whose old beats were
       still to come, and a stalled burst wrote a new source's data to an old
       address.
     - high
     - The noc side stays in reset until the memory side has drained.
     - ``noc_reset`` with the stale-beat and stalled-burst cases of the
       message model, message model
   * - R5
     - Write data or a second descriptor part that matched nothing after a
       reset blocked the input FIFO for ever, as did the data of a write to a
       disabled aperture.
     - high
     - Orphans are dropped and counted. A disabled aperture opens a discard
       record and acks BAD_ADDR.
     - ``noc_reset`` (write data still in the mesh), ``errors``
   * - R6
     - A partial staging write rewrote the bytes outside its range, since the
       RAM has no byte mask.
     - high
     - Staging reads, merges and writes back, granted as one pair.
     - ``random``, ``transform`` (partial and scale writes to staging)
   * - R7
     - Mover data to a node could not say where a granule belongs past 256
       granules, and nothing carried the destination strides.
     - medium
     - An ``MV_RUN`` flit starts each contiguous destination run, split at 256
       granules, and data is indexed within its run.
     - ``random`` seeds with strided copies to a node over 256 granules
   * - R8
     - Gathering a scale group of two beats pushed the transform's latency to
       about 17 cycles.
     - medium
     - At most three transform stages after the second beat, and latency is
       counted from the first beat of a pair.
     - ``latency`` figure ``transform_latency_cycles``
   * - R9
     - The register-file buffers did not fit as drawn, and the ``mem_clk``
       side could not reach their pins.
     - medium
     - Each buffer is a 2x2 block about 60 um tall. M6 is the crossing layer
       and its straps avoid the crossing bands.
     - floorplan check (``make check-floorplan``), placement picture
   * - R10
     - An ungated four-entry input FIFO left about 13% of the clock-pin load
       running at idle, and four credits capped inbound traffic near 0.7 flit
       per cycle.
     - medium
     - Six entries, each behind a gate enabled by its own write.
     - idle power script, ``backpressure`` inbound rate
   * - R11
     - The locked cell ceiling of 100,000 is twice the plan's estimate, and no
       limit binds insertion delay and skew.
     - medium
     - No change to the limits. The placed cell count is tracked in
       ``runs/``, and the project's clock-tree script measures insertion
       delay and skew per domain and region.
     - clock-tree script, ``runs/001-first-synthesis.rst``
   * - S1
     - Gates off during reset left synchronously reset regions uncleared at
       power-up, so random tag and record state survived reset.
     - high
     - The domain's reset is in every gate enable, and the internal reset lasts
       at least 8 edges.
     - ``make test-random-start`` (the reset runs from random start states)
   * - S2
     - A ``noc_clk`` reset cleared a write pointer that reached ``mem_clk``
       before the reset state, so the memory side replayed an old burst
       command.
     - high
     - Crossing pointers are held on reset and cleared only after the other
       side has acknowledged that it stopped.
     - crossing unit test (``tests/infra``), and the memory model's replay
       check in ``noc_reset`` and ``mem_reset``
   * - S3
     - A mode 5 copy needed a second write record for its scale bytes while
       fifteen sources held the others, and the gateway deadlocked.
     - high
     - Scale bytes are gathered in the transform, and data and scales go
       through the mover's one record alternately.
     - ``backpressure`` with a mode 5 copy and fifteen writers, message model
   * - S4
     - The initial outbound credits were unspecified, so either a gateway in
       reset missed them or a preset counter doubled them.
     - medium
     - The outbound counter resets to eight and the router sends no initial
       credits.
     - the router model in every run, ``backpressure`` (exactly eight flits
       leave with no credit returned)
   * - S5
     - Queued descriptors that depend on each other could copy stale data.
     - medium
     - A descriptor's first read waits for the previous descriptor's last
       write, and each ``MV_DONE`` follows its own last write.
     - ``random`` seeds (a dependent pair each) and ``transform``
   * - C1
     - The ``noc_clk`` insertion delay read 245.0, 346.5 and 350.1 ps on one
       tree, depending on the extraction, and 346.1 ps against 350 on run
       008. Extracted as sign-off extracts, 008 reads 353.3 ps.
     - high
     - One method, in the plan: the PDK's via resistances on the DEF's cuts
       (the check took them as shorts), late arrival at SS with 5% OCV. The
       tree, root muxes and gates are SLVT, and each macro clock pin has a
       BUFx12f.
     - ``make check-clock-tree``, ``runs/009``, ``runs/010``
   * - C2
     - The tree stage added 7,712 hold buffers, 3,792 of them on scan inputs,
       because chain neighbours sat on different leaves.
     - medium
     - The chains are re-stitched by clock leaf after the tree: 2,906 hold
       buffers, 17 on scan inputs.
     - ``make hold-buffers``, scan-shift check, ``runs/009``
   * - C3
     - The plan derived the outline from the sheet's 50,000 cells, while the
       netlist had 74,355.
     - low
     - The plan derives the outline from the synthesized cells by unit; the
       sheet's figure stays as the estimate.
     - ``make cell-table``, the ``die_area_um2`` goal in sign-off
   * - C4
     - An inverted bit of the hub's waiting terms and a stuck write pending
       flag survive the top-level bench: each changes only a gate enable that
       no port shows.
     - low
     - None in the design. The bench may not reach inside the design, so the
       two stay listed survivors; the front and write unit benches catch
       both.
     - ``make unit-test``, README
   * - C5
     - The read, mover and infrastructure unit benches were never run.
     - medium
     - All five unit benches run in ``make unit-test`` and CI.
     - ``make unit-test``
   * - C6
     - ``make signoff`` had never run end to end from an empty build folder.
     - medium
     - Run on a fresh clone with the thread count pinned.
     - ``runs/010``
   * - C7
     - Sign-off's worst hold is +6.1 ps at a port, and a flat top reads hold
       inside a block a few ps worse than the block alone.
     - medium
     - At least 10 ps between registers at FF in each mode, from the ECO's
       15 ps hold margin.
     - ``make check-hold-inside``, ``runs/010``
   * - C8
     - The layout picture showed only signal wires.
     - low
     - Macros filled, cells by clock region, straps faint, no signal wires;
       density and clock-region pictures in the run record.
     - ``make picture``
   * - C9
     - ``.ci/run`` named the synthesis, layout and equivalence tools.
     - low
     - The presence check is ``make tools-present`` in the tools include.
     - CI
   * - D1
     - The integration notes give 75.18 mW at the workload, of which 51.03 mW in
       the macros, while the drop analysis is said to take 20 mW from the
       specification (4 mW per RAM, 1.5 mW per register file).
     - low
     - Both figures hold and add up. Each macro's power is its typical Liberty
       power at the workload (31.03 mW for the ten) plus the specification's
       figure (20 mW), 51.03 mW together, and the drop analysis takes that same
       power for each instance. ``doc/integration.rst`` (Power) gives the parts
       per macro.
     - sign-off of run 011, its power table and drop analysis input
   * - D2
     - The GDS carries the dates of its writing, so its SHA-256 sum differs
       from build to build.
     - low
     - The merge writes the header dates as zero (``flow/merge_gds.py``).
     - ``runs/012-eco-revision-2.rst`` (two builds of each layout give the
       same GDS), run 013
   * - B1
     - A region that is stopped when its domain's reset starts would never be
       reset, and a slot record left looking open would block the first write
       request at the FIFO head.
     - none
     - No change. The wake logic ORs each domain's reset into every regional
       enable, so every region runs during reset, and synthesis puts the
       synchronous reset into each inferred enable (the gate opens while the
       reset is asserted).
     - ``make test-random-start-gates`` (reset runs from random start states
       on release 2.0's netlist) and its bad case; ``make test-random-start``
   * - B2
     - A second gate level adds to insertion delay and takes the same amount
       from the wake path and every regional enable.
     - medium
     - Each inferred gate is sized for its bank before the tree is built, and
       where the tree builder still hangs one buffer below a gate, the gate
       takes that buffer's place with the size and threshold that keep its
       bank's arrival (``flow/base2/hook.tcl``).
     - ``make base2-check-clock-tree`` (``noc_clk`` 299.7 ps insertion, 52.7
       ps skew), ``make base2-enable-slack`` (every enable at least 146.3 ps,
       wake paths at least 230.5 ps at SS); run 015
   * - B3
     - An outline that follows the smaller netlist moves every NoC pin, and
       release 2.0 could not replace 1.x in the top.
     - high
     - Release 1.0's core, macro places and pins (placed from the committed
       ``views/mgw.lef``); the starting utilization falls below 54%.
     - ``[frozen]`` in ``signoff/mgw_base2.toml``, ``make base2-check-drop-in``
       and its bad case (in CI), the abstract under ``[[rebuilt]]``
   * - B4
     - The hold-buffer target could not be met as planned: the macro inputs
       already take about one string per pin, the 10 ps margin is fixed, and
       removing feedback muxes shortens paths into gated banks.
     - medium
     - The buffers of release 1.0 are classified by cause (``make
       hold-causes``: 1,926 at macro inputs, 1,137 on short paths, 488 for
       leaf group skew, 406 for the margin, 164 after routing), and the
       estimate of the planned fixes sets the goal at 1,488. Delay cells sized
       for the deficit replace buffer strings in the tree and route stages and
       after routing, which takes release 2.0 to 2,261. Release 2.0.1 also
       takes the macro clocks earlier within the skew limit and resizes a
       delay cell in place where a miss after routing sits behind it, which
       gives 1,307, within the goal.
     - ``make base2-check-cell-counts`` (passes on release 2.0.1, fails on
       a bound of 1), ``make hold-causes`` on each release; runs 014, 015
       and 017
   * - B5
     - Spare clusters spread evenly would leave a change the size of
       revision 2 drawing most gates from 60 to 100 um away.
     - medium
     - One full revision 2 mix with 32 SLVT cells at the transform, groups at
       the walkers' adders, the tag lookup and the hub mux, and 30 clusters on
       a grid; 32 spare flops.
     - ``make base2-check-spares`` and its bad cases, ``make
       base2-spare-mapping``
   * - B6
     - An inferred gate's clock arrives before its bank's, so a gate on a bank
       enabled from an input port or with little setup slack fails setup.
     - high
     - No inferred gate on a bank whose enable an input port reaches through
       logic or whose release 1.0 setup slack was under 100 ps
       (``flow/base2/gate_rules.py``); the refused banks and their reasons
       are in the synthesis report.
     - ``build/base2/reports/1_gate_rules.txt`` (18 banks refused); sign-off
       slack of run 015
   * - E1
     - The transform's rule that a read error on either beat of a pair gives a
       scale byte of zero was reached by no test.
     - medium
     - Three directed cases in the mover and transform unit bench.
     - ``make mover-test``, ``make mover-test-fault`` (fails on
       ``tests/faults/xform_error_scale.patch``)
   * - E2
     - Some flow scripts opened with a paragraph that summarized the file.
     - low
     - The summaries are removed, and new scripts have none.
     - commit ``e723f59``

Review of the release 2.1 plan
------------------------------

The plan's section on release 2.1 (revision 3 as a metal-only change on release
2.0.1) was reviewed before design work, with the requirements, the plan and
release 2.0.1's RTL, specification, flow and checks at hand; that review ran
nothing. Its ids count within this review: C1 to C3 here are not the C rows of
the table above. F1 comes from the review of release 2.0.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - Two of release 2.0.1's own checks cannot pass once a spare is used: its
       spare check fails a spare whose output drives a net or whose input has
       left its tie, and a transform mix short of the full revision 2 mix; and
       2.0.1's sign-off fault patches the line ``pair_err ? 8'd0 : scale``,
       which revision 3 rewrites, so it no longer applies.
     - high
     - Release 2.1 keeps every figure of 2.0.1 except its spare figures. Its
       spare check (``scripts/spares_rev3.py``) reads the committed lists
       ``flow/rev3/spares_used.tsv`` and ``flow/rev3/dead_cells.tsv``: free
       spares tied and open as before, used spares checked as design cells,
       dead cells listed. A new sign-off fault,
       ``tests/faults/rev3_error_scale_zero.patch``, keeps a failed pair's
       scale byte at 0x00 and must fail the revision 3 mover bench.
     - ``make rev3-checks-layout`` (``check-spares-rev3``) and
       ``make rev3-checks-bad`` (``check-spares-rev3-bad``, eight bad
       cases) in runs 019 and 020; the ``faults`` check of ``mgw-rev3`` in
       run 020
   * - C2
     - The drop rule counted a waiting part 0 "refused or taken". A refused
       part 0 has already had its ``MV_DONE`` with QUEUE_FULL; counting it
       when it is replaced would add two to ``DROP_COUNT`` for one answered
       descriptor.
     - medium
     - The event is ``take_first`` while a taken part 0 waits
       (``open_valid``); a refused part 0 is never counted
       (``doc/interface.rst``, Mover).
     - ``make rev3-queue-test`` (replaced from the same and from another
       source, a refused part 0 replaced, a part 1 with a wrong id), the
       errors and apb runs of the revision 3 bench (``DROP_COUNT`` through
       APB, saturation at 0xFFFF and clear), and ``make rev3-bench-rev2``,
       where each of these cases fails on revision 2
   * - C3
     - The equivalence job takes its gate hints from the synthesis that made
       the netlist; hints from revision 3's synthesis match the edited
       netlist only if it names its inferred gates as 2.0.1's does.
     - medium
     - The job takes the hints of revision 3's synthesis, and
       ``scripts/gate_names.py`` first checks that it names its 382 inferred
       gates as 2.0.1's synthesis does, each before the same registers. The
       other way, 2.0.1's hints with the revision 3 RTL, gave no answer after
       883 s (``tools/README.rst``).
     - ``make rev3-gate-names`` and its bad cases (a renamed gate, a moved
       register), ``make rev3-lec`` (equivalent), ``make rev3-lec-bad`` (one
       gate changed: not equivalent) and ``make rev3-lec-start`` (release
       2.0.1's own netlist: not equivalent to revision 3), runs 019 and 020
   * - F1
     - The idle-power and scan-shift scripts compiled the netlist into a
       fixed folder; after a compile that was killed, the next run failed on
       stale precompiled headers until the folder was removed by hand.
     - medium
     - ``scripts/gate_sim.py`` compiles into a folder named by a checksum of
       the simulator's version, its options and its sources, reuses it only
       when its completion mark exists, and removes any other compile folder
       first.
     - ``make base2-check-scan-shift-interrupted``: the check is killed two
       seconds after its first precompiled header appears and must pass on
       the next run (commit ``53cce95``: the rerun failed before the change
       and passed after it)
