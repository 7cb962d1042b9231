Release 1.5 (release-1.5)
=========================

Release 1.5 gates every SRAM clock pin of both parts by its macro's own
enable (plan, Release 1.5: SRAM clock gating), commit 34f607d, with the
layouts of run sram-gating-2. We cloned it into an empty folder, with
``build/`` empty inside the clone, and ran

::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

which rebuilt release 1.3 first (every 1.0 level from synthesis, the error
index ECO, the spare cells and the metal-only stage, each checked against its
release hashes), since both parts are held to its pins and outlines. It then
made the SRAM gating copy, synthesized and laid out every level of both
parts, added their spare cells, wrote their views one corner a session and
compared the partitions' LEF files with 1.3's, laid out both tops, ran the
whole sign-off of the six 1.5 levels with the release bars, the own checks of
both parts, the partitions' floorplan and scan checks, the gating's function
checks, and the 1.0 to 1.2 hashes and the 1.3 bank's masks again. It took
96 minutes, beside other runs on the machine. Its last lines
(``runs/excerpts/release-1.5.summary.txt``):

::

   release 1.0 start after the ECO: eco-start-check: PASS
   release 1.1 start after the spare cells: spare-start-check: PASS
   floorplan and scan targets of the sram_gating partitions: all checks pass
   floorplan and scan targets of the 1100mhz_sram_gating partitions: all checks pass
   SRAM gating: sram-gating-release-checks: PASS
   release 1.2 start after the error source ECO: source-start-check: PASS
   bank masks of 1.3 against 1.2: compare-layers: PASS (metal and vias only)
   rfu_bank_sram_gating: SIGNOFF PASS rfu_bank_sram_gating: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend_sram_gating: SIGNOFF PASS rfu_frontend_sram_gating: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_top_sram_gating: SIGNOFF PASS rfu_top_sram_gating: 30 passed; not applicable: lock, antenna, rebuilt, faults
   rfu_bank_1100mhz_sram_gating: SIGNOFF PASS rfu_bank_1100mhz_sram_gating: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend_1100mhz_sram_gating: SIGNOFF PASS rfu_frontend_1100mhz_sram_gating: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_top_1100mhz_sram_gating: SIGNOFF PASS rfu_top_1100mhz_sram_gating: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks 1.5: own-checks: PASS
   own checks 1.5-1100mhz: own-checks: PASS

Every level of both parts passes the release bars and every own check and
function check passes, so release 1.5 is signed off at this commit. The
later commits change documents and records, and add two checks after the run
(the wrappers' own bench and the top LEF comparison, both passing on these
layouts in the work tree), and change no input of the layouts or the
sign-off runs. The lock check is not applicable in a clean clone, which has
no lock folder beside it. The record check compared each run's figures with the
rows that ``signoff run --record`` wrote from the work tree in run
sram-gating-2, and the clean build's final DEFs of the six levels have the
same SHA-256 as the work tree's.

Figures
-------

Setup at SS, hold at FF, power at TT on the workload; the part that each
replaces in brackets (release 1.3 at 1.0 GHz, release 1.4 at 1.1 GHz):

================  ============  ===========  ===========  ==============  =========  =========
Level             Setup         Hold         Power        IR drop         SLVT       Placed
                                                          (VDD, VSS)                 cells
================  ============  ===========  ===========  ==============  =========  =========
bank, 1.0 GHz     +96.6 ps      +11.6 ps     31.49 mW     0.29%, 0.31%    0.2%       19,616
                  (+32.6)       (+9.8)       (50.99)      (0.54%)         (2.0%)     (20,036)
front end, 1.0    +87.3 ps      +7.3 ps      20.40 mW     0.42%, 0.42%    1.6%       9,472
                  (+68.3)       (+9.7)       (29.71)      (0.54%)         (4.2%)     (9,526)
top, 1.0          +107.3 ps     +14.0 ps     151.53 mW    0.96%, 0.49%    0.8%       8,038
                  (+123.9)      (+9.3)       (239.35)     (1.56%, 0.79%)  (3.4%)     (11,223)
bank, 1.1 GHz     +50.6 ps      +10.7 ps     34.54 mW     0.59%, 0.51%    1.1%       19,299
                  (+61.2)       (+10.6)      (56.07)      (0.56%)         (3.1%)     (19,213)
front end, 1.1    +58.2 ps      +15.4 ps     22.43 mW     0.48%, 0.57%    3.7%       9,487
                  (+59.5)       (+10.0)      (32.63)      (0.59%)         (4.1%)     (9,410)
top, 1.1          +45.6 ps      +7.4 ps      166.24 mW    1.06%, 0.54%    1.6%       8,085
                  (+42.3)       (+10.7)      (262.60)     (1.72%, 0.87%)  (1.0%)     (8,361)
================  ============  ===========  ===========  ==============  =========  =========

The top's power holds every partition's, and its placed cells are its own.
Every level meets the plan's power goal (bank 33.3 and 36.6 mW, front end
21.6 and 23.7 mW, top 160.7 and 176.0 mW) with 5 to 6% to spare. The unit
now draws 151.5 mW at 1.0 GHz and 166.2 mW at 1.1 GHz, 37% less than
releases 1.3 and 1.4, so the chip's four copies save about 350 and 385 mW.
What stays of a bank's macro power is the specification's full-rate figure
(23.0 and 25.3 mW), the leakage and the pins that the workload uses.

==================  =========================================================  ======
Own check           Result                                                     Status
==================  =========================================================  ======
flat-timing         1.0 GHz part: setup +80.9 ps, hold +27.3 ps (SS) and       PASS
                    +11.5 ps (FF); clock pins at most 46.1 ps at SS; port
                    registers within 20.2 ps of their mean (limit 50).
                    1.1 GHz part: setup +28.3 ps, hold +29.2 ps and +7.3 ps;
                    clock pins at most 57.0 ps; port registers within
                    26.2 ps (limit 45.5)
scan-shift          14 chains of each part traced and flushed; bank chains     PASS
                    1,703 (inverting) and 1,704, front end 376, top 1,169
x-after-reset       every level of both parts                                  PASS
floorplan-targets   SLVT as above; channels, keep-out, the top's strip, pin    PASS
                    sides and partitions on the final DEF
ir-share            VDD 0.965% + 0.419% = 1.383% and 1.058% + 0.594% =         PASS
                    1.653%; VSS 0.909% and 1.112%
spare-cells         every spare free; 32, 15 and 13 clusters at 1.0 GHz (31,   PASS
                    15, 13 at 1.1 GHz), largest distance 15.71, 14.63 and
                    25.33 um (16.74, 13.99, 29.32 um)
sram-gates          9 gates in each bank and 4 in the front end, one for each  PASS
                    SRAM clock pin, at most 2.87 um (bank) and 3.87 / 3.33 um
                    (front end) from it; the four bad copies fail it
partition           utilization at the floorplan 54.5% and 52.9% (54.3% and    PASS
floorplans          53.0%), macros, pins, supply pins, chains and routing
                    layers
==================  =========================================================  ======

Function checks of the gating (``make sram-gating-release-checks``): every
bench run of the copy in the simulator with the assertions live (12 top runs
and 3 bank-port runs), the two bad copies failing the assertions (138
failures of ``read_clock_passed`` and 3,552 of ``write_clock_blocked``), the
four partitions proved equal to the 1.3 copy with the SRAM clock pins taken
back to their gates' clocks (EQUIVALENT, with the proof's certificate
accepted), and the missed-access copy refused before the proof.
The workload log on the final netlists of both parts shows latency 16 on all
four banks, 1,000 lookups each, and ``make handoff`` wrote 40 files for each
part.

Goals and misses
----------------

The plan's targets (plan, Targets of release 1.5) against the release:

=========================  ==============================  ===========================
Figure                     Target                          Release 1.5
=========================  ==============================  ===========================
Power                      the goals above                 met at every level
Setup at SS                +15 ps in a partition, +20 ps   +50.6 ps or more, +45.6 ps
                           at the top                      or more
Hold at FF                 +8 ps                           +7.3 ps (1.0 GHz front end),
                                                           +7.4 ps (1.1 GHz top); the
                                                           rest +10.7 ps or more
SLVT share                 at most 15%                     3.7% at most
Placed cells               release before + 2% + gates,    every level within
                           buffers, 220 hold buffers
Gate to SRAM pin           10 um                           3.87 um at most
=========================  ==============================  ===========================

The two hold figures under +8 ps are not limits (the locked limit is 0).
The front end's is the ``desc_valid`` input, whose path reads at least
+11.5 ps in flat timing through the top's port buffers, and the 1.1 GHz
top's is a scan path of its metadata delay line, which also sets that part's
flat hold at FF (+7.3 ps).

The top's draw of 30 mutants leaves three survivors, and its draw of 20 in
control logic two, the same in both parts:

- 13, ``rfu_member_ram``: ``!scan_en`` stuck at 1 in the member table's
  enable, which only shift can show, and no bench run shifts.
- 15, ``rfu_list_ram``: ``active`` stuck at 1 in a list memory's chip enable,
  which reads that memory in idle cycles. No output changes, only power.
- 18, ``rfu_clock_gate``: ``scan_en`` inverted at the test enable of one age
  group's gate in bank 1, which opens that gate in every cycle.
- 94 (control), ``rfu_bank_ages``: the age reset of one group in bank 2
  stuck at 1.
- 108 (control), the list memory model: ``!we_in`` stuck at 1, a read in the
  cycle of a write, on list memory 3.

No output of any run shows 18, 94 or 108, and they are in logic that release
1.5 did not change.

13 and 15 are in the wrappers that release 1.5 changed. The bench and the
cases stay locked for this release, so after this run we wrote a bench of
the two gated wrappers alone (``eco/sram_gating/memory_gates_tb.sv``): a
macro's read data must hold through idle cycles and scan shift in which the
other entry is addressed. Both mutants, as bad copies
(``tests/cases/sram_gating_member_shift_enable.patch`` and
``sram_gating_list_idle_enable.patch``), fail it, and the unchanged copy
passes (``make sram-gating-hand-mutants``, in CI and in the release checks
from commit 0fca469 on):

::

   sram-gating-wrappers: BENCH PASS
   member_shift_enable: caught (1 errors)
   list_idle_enable: caught (2 errors)
   sram-gating-hand-mutants: PASS

Sign-off's draw runs only the top's bench, so it still counts them.

What was not run
----------------

DRC ran on the command's sample of windows, and LVS traced the metal (the
kit has no LVS deck). The SRAMs have typical-only views, so every figure
through an SRAM, the power and the IR drop are estimates. Crosstalk is
analysed at no level. The wrappers' own bench and the comparison of each
part's hand-off top LEF with release 1.3's (outline and 675 pins equal in
both parts, ``make sram-gating-top-lef``) joined the release checks after
this run and passed in the work tree on the same layouts.

Releases 1.4 and 1.3 from the same checkout
-------------------------------------------

Beside this run, a second clean clone of commit 3557bfa (equal to 34f607d in
every build input) ran ``make signoff SIGNOFF_RELEASE=1.4 SIGNOFF_JOBS=4``
and then ``SIGNOFF_RELEASE=1.3``. Release 1.4 gave SIGNOFF PASS at every
level and its own checks passed, in 78 minutes
(``runs/excerpts/release-1.4.work-tree-1.5.summary.txt``):

::

   release 1.0 start after the ECO: eco-start-check: PASS
   release 1.1 start after the spare cells: spare-start-check: PASS
   floorplan and scan targets of the grade's partitions: all checks pass
   release 1.2 start after the error source ECO: source-start-check: PASS
   bank masks of 1.3 against 1.2: compare-layers: PASS (metal and vias only)
   rfu_bank_1100mhz: SIGNOFF PASS rfu_bank_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend_1100mhz: SIGNOFF PASS rfu_frontend_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_top_1100mhz: SIGNOFF PASS rfu_top_1100mhz: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks 1.4: own-checks: PASS

Release 1.3 then gave SIGNOFF PASS at every level and its own checks
passed, in 69 minutes (``runs/excerpts/release-1.3.work-tree-1.5.summary.txt``):

::

   release 1.0 start after the ECO: eco-start-check: PASS
   release 1.1 start after the spare cells: spare-start-check: PASS
   release 1.2 start after the error source ECO: source-start-check: PASS
   bank masks of 1.3 against 1.2: compare-layers: PASS (metal and vias only)
   rfu_bank_error_source: SIGNOFF PASS rfu_bank_error_source: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend_spare_cells: SIGNOFF PASS rfu_frontend_spare_cells: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_top_error_source: SIGNOFF PASS rfu_top_error_source: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks 1.3: own-checks: PASS

