Release 1.4 (release-1.4)
=========================

Release 1.4 is the 1.1 GHz grade of the unit (plan, Release 1.4: the 1.1 GHz
grade), commit d69a699, with the layouts of run grade-3. We cloned it into an
empty folder, with ``build/`` empty inside the clone, and ran

::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

which rebuilt release 1.3 first (every 1.0 level from synthesis, checked
against the 1.0 hashes, the error index ECO and the 1.1 hashes, the spare
cells and the 1.2 hashes, the metal-only stage and the 1.3 views and top
GDS), since the grade is held to its pins and outlines. It then synthesized
every level of the grade from the 1.3 copy at 909 ps, laid out both
partitions, added their spare cells, wrote their views one corner a session
and compared their LEF files with 1.3's, laid out the top with its spares,
ran the whole sign-off of the three 1.4 levels with the release bars, the own
checks of release 1.4 and the grade partitions' floorplan and scan checks,
and checked the 1.0 to 1.2 hashes and the 1.3 bank's masks again. It took 53
minutes, beside other runs on the machine. Its last lines
(``runs/excerpts/release-1.4.summary.txt``):

::

   release 1.0 start after the ECO: eco-start-check: PASS
   release 1.1 start after the spare cells: spare-start-check: PASS
   floorplan and scan targets of the grade's partitions: all checks pass
   release 1.2 start after the error source ECO: source-start-check: PASS
   bank masks of 1.3 against 1.2: compare-layers: PASS (metal and vias only)
   rfu_bank_1100mhz: SIGNOFF PASS rfu_bank_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend_1100mhz: SIGNOFF PASS rfu_frontend_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_top_1100mhz: SIGNOFF PASS rfu_top_1100mhz: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks: own-checks: PASS

Every level of release 1.4 passes the release bars and every own check
passes, so release 1.4 is signed off at this commit. The lock check is not
applicable in a clean clone, which has no lock folder beside it; in the work
tree it passes with the grade's three limits files. The record check compared
each run's figures with the rows that ``signoff run --record`` wrote from the
work tree on the grade-3 layouts, and the clean build's final DEFs of the
three grade levels have the same SHA-256 as the work tree's.

==========  ============  ==========  ============  ==========  ========  ===========  ==========
Level       Setup SS      Hold FF     Power (TT)    IR drop     SLVT      Placed       Starting
            (909 ps)                                                      cells        use
==========  ============  ==========  ============  ==========  ========  ===========  ==========
bank        +61.2 ps      +10.6 ps    56.07 mW      0.56%       3.1%      19,213       54.2%
front end   +59.5 ps      +10.0 ps    32.63 mW      0.59%       4.1%      9,410        53.0%
top         +42.3 ps      +10.7 ps    262.6 mW      1.72% VDD,  1.0%      8,361
                                                    0.87% VSS
==========  ============  ==========  ============  ==========  ========  ===========  ==========

Against release 1.3 at 1.0 GHz (run release-1.3): setup +32.6, +68.3 and
+123.9 ps, hold +9.8, +9.7 and +9.3 ps, power 51.0, 29.7 and 239.3 mW, IR
drop 0.54%, 0.54% and 1.56% / 0.79%, SLVT 2.0%, 4.2% and 3.4%, placed cells
20,036, 9,526 and 11,223, starting utilization 54.5% and 52.9%. The top's
power holds every partition's. Every sign-off figure of the grade equals the
one of run grade-3.

==================  =========================================================  ======
Own check           Result                                                     Status
==================  =========================================================  ======
flat-timing         func and shift, SS and FF, on the 1.4 netlists and         PASS
                    sign-off parasitics with the 909 ps constraints: setup
                    +48.7 ps, hold +26.1 ps (SS) and +10.6 ps (FF); clock
                    pins at most 44.8 ps at SS (limit 60); port registers
                    within 31.5 ps of their mean in func (limit 45.5)
scan-shift          14 chains traced and flushed; bank chains 1,703            PASS
                    (inverting) and 1,704; top chains 0 and 1 at 1,169; 306
                    spare flops off the chains, each on its tie net
x-after-reset       every level; the bank's run reads register 11 and gets 0   PASS
floorplan-targets   SLVT 3.1%, 4.1% and 1.0%; channels, keep-out, the top's    PASS
                    strip, pin sides and partitions on the final DEF
ir-share            VDD 1.717% + 0.557% = 2.274%, VSS 0.871% + 0.588%          PASS
                    = 1.459%
spare-cells         every spare free; largest distance 14.74 um (bank),        PASS
                    15.58 um (front end), 26.95 um (top)
partition           utilization at the floorplan 54.2% and 53.0%, macros,      PASS
floorplans          pins, supply pins, chains and routing layers of both
                    partitions
==================  =========================================================  ======

The goals written in the plan before the fixes (plan, Targets of release 1.4)
and what the release reached:

=========================  ==============================  ===========================
Figure                     Goal                            Release 1.4
=========================  ==============================  ===========================
worst setup at SS          +15, +30, +20 ps at least       +61.2, +59.5, +42.3 ps
worst hold at FF           +8 ps at least                  +10.6, +10.0, +10.7 ps
flat timing                +10 ps setup, +5 ps hold        +48.7 ps, +10.6 ps
SLVT share                 15% at most                     3.1%, 4.1%, 1.0%
utilization at floorplan   54.2%, 53.0%                    54.2%, 53.0%
placed cells               bank and front end within 10%   19,213 (-4.1%), 9,410
                           of 1.3, top about 8,100         (-1.2%), 8,361
power                      60, 36, 280 mW at most          56.1, 32.6, 262.6 mW
IR drop                    1.0%, 1.0%, 2.0%; sum 3%        0.56%, 0.59%, 1.72%; 2.27%
spare distance             20, 20, 30 um at most           14.74, 15.58, 26.95 um
=========================  ==============================  ===========================

The frozen check of every level found the ports, pins, pin order and outline
equal to release 1.3's final DEF, and the partitions' LEF files equal 1.3's
in outline and pins (``compare_lef``). The top's pins are placed from 1.3's
final DEF, and the top's LEF is written by ``make handoff``.

What was not run or is estimated: DRC ran on the command's sample of windows
(131 of 651 at the top, 36 of 96 in the bank, 36 of 140 in the front end),
and LVS traced the metal and vias to the cells' pins, as the kit has no LVS
deck. The SRAM views are typical only, so every figure through an SRAM, and
power and IR drop, are estimates. The RTL checks (RTL against the final
netlist) left 1 of the bank's 10,918 compare points (``b4_code[31]``) and 128
of the front end's 5,312 (the CRC registers) on 20,000 random cycles (4 and
128 in release 1.3).
Three of 30 mutants at the whole design and two of 20 in control logic
survive, the same five as in 1.0 (run records mutants-2 and mutants-3), since
the RTL is 1.3's.

In the same clone, ``make handoff`` wrote ``build/handoff/1.4``: 40 files
with the sign-off parasitics of every level (the sign-off runs had read the
layouts that were there), the 909 ps SDC files of every level, the port
budgets, the four flat timing reports (PASS), the three spare lists (every
spare free) and the workload log on the final netlists, latency 16 on all
four banks (``runs/excerpts/workload.release-1.4.txt``), with the manifest
``runs/excerpts/handoff-manifest.release-1.4.csv`` (commit d69a699, tree
clean). The top's LEF from the hand-off equals the 1.3 top's LEF in outline
and all 675 pins (772 shapes) by the LEF comparison
(``runs/excerpts/top-lef.release-1.4.txt``). ``make handoff
OWN_RELEASE=1.3`` in that clone stopped, because without the 1.3 sign-off
runs it falls back to the flow's parasitics and the 1.3 top's variant holds
no SPEF of its own; it serves after ``make signoff SIGNOFF_RELEASE=1.3``, as
in run release-1.3.

The 1.0 GHz part after this release
-----------------------------------

In the work tree, with the release's tools, ``make signoff
SIGNOFF_RELEASE=1.3 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` rebuilt release
1.3 with every hash equal and passed
(``runs/excerpts/release-1.3.work-tree-1.4.summary.txt``):
``rfu_bank_error_source`` 30 passed, ``rfu_frontend_spare_cells`` 30 and
``rfu_top_error_source`` 31 (the lock check passes there), own checks PASS,
with the 1.3 slews reported and not judged, and the bank's masks metal and
vias only. ``make handoff OWN_RELEASE=1.3`` then wrote its 40 files. The
configurations of releases 1.0 to 1.2 run by name on those layouts gave
SIGNOFF PASS each: ``rfu_bank`` (29 passed), ``rfu_frontend`` (29),
``rfu_top`` (30), ``rfu_bank_error_index`` (30), ``rfu_top_error_index``
(31), ``rfu_bank_spare_cells`` (30) and ``rfu_top_spare_cells`` (31).
``.ci/run`` passed on a clean clone of 8c99390 with an empty HOME in 942 s,
beside these runs.

