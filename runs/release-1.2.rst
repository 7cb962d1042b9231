Release 1.2 (release-1.2)
=========================

Release 1.2 is release 1.1 with spare cells in the base layers of every level
(run records spares-1 and spares-2). It is commit 919d1d5. We cloned it into
an empty folder, linked ``build/`` to an empty cache folder, and ran

::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10

which rebuilt every 1.0 level from synthesis, checked the rebuilt 1.0 files
against the release 1.0 hashes, applied the error index ECO to the routed
bank, checked the rebuilt 1.1 files against the release 1.1 hashes, added the
spare cells to the routed 1.1 bank, front end and top, wrote the partitions'
views and the top's merged GDS, ran the whole sign-off of the three 1.2
levels with the release bars, ran the own checks on the 1.2 layouts and
checked both sets of hashes again. Its last lines:

::

   release 1.0 start after the ECO: eco-start-check: PASS
   release 1.1 start after the spare cells: spare-start-check: PASS
   rfu_bank_spare_cells: SIGNOFF PASS rfu_bank_spare_cells: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend_spare_cells: SIGNOFF PASS rfu_frontend_spare_cells: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_top_spare_cells: SIGNOFF PASS rfu_top_spare_cells: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks: own-checks: PASS

Every level of release 1.2 passes the release bars and every own check
passes, so release 1.2 is signed off at this commit. The lock check is not
applicable in a clean clone, which has no lock folder beside it. The record
check compared each run's figures with the rows that ``signoff run
--record`` wrote from the work tree's layouts (run spares-2), and the final
DEFs of the clean build have the same SHA-256 as those of the work tree.

=========================  ==========  =========  ===================  ========  =======
Configuration              Setup (SS)  Hold (FF)  IR drop              Power     Verdict
=========================  ==========  =========  ===================  ========  =======
rfu_bank_spare_cells       +32.6 ps    +9.8 ps    0.54%                51.0 mW   PASS
rfu_frontend_spare_cells   +68.3 ps    +9.7 ps    0.54%                29.7 mW   PASS
rfu_top_spare_cells        +123.9 ps   +9.3 ps    1.56% VDD, 0.79%     239.3 mW  PASS
                                                  VSS
=========================  ==========  =========  ===================  ========  =======

==================  =========================================================  ======
Own check           Result                                                     Status
==================  =========================================================  ======
flat-timing         func and shift, SS and FF, on the 1.2 netlists and         PASS
                    sign-off parasitics: setup +32.6 ps, hold +23.7 ps (SS)
                    and +9.3 ps (FF)
scan-shift          14 chains traced and flushed with the lengths of 1.1;      PASS
                    332 spare flops off the chains, each on its tie net
x-after-reset       every level                                                PASS
floorplan-targets   SLVT at most 4.2% (bank 406 of 20,031 cells), channels,    PASS
                    keep-out, the top's strip
ir-share            VDD 1.562% + 0.537% = 2.098%, VSS 0.792% + 0.539%          PASS
                    = 1.332%
spare-cells         largest distance 14.96 um (bank), 15.01 um (front end),    PASS
                    24.62 um (top); every input on its tie net, every output
                    open, every cluster complete
==================  =========================================================  ======

The frozen checks against the goals written in the plan before the first run
(plan, Targets of release 1.2):

===============  ===========  ===========  ===========
Figure           Bank         Front end    Top
===============  ===========  ===========  ===========
cells_added      429 (429)    208 (208)    234 (234)
cells_removed    0 (0)        0 (0)        0 (0)
cells_moved      0 (0)        0 (0)        0 (0)
cells_resized    0 (0)        0 (0)        0 (0)
nets_rerouted    63 (99)      42 (48)      38 (54)
===============  ===========  ===========  ===========

Goals are in parentheses, each a maximum. Every level keeps its ports, pins,
pin order, outline, the place of every 1.1 cell and its clock tree, with the
spare flops listed under the frozen table's ``except`` because the check
counts any added flop as a change of the tree. The partitions' LEF files
are those of 1.1 byte for byte, and so are the whole block's LEF and the
partitions' LEF in the hand-off.

The start of the spare cells
----------------------------

``make spare-start-check`` ran before the spare stage and again after the
last run. Both times the rebuilt 1.1 final netlists and partition views
equalled the SHA-256 of the release 1.1 hand-off manifest, and the final
DEFs equalled the hashes recorded in ``eco/spare_cells/release-1.1.sha256``
(the 1.1 manifest holds no DEF). The check fails on a bad input: with one
comment line added to a copy of the front end's final DEF, ``sha256sum
--strict -c`` printed ``FAILED`` and exited 1. ``make eco-start-check`` held
the 1.0 files as in release 1.1.

Releases 1.1 and 1.0 by name
----------------------------

The 1.1 and 1.0 configurations stay in ``signoff/``. In the work tree, on
the rebuilt 1.0 and 1.1 layouts (equal to their release hashes), each was run
by name with ``signoff run signoff/NAME.toml``:

::

   rfu_bank_error_index: SIGNOFF PASS rfu_bank_error_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rfu_top_error_index: SIGNOFF PASS rfu_top_error_index: 31 passed; not applicable: antenna, rebuilt, faults
   rfu_bank: SIGNOFF PASS rfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rfu_frontend: SIGNOFF PASS rfu_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rfu_top: SIGNOFF PASS rfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The front end's configuration serves both 1.0 and 1.1. In the work tree the
lock check applies, so the 1.1 configurations count one check more than in
run release-1.1. The changed bank's run also ran the bank-port bench with
its new error index case.

Hand-off
--------

``make handoff`` in the release folder wrote ``build/handoff/1.2``: 40 files,
242 MB, on the sign-off runs' parasitics, from commit 919d1d5 with a clean
tree. Beside the 37 views of 1.1 it holds the three spare-cell lists, each
taken from the passing spare-cell check
(``runs/excerpts/handoff-manifest.release-1.2.csv``). Flat timing on the
handed-off parasitics passed (setup +32.6 ps, hold +23.7 ps at SS and
+9.3 ps at FF), and the workload on the 1.2 final netlists gave a latency of
16 on every bank, 1,000 lookups each (``runs/excerpts/workload.release-1.2.txt``).

Not run or estimated
--------------------

As in 1.1: DRC ran on the command's sample of windows (36 of 96 in the
bank, 36 of 140 in the front end, 131 of 651 at the top); the kit has no LVS
deck, so LVS traced metal and vias to the cells' pins; SRAM timing views are
typical only and SRAM power is the specification's estimate; the rtl check
leaves 4 compare points in the bank and 128 in the front end to random
simulation. No spare is wired in this release, so no run shows a metal-only
fix. The spare distance ignores blockages. One bank cluster's gates stand
20.8 um from its flops. The bank-port bench's default run and its error
index case at 1,024 buckets run as extra benches of the changed bank, which
do not count at the release bars; the 512-bucket case runs in CI
(``make eco-bank-512``).
