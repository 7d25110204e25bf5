022 Release 2.2 laid out on today's revision 4
==============================================

Release 2.2 is revision 4 laid out anew with release 2.0.1's flow settings
(``flow/base2/``) into ``build/rev4/``. Revision 4 is today revision 3 with
``ID`` at 0x4D475704 and nothing else, so this run tries the flow, the views
and the timing and frozen checks of ``signoff/mgw_rev4.toml`` before the
revision's other changes land. It ran in a build folder that was empty at the
start, with the thread counts of ``tools/tools.mk`` (8 for the layout tool)
and 7 cores for the sign-off, on a machine shared with other work (load 4 to
10), so its times are longer than those of run 018.

Commands, one after the other::

    make base2-final
    make rev4-final
    make rev4-views
    signoff run signoff/mgw_rev4.toml --only slack,electrical,frozen --out build/signoff/rev4-trial -j 7
    make rev4-lecs PNR_THREADS=4          (beside the sign-off run)
    make ci-rev4-placed rev4-check-cell-counts

Release 2.0.1, the frozen check's start, was rebuilt with the sums of run 018
(``6_final.def`` ``07d246c8``, ``6_final.odb`` ``4c194b12``, ``6_final.gds``
``c3579158``).

Stage times
-----------

From the start of ``make rev4-final`` to each stage's output:

============================== ========
Stage                          Time (s)
============================== ========
synthesis, both runs           92
floorplan and placement        60
clock tree                     339
routing                        232
rounds after routing           456
final and GDS merge            249
pictures                       54
views                          333
============================== ========

Release 2.0.1's rebuild took 1,810 s from synthesis to its pictures in the
same conditions.

Synthesis
---------

The gate rules keep 380 of 398 free gates (10,385 bits) as for release 2.0.1,
and leave out the same 18 banks for their setup slack in release 1.0. No
register word lacks a slack of release 1.0. The second synthesis has 382
inferred gates for 10,508 of 21,680 flops (48.5%), as release 2.0.1's has.
The netlist's gate and net names differ from release 2.0.1's.

Results
-------

``signoff run signoff/mgw_rev4.toml --only slack,electrical,frozen`` (signoff
1.6d, 1,225 s) ended with SIGNOFF PARTIAL: frozen (4 items), electrical (13)
and slack (36) passed, with the note that paths through the register files
and RAMs rest on their typical-only views. Slack in ps, against release
2.0.1's sign-off (run 018):

====== ======= ============ ========== ================
Mode   Corner  Setup        Hold       Setup, 2.0.1
====== ======= ============ ========== ================
func   SS      +57.6        +34.4      +85.5
func   TT      +194.5       +22.4      -
func   FF      +258.1       +12.9      -
shift  SS      +948.4       +34.4      -
shift  TT      +965.0       +22.2      -
shift  FF      +973.0       +12.9      -
====== ======= ============ ========== ================

Release 2.0.1's worst hold is +11.2 ps (shift FF). The flow's own final
report gave +47.8 ps of setup and +15.1 ps of hold (2.0.1: +78.4 and +14.4).

The frozen check passed its four items (ports, pins, pin order and outline)
against release 2.0.1's routed layout, and the abstract written by ``make
rev4-views`` equals ``views/mgw.lef``.

The equivalence check of the placed netlist ended EQUIVALENT (exit 0) in 45 s,
and found the gate changed by ``tests/cases/lec_bad_gate.tcl`` (NOT-EQUIVALENT,
exit 1) in 407 s. The floorplan check, the spare check and each of their
failing cases passed on ``build/rev4/3_place.def``.

The cell count check fails on the hold-buffer goal::

    FAIL cell_counts: 1492 hold buffers, limit 1488

Release 2.0.1 has 1,307. The netlist differs from 2.0.1's in names only, but
placement and the tree differ with it: nine macro clock pins were taken from a
higher level of their tree against ten in 2.0.1, and the rounds after routing
buffered 206 hold ends and resized 55 delay cells (2.0.1: 182 and 251). The
tree stage left more buffers to the rounds, and fewer could be met by a larger
cell in place. Placed standard cells are 68,856 (limit 77,500).

Not run
-------

The whole sign-off, the project's layout checks other than cell counts, the
views' read-back and the enable slack were not run. ``runs/signoff.csv`` has
no figures of ``mgw-rev4``. The flow was run once on revision 4, so this run
does not show by itself that release 2.2 repeats byte for byte; release
2.0.1's rebuild with the same scripts does.
