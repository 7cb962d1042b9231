Release 1.0 (release-1.0)
=========================

Release 1.0 is commit 168f0c9 ("Makefile: layout pictures from the routed
layouts of every level, and placed cell counts"). We cloned it into an empty
folder, linked ``build/`` to an empty cache folder, and ran

::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

which rebuilt every level from synthesis (layouts, views, typical views,
merged GDS), ran the whole sign-off of both partitions and then of the top,
recorded the figures in ``runs/signoff.csv`` and ran the own checks. It took
40 minutes on 15 cores. Its last lines:

::

   rfu_bank: SIGNOFF PASS rfu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   rfu_frontend: SIGNOFF PASS rfu_frontend: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   rfu_top: SIGNOFF PASS rfu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks: own-checks: PASS

Every level gives SIGNOFF PASS and every own check passes, so the design is
signed off at this commit. The layouts of the clean build are the same files
as those of run top-4 (equal SHA-256 of every level's final DEF), and so are
the figures.

=============  ==========  =========  ===================  ========  =======
Level          Setup (SS)  Hold (FF)  IR drop              Power     Verdict
=============  ==========  =========  ===================  ========  =======
rfu_bank       +32.5 ps    +9.8 ps    0.54%                51.0 mW   PASS
rfu_frontend   +68.5 ps    +9.6 ps    0.54%                29.7 mW   PASS
rfu_top        +123.8 ps   +9.3 ps    1.56% VDD, 0.79%     239.3 mW  PASS
                                      VSS
=============  ==========  =========  ===================  ========  =======

==================  =========================================================  ======
Own check           Result                                                     Status
==================  =========================================================  ======
flat-timing         func and shift, SS and FF: setup +32.6 ps, hold +23.7 ps   PASS
                    (SS) and +9.3 ps (FF)
scan-shift          14 chains traced and flushed (2 x 1,169, 4 x 376,          PASS
                    8 x 1,697)
x-after-reset       every level                                                PASS
floorplan-targets   SLVT at most 4.3%, channels, keep-out, the top's strip     PASS
ir-share            VDD 1.561% + 0.537% = 2.098%, VSS 0.792% + 0.539%          PASS
                    = 1.331%
==================  =========================================================  ======

The excerpts are ``runs/excerpts/*.release-1.0.txt``.

Hand-off
--------

``make handoff`` in the same folder then wrote ``build/handoff`` (37 files,
240 MB): the merged GDS, the LEF of both partitions and of the whole top,
slow and fast Liberty of every level and typical Liberty of the partitions,
the final netlists, SPEF of every level at SS, TT and FF from the sign-off
runs, the sign-off SDC of every level and mode with the partitions' port
budgets, the flat timing reports and the workload log. The manifest
(``runs/excerpts/handoff-manifest.release-1.0.csv``) names commit 168f0c9
with the tree marked modified, because ``--record`` had rewritten
``runs/signoff.csv`` in that folder; nothing else differed from the commit.

The workload on the final netlists gives the same latency on every bank:

::

   BANK 0 lookups 1000 latency_min 16 latency_max 16
   BANK 1 lookups 1000 latency_min 16 latency_max 16
   BANK 2 lookups 1000 latency_min 16 latency_max 16
   BANK 3 lookups 1000 latency_min 16 latency_max 16

Release bars
------------

Each level then had ``signoff run --release`` in the same folder, with its
own output folder (``build/signoff/LEVEL.release``).

::

   SIGNOFF PASS rfu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfu_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every level passes the release bars. Beside the checks of the whole sign-off,
they compared the figures with ``runs/signoff.csv`` (``record``, 18 of 18 at
the top) and held the outline goals (``goals``, 5 of 5). The top's run took
about 25 minutes at 7 threads and the partitions' ran beside it at 4 each. The
top's check lines are in ``runs/excerpts/release-bars.release-1.0.txt``.

The machine restarted while the first top release run was going, and the
build folder was lost with it. ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` was therefore run a second time from a new clean clone of
168f0c9 before the release bars. It gave the same verdict lines and wrote a
``runs/signoff.csv`` equal to the committed one, figure for figure, so the
release bars ran on layouts that give the figures above.

``make handoff`` was repeated in the new clone as well. It wrote the same 37
files, and 27 of them have the SHA-256 of the committed manifest. The other
ten are the merged GDS and the nine SPEF files, whose headers carry the time
they were written (GDS ``BGNLIB``, SPEF ``*DATE``). Their contents were not
compared beyond that, since the first run's files went with the restart.

What did not run or is estimated
--------------------------------

- The ``lock`` check had no locked files to compare with in the clean
  folder, so it reads N/A there. ``signoff lock`` in the working tree at the
  same commit passed.
- DRC ran on the command's sample of windows: 36 of 96 in the bank, 36 of
  140 in the front end, 131 of 651 at the top. Markers in rules that stock
  blocks break too (16,261, 15,877 and 297,836) were not judged.
- The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device. The top's trace stops at the
  partitions' pins.
- The ``rtl`` check left 4 of 10,879 compare points in the bank and 128 of
  5,312 in the front end to 20,000 random cycles.
- Mutants: 28 of 30 in the bank's draw, 28 of 30 in the front end's, 27 of 30
  at the whole design (control 20 of 20, 18 of 20, 18 of 20). The
  survivors are described in run record mutants-2.
- SRAM timing views are typical only, and SRAM power is the specification's
  estimate, so timing through an SRAM, power and IR drop are estimates.
