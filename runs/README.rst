Runs
====

Each run that decided something has a record in this folder. Slacks are the
worst of the functional mode over SS and FF, in ps, from the flow's own
reports unless the row names the sign-off run. Area is the standard-cell and
macro area from ``report_design_area``, and cells are placed standard cells
without taps, fill and decap. A dash marks a figure that the run did not
produce. ``signoff.csv`` holds the figures of the last whole sign-off run of
each configuration (``mgw`` for release 1.0, ``mgw-rev2`` for revision 2,
``mgw-base2`` for release 2.0.1, ``mgw-rev3`` for release 2.1 and ``mgw-rev4``
for release 2.2),
written by ``signoff run signoff/NAME.toml --record``. An ECO row gives the
flow's own slack of the ECO stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 002a
     - placement
     - +45
     - -
     - -
     - -
     - -
     - -
     - 72,092
   * - 002b
     - placement
     - -5.4
     - -
     - -
     - -
     - -
     - 18,706
     - 77,062
   * - 002c
     - placement
     - +37.8
     - -
     - -
     - -
     - -
     - -
     - 74,064
   * - 003a
     - clock tree
     - +23.8
     - 0
     - +10.0
     - -
     - -
     - 19,650
     - -
   * - 003b
     - clock tree
     - +6.5
     - 0
     - +10.0
     - -
     - -
     - 19,433
     - -
   * - 004a
     - final
     - +32.2 (no wires)
     - 0
     - -27.2 (no wires)
     - 0
     - 0
     - 19,624
     - -
   * - 005
     - final
     - +99.1
     - 0
     - +5.0
     - 0
     - 0
     - 19,319
     - 90,119
   * - 006, sign-off of 005
     - sign-off
     - met
     - 0
     - -6.3 (func FF), -96.0 (shift SS)
     - -
     - 0
     - -
     - -
   * - 006
     - final
     - +8.5
     - 0
     - +15.0
     - 0
     - 0
     - 19,521
     - 92,636
   * - 007
     - final
     - +55.9
     - 0
     - +15.0
     - 0
     - 0
     - 19,541
     - 92,575
   * - sign-off of 007 (partial)
     - sign-off
     - +68.6
     - 0
     - +5.5 (shift FF)
     - -
     - -
     - -
     - -
   * - 008
     - final
     - +54.2
     - 0
     - +15.0
     - 0
     - 0
     - 19,545
     - 92,367
   * - sign-off of 008
     - sign-off
     - +64.0
     - 0
     - +6.1 (shift FF)
     - -
     - 0
     - -
     - -
   * - 009
     - final
     - +2.5
     - 0
     - +15.0
     - 0
     - 0
     - 19,356
     - 90,472
   * - 010
     - final
     - +20.5
     - 0
     - +15.1
     - 0
     - 0
     - 19,080
     - 86,153
   * - sign-off of 010
     - sign-off
     - +22.7
     - 0
     - +14.0 (func and shift FF)
     - -
     - 0
     - -
     - -
   * - 011 (release 1.0)
     - final
     - +20.5
     - 0
     - +15.1
     - 0
     - 0
     - 19,080
     - 86,153
   * - sign-off of 011 (``--release``)
     - sign-off
     - +22.7
     - 0
     - +14.0 (func and shift FF)
     - -
     - 0
     - -
     - -
   * - 012 A (ECO as made)
     - ECO
     - -322.9
     - -372,706
     - +15.1
     - -
     - 0
     - -
     - 86,285
   * - 012 B (load and port buffers)
     - ECO
     - -100.0
     - -285
     - +15.1
     - -
     - 0
     - -
     - 86,288
   * - 012 C (SLVT on new paths)
     - ECO
     - -6.3
     - -6
     - +15.1
     - -
     - 0
     - -
     - 86,288
   * - 012 D (revision 2)
     - ECO
     - +15.0
     - 0
     - +15.1
     - -
     - 0
     - -
     - 86,288
   * - sign-off of 012 D
     - sign-off
     - +22.7
     - 0
     - +13.9 (shift SS)
     - -
     - 0
     - -
     - 86,288
   * - 013 (release 1.1)
     - ECO
     - +15.0
     - 0
     - +15.1
     - -
     - 0
     - -
     - 86,288
   * - sign-off of 013 (``--release``)
     - sign-off
     - +22.7
     - 0
     - +13.9 (shift SS)
     - -
     - 0
     - -
     - 86,288
   * - 014 (release 1.0 rebuilt)
     - final
     - +20.5
     - 0
     - +15.1
     - -
     - 0
     - -
     - 86,153
   * - sign-off of 014 (release 1.0)
     - sign-off
     - +22.7
     - 0
     - +14.0 (FF)
     - -
     - 0
     - -
     - 86,153
   * - sign-off of 014 (revision 2)
     - sign-off
     - +22.7
     - 0
     - +13.9 (shift SS)
     - -
     - 0
     - -
     - 86,288
   * - 015 first build (release 2.0)
     - final
     - +44.4
     - 0
     - +15.0
     - -
     - 0
     - -
     - 69,044
   * - 015 second build
     - final
     - +44.4
     - 0
     - +15.1
     - -
     - 0
     - -
     - 69,043
   * - sign-off of 015 second build
     - sign-off
     - +52.6
     - 0
     - +10.4 (FF)
     - -
     - 0
     - -
     - 69,043
   * - sign-off of 016 (``--release``)
     - sign-off
     - +52.6
     - 0
     - +10.4 (FF)
     - -
     - 0
     - -
     - 69,043
   * - 017 early macro clocks, aim 10 ps
     - final
     - +44.4
     - 0
     - +15.1
     - -
     - 0
     - -
     - 68,398
   * - 017 aim 25 ps, delay cells resized (release 2.0.1)
     - final
     - +78.4
     - 0
     - +14.4
     - -
     - 0
     - -
     - 67,973
   * - sign-off of 017
     - sign-off
     - +85.5
     - 0
     - +11.2 (shift FF)
     - -
     - 0
     - -
     - 67,973
   * - sign-off of 018 (``--release``)
     - sign-off
     - +85.5
     - 0
     - +11.2 (shift FF)
     - -
     - 0
     - -
     - 67,973
   * - sign-off of 019, release 2.1 (frozen M1 open)
     - sign-off
     - +76.8
     - 0
     - +10.6 (shift FF)
     - -
     - 0
     - -
     - 67,973
   * - sign-off of 020 (``--release``, FAIL on frozen M1)
     - sign-off
     - +76.8
     - 0
     - +10.6 (shift FF)
     - -
     - 0
     - -
     - 67,973
   * - sign-off of 021 (``--release``, FAIL on frozen M1)
     - sign-off
     - +76.8
     - 0
     - +10.6 (shift FF)
     - -
     - 0
     - -
     - 67,973
   * - 022, release 2.2 on today's revision 4 (slack, electrical, frozen)
     - sign-off
     - +57.6
     - 0
     - +12.9 (FF)
     - -
     - -
     - -
     - 68,856
   * - 023, release 2.2 on revision 4
     - final
     - +28.8
     - 0
     - +15.0
     - -
     - -
     - 17,526
     - 68,702
   * - sign-off of 023 (FAIL on the fault's bench)
     - sign-off
     - +40.1
     - 0
     - +12.8 (FF)
     - -
     - 0
     - -
     - 68,702
   * - 024a, release 2.2, hold repaired at failing ends only
     - final
     - +27.8
     - 0
     - +15.0
     - -
     - 0
     - 17,511
     - 68,430
   * - 024b, release 2.2, and the scan clock balance trimmed
     - final
     - +41.3
     - 0
     - +15.0
     - -
     - 0
     - 17,504
     - 68,176
   * - sign-off of 024b (``make signoff``, SIGNOFF PASS)
     - sign-off
     - +48.9
     - 0
     - +10.6 (shift FF)
     - -
     - 0
     - -
     - 68,176
