Release 1.3 (release-1.3)
=========================

Release 1.3 is release 1.2 with the lookup bit of the error index register,
made from the bank's spare cells in metal and vias only (run record
error-source-1). It is commit 70e6e65. We cloned it into an empty folder,
linked ``build/`` to an empty cache folder, and ran

::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10

which rebuilt every 1.0 level from synthesis and checked it against the 1.0
hashes, applied the error index ECO and checked the 1.1 files against their
hashes, added the spare cells to every level, checked the rebuilt 1.2 final
DEFs, netlists and partition views against ``eco/error_source/release-1.2.sha256``,
ran the metal-only stage on the routed 1.2 bank, wrote its views and the
top's merged GDS, ran the whole sign-off of the three 1.3 levels with the
release bars, ran the own checks on the 1.3 layouts, checked all three sets
of hashes again and compared the 1.2 and 1.3 bank GDS layer by layer. It took
39 minutes. Its last lines (``runs/excerpts/release-1.3.summary.txt``):

::

   release 1.0 start after the ECO: eco-start-check: PASS
   release 1.1 start after the spare cells: spare-start-check: PASS
   release 1.2 start after the error source ECO: source-start-check: PASS
   bank masks of 1.3 against 1.2: compare-layers: PASS (metal and vias only)
   rfu_bank_error_source: SIGNOFF PASS rfu_bank_error_source: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend_spare_cells: SIGNOFF PASS rfu_frontend_spare_cells: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_top_error_source: SIGNOFF PASS rfu_top_error_source: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks: own-checks: PASS

Every level of release 1.3 passes the release bars and every own check
passes, so release 1.3 is signed off at this commit. The lock check is not
applicable in a clean clone, which has no lock folder beside it. The record
check compared each run's figures with the rows that ``signoff run
--record`` wrote from the work tree (run error-source-1), and the clean
build's final bank DEF, bank netlist and top DEF have the same SHA-256 as
the work tree's.

=========================  ==========  =========  ===================  ========  =======
Configuration              Setup (SS)  Hold (FF)  IR drop              Power     Verdict
=========================  ==========  =========  ===================  ========  =======
rfu_bank_error_source      +32.6 ps    +9.8 ps    0.54%                51.0 mW   PASS
rfu_frontend_spare_cells   +68.3 ps    +9.7 ps    0.54%                29.7 mW   PASS
rfu_top_error_source       +123.9 ps   +9.3 ps    1.56% VDD, 0.79%     239.3 mW  PASS
                                                  VSS
=========================  ==========  =========  ===================  ========  =======

The bank's worst slacks equal 1.2's (+32.6 ps and +9.8 ps); its worst paths
use no changed net. Its slowest clock edge is now the new flop's, 50.8 ps at
the typical corner against 60 ps. The front end is the 1.2 front end, whose
configuration serves both releases.

==================  =========================================================  ======
Own check           Result                                                     Status
==================  =========================================================  ======
flat-timing         func and shift, SS and FF, on the 1.3 netlists and         PASS
                    sign-off parasitics: setup +32.6 ps, hold +23.7 ps (SS)
                    and +9.3 ps (FF)
scan-shift          14 chains traced and flushed; bank chain 0 and top chains  PASS
                    6, 8, 10 and 12 at 1,710 flops, not inverting; 328 spare
                    flops off the chains, each on its tie net
x-after-reset       every level; the bank's run reads register 11 and gets 0   PASS
floorplan-targets   SLVT at most 4.2% (bank 406 of 20,031 cells), channels,    PASS
                    keep-out, the top's strip
ir-share            VDD 1.562% + 0.537% = 2.098%, VSS 0.792% + 0.539%          PASS
                    = 1.332%
spare-cells         bank 7 spares used as planned, 0 elsewhere; largest        PASS
                    distance 14.96 um (bank), 15.01 um (front end), 24.62 um
                    (top)
==================  =========================================================  ======

The frozen checks against the goals written in the plan before the first run
(plan, Targets of release 1.3):

===============  ===========  ===========
Figure           Bank         Top
===============  ===========  ===========
cells_added      0 (0)        0 (0)
cells_removed    0 (0)        0 (0)
cells_moved      0 (0)        0 (0)
cells_resized    0 (0)        0 (0)
nets_rerouted    18 (30)      0 (0)
===============  ===========  ===========

Goals are in parentheses, each a maximum. Both levels keep their ports, pins,
pin order, outline, placement, base layers (the same cells in the same
places, fill included) and clock tree against the 1.2 final layout, the bank
with its one new clock sink, ``spare_bank_c08_sdff_0``, listed under the
frozen table's ``except``. The bank's LEF equals 1.2's byte for byte (``make
error-source-views`` compares them), and so does the whole block's LEF in the
hand-off.

Masks
-----

``make error-source-masks`` ran after the sign-off and found the bank's GDS
changed on V1 to V5 and M2 to M6 only, with every lower layer identical
(``runs/excerpts/masks.release-1.3.csv``), as in run error-source-1. A fix of
release 1.3 on silicon of release 1.2 therefore takes ten new masks.

The start of the fix
--------------------

``make source-start-check`` ran before the stage and again after the last
run. Both times the rebuilt 1.2 final netlists and partition views equalled
the SHA-256 of the release 1.2 hand-off manifest, and the final DEFs
equalled the hashes recorded in ``eco/error_source/release-1.2.sha256`` (the
1.2 manifest holds no DEF). ``make spare-start-check`` and ``make
eco-start-check`` held the 1.1 and 1.0 files as before.

Releases 1.2, 1.1 and 1.0 by name
---------------------------------

The bank-port bench changed in this release (resets at L = 4 and the check
that request f - 4 is dropped), and the 1.1 and 1.2 bank configurations run
it. Every 1.0, 1.1 and 1.2 configuration was therefore run again by name with
``signoff run signoff/NAME.toml`` in the work tree at commit 3afe50d, on the
rebuilt layouts that equal their release hashes:

::

   rfu_bank_spare_cells: SIGNOFF PASS rfu_bank_spare_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rfu_top_spare_cells: SIGNOFF PASS rfu_top_spare_cells: 31 passed; not applicable: antenna, rebuilt, faults
   rfu_bank_error_index: SIGNOFF PASS rfu_bank_error_index: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rfu_top_error_index: SIGNOFF PASS rfu_top_error_index: 31 passed; not applicable: antenna, rebuilt, faults
   rfu_bank: SIGNOFF PASS rfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rfu_frontend: SIGNOFF PASS rfu_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rfu_top: SIGNOFF PASS rfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``rfu_frontend_spare_cells`` is a configuration of release 1.3 too and passed
in the release run. In the work tree the lock check applies, so each run
counts one check more than in a clean clone.

Hand-off
--------

``make handoff`` in the release folder wrote ``build/handoff/1.3``: 40 files,
242 MB, on the sign-off runs' parasitics, from commit 70e6e65 with a clean
tree (``runs/excerpts/handoff-manifest.release-1.3.csv``). The three spare
lists mark each spare free or used; the bank's names its seven used spares
with the nets they drive. Flat timing on the handed-off parasitics passed
(setup +32.6 ps, hold +23.7 ps at SS and +9.3 ps at FF), and the workload on
the 1.3 final netlists gave a latency of 16 on every bank, 1,000 lookups each
(``runs/excerpts/workload.release-1.3.txt``).

Not run or estimated
--------------------

As in 1.2: DRC ran on the command's sample of windows (36 of 96 in the bank,
36 of 140 in the front end, 131 of 651 at the top). In the bank the sample
held every place that the fix changed: the windows' cells, read from the
deck's window files, cover both used clusters, ``b3_payload[29]`` and the
register block. The kit has no LVS deck, so LVS traced metal and vias to the
cells' pins; SRAM timing views are typical only and SRAM power is the
specification's estimate; the rtl check leaves 4 compare points in the bank
and 128 in the front end to random simulation. The sign-off mutant draw
placed no mutant in the changed logic, so the 13 hand mutants of the error
source copy stand for it; they run in CI. The bank-port bench's runs count
as extra benches, which do not count at the release bars. The spare-cell
check does not look for a second driver on a used spare's output, and it
leaves no way to use the tie net as a constant for a used spare (review
M-2).
