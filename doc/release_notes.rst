Release notes
=============

Sharda-RFU was first released at 1.0 GHz as release 1.0. The RTL of that
release is frozen in ``rtl/``, and the RTL changes of later releases are
patches in ``eco/``, applied to a copy of the released sources. Each release
below was rebuilt from a clean checkout of its commit with ``make signoff``
and gave SIGNOFF PASS at every level; release 1.6.1's own checks keep one
miss (below). The configurations of every release stay in ``signoff/``, and
``make signoff SIGNOFF_RELEASE=1.5`` (or ``1.4``, ``1.3``, ``1.2``, ``1.1``,
``1.0``) runs one release with its own checks.
``rfu_frontend_spare_cells`` serves releases 1.2 and 1.3. The newest release
comes first.

Each IR figure names its rail (VDD or VSS) or is marked as the worse of the
two, which is the one figure that sign-off reports for a level.

Release 1.6.1: clock pin buffer
-------------------------------

Release 1.6.1 (run clock-pin-1) lays out the tops of both parts of release
1.6 again with a BUFx12f at the ``clk`` pin, in a row of its own at the lower
end of the south channel, with a tap at each end and an M5 supply pair up
the channel (plan, Release 1.6: Clock pin). The limits drive every port with
a BUFx2, and in release 1.6 that driver on the 75 um wire to the tree's root
left the port and the root buffer's input at 85.0 and 87.2 ps at SS in the
1.0 GHz part and at 94.1 and 96.8 ps in the 1.1 GHz part, and the 1.1 GHz
root input at 64.2 ps at TT, against 60 ps. The row, the buffer and their
supply are added after the tree, so floorplan, placement and tree are those
of release 1.6. Nothing else changed: RTL, constraints, partitions, pins and
outlines are those of 1.6, and the release keeps the configurations, make
targets and hand-off folders of 1.6. The project's own clock-transition
check now reads the typical corner too, and the top's floorplan check holds
the new row.

Figures are from run clock-pin-1 (sign-off's extraction), with release 1.6's
in brackets. Setup is at SS and hold at FF. ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit a488af1 rebuilt
every level, with both tops' DEFs equal byte for byte to the run's, and gave
SIGNOFF PASS at all six levels in 160 minutes.

==============================  ======================  ==============================  ==============================
Target                          Limit                   1.0 GHz part                    1.1 GHz part
==============================  ======================  ==============================  ==============================
Clock transition, the top's     at most 60 ps           port 22.8 ps (85.0), root       port 22.9 ps (94.1), root
``clk`` port and root buffer                            input 29.0 ps (87.2) at SS      input 32.3 ps (96.8) at SS
Clock transition, every pin of  at most 60 ps           at most 44.4 ps at SS, 36.1 ps  at most 43.8 ps at SS, 35.1 ps
the top's tree                                          at TT (57.9)                    at TT (64.2)
Setup slack, top                0 or more; plan +20     +45.0 ps (+95.4)                +65.2 ps (+79.2)
Hold slack, top                 0 or more; plan +8      +13.3 ps (+12.8)                +10.2 ps (+9.2)
Flat timing                     0 or more; hold +8      setup +45.1 (+79.4), hold       setup +24.6 (+51.3), hold
                                                        +12.0 ps (+12.0)                +10.3 ps (+10.1)
Port registers across levels    within 5% of the        within 43.0 ps of their mean    banks 0 and 2 up to +46.1 ps
                                period                  (44.1)                          (46.2): missed
Hold buffers, top               plan goal 360 and 270   450 (439), goal missed          281 (266), goal missed
Placed cells, top               1.5's less the buffers  7,969 (7,962)                   7,744 (7,720)
                                saved, plus 1%
Power, top with every           at most 1.5's plus 1%   151.02 mW (151.00)              166.00 mW (165.99)
partition
Static IR drop, top             at most 2.0%            0.96% VDD, 0.49% VSS            1.06% VDD, 0.54% VSS
Whole sign-off                  SIGNOFF PASS            PASS at every level, own        PASS at every level, own
                                                        checks pass                     checks pass but the port
                                                                                        register window
==============================  ======================  ==============================  ==============================

The repair after the tree works on the same tree, but with the buffer in
place it takes another course, so the top keeps less setup slack (the drop
counter's paths in the 1.0 GHz part, a scan input into the front end flat in
the 1.1 GHz part) and takes 11 and 15 more hold buffers. The 1.1 GHz top
misses its hold-buffer goal of 270 for that reason. The partitions are
unchanged, their layouts came out equal byte for byte to 1.6's, and they
were signed off again with the release bars. ``doc/layout_top_clock_pin.png``
shows the lower end of the south channel with the row (``make
hold-recovery-image``).

Release 1.6: hold and clock tree
--------------------------------

Release 1.6 (run release-1.6) lays out the function of release 1.5 again in
both parts, in the outlines and with the pins of release 1.3, to recover
hold buffers and to hold the clock transition at every pin of the tree (plan,
Release 1.6: hold and clock tree). No RTL, bench, case or model changed. The
scan chains are stitched again after the clock tree along its nets, the front
end takes the descriptor's earliest arrival at -10 ps (it was -20 ps), every
sign-off mode limits the transition on clock paths to 60 ps, and a step
after the tree holds the tree's nets to it. The README gives the release's
targets table. The runs are hold-recovery-1 (the diagnosis of 1.5) to
hold-recovery-4 and release-1.6, and the design review its rows H-1 to H-9.

The hold buffers of the unit fall from 5,326 to 2,971 in the 1.0 GHz part
and from 5,225 to 2,614 in the 1.1 GHz part, nearly all of it at the
scan inputs, whose chain neighbours now share a clock net. The descriptor
keeps about as many as before: the top's own timing of the front end's pins
takes back in the port buffer strip what the front end no longer builds. The
top's ``clk`` port and its root buffer's input stay over 60 ps at SS with the
BUFx2 that the limits put on every port, which release 1.6.1 mends.

Release 1.5: SRAM clock gating
------------------------------

Release 1.5 is commit 34f607d (run release-1.5), in two parts: 1.0 GHz and
1.1 GHz. It gates the clock pin of every SRAM macro by that macro's own
enable (plan, Release 1.5: SRAM clock gating). The SRAM models charge their
clock pins on every edge, accessed or not, and in releases 1.0 to 1.4 every
such pin was clocked straight from the tree, although the sustained workload
uses 3 of a bank's 9 pins and 1 of the front end's 4. The gates sit in the
three memory wrappers, one for each clock pin, each opened by exactly the
enable that its macro already takes.

The change is a patch of the wrappers (``eco/sram_gating/rtl.patch``),
applied after the 1.1 and 1.3 patches to a copy of the released sources, with
no bench, case or model change. Both parts were laid out again from it at
every level, in the outlines and with the pins of release 1.3 (``make
GRADE=sram_gating`` and ``GRADE=1100mhz_sram_gating``,
``tools/sram_gating.mk``, builds in ``build/part_sram_gating`` and
``build/part_1100mhz_sram_gating``). The 1.0 GHz part of 1.5 also times
``scan_en`` in ``shift`` as the grade does, so its paths into scan enables,
clock gates and SRAM enables are timed at 10 ns (design review, G-1). Run
records sram-gating-1, sram-gating-2 and release-1.5 give the runs and the
release, and the design review its review (CG-1 to CG-5).

``doc/layout_top_sram_gating.png`` shows the routed top of the 1.0 GHz part
(run sram-gating-2), and ``doc/layout_bank_sram_gating.png`` and
``doc/layout_bank_sram_gating_pins.png`` show a bank's SRAM clock gates
beside the macros' clock pins (``make sram-gating-images``).

Figures are from run sram-gating-2, whose layouts and sign-off the release
run repeated from a clean checkout (run record release-1.5). Setup is at SS
(1,000 ps for the 1.0 GHz part, 909 ps for the 1.1 GHz part) and hold at FF,
with extracted parasitics and 5% OCV, and power at the typical corner on the
sustained workload. The figures of the part that each replaces (release 1.3
at 1.0 GHz, release 1.4 at 1.1 GHz) are in brackets.

==============================  ======================  ==============================  ==============================
Target                          Limit                   1.0 GHz part                    1.1 GHz part
==============================  ======================  ==============================  ==============================
Descriptors a cycle             at least 1.0            1.000                           1.000
Lookups a cycle                 at least 4.0            4.000                           4.000
Latency, every bank             at most 16, equal       16 on banks 0 to 3, 1,000       16 on banks 0 to 3, 1,000
                                                        lookups each (final netlists)   lookups each (final netlists)
Power, bank                     plan goal 33.3 and      31.5 mW (51.0)                  34.5 mW (56.1)
                                36.6 mW
Power, front end                plan goal 21.6 and      20.4 mW (29.7)                  22.4 mW (32.6)
                                23.7 mW
Power, top with every           plan goal 160.7 and     151.5 mW (239.3)                166.2 mW (262.6)
partition                       176.0 mW
Setup slack                     0 or more               bank +96.6, front end +87.3,    bank +50.6, front end +58.2,
                                                        top +107.3 ps (+32.6, +68.3,    top +45.6 ps (+61.2, +59.5,
                                                        +123.9)                         +42.3)
Hold slack                      0 or more               bank +11.6, front end +7.3,     bank +10.7, front end +15.4,
                                                        top +14.0 ps (+9.8, +9.7,       top +7.4 ps (+10.6, +10.0,
                                                        +9.3)                           +10.7)
Flat timing, func and shift     0 or more               setup +80.9 (SS), hold +27.3    setup +28.3 (SS), hold +29.2
                                                        (SS) and +11.5 ps (FF)          (SS) and +7.3 ps (FF)
Static IR drop, bank            at most 1.0%            0.29% VDD, 0.31% VSS            0.59% VDD, 0.51% VSS
Static IR drop, front end       at most 1.0%            0.42% VDD, 0.42% VSS            0.48% VDD, 0.57% VSS
Static IR drop, top             at most 2.0%            0.96% VDD, 0.49% VSS            1.06% VDD, 0.54% VSS
IR drop, levels added           at most 3%              1.38% VDD, 0.91% VSS            1.65% VDD, 1.11% VSS
SLVT share of cells             at most 32%             bank 0.2%, front end 1.6%,      bank 1.1%, front end 3.7%,
                                                        top 0.8%                        top 1.6%
Placed cells                    (plan's goals)          bank 19,616, front end 9,472,   bank 19,299, front end 9,487,
                                                        top 8,038                       top 8,085
Utilization at floorplan        bank 54%, front end     54.5%, 52.9%                    54.3%, 53.0%
                                52%
Die, pins, outline              those of release 1.3    equal (frozen check, LEF        equal (frozen check, LEF
                                                        comparison)                     comparison)
SRAM clock gates                one for each SRAM       9 in each bank, 4 in the front  9 in each bank, 4 in the front
                                clock pin, within       end; at most 2.87 and 3.87 um   end; at most 2.87 and 3.33 um
                                10 um of it
Clock-pin slew, every corner    at most 60 ps           at most 46.1 ps at SS (flat)    at most 57.0 ps at SS (flat)
and mode
Port registers across levels    within 5% of the        within 20.2 ps of their mean    within 26.2 ps of their mean
                                period                  (limit 50)                      (limit 45.5)
Spare clusters, all free        2% of placed cells;     bank 32, front end 15, top 13;  bank 31, front end 15, top 13;
                                20 um in a partition,   15.71, 14.63, 25.33 um          16.74, 13.99, 29.32 um
                                30 um at the top
Function against release 1.3    equal                   partitions proved equal to the  partitions proved equal to the
                                                        1.3 copy; gate assertions       1.3 copy; gate assertions
                                                        live in every RTL run           live in every RTL run
DRC                             no marker               0 at every level (sampled       0 at every level (sampled
                                                        windows)                        windows)
LVS                             clean                   clean at every level (traced)   clean at every level (traced)
Mutants caught (all, control)   26 of 30, 14 of 20      27 of 30, 18 of 20              27 of 30, 18 of 20
Whole sign-off                  SIGNOFF PASS            PASS at every level, own        PASS at every level, own
                                                        checks pass                     checks pass
==============================  ======================  ==============================  ==============================

Power before and after, by group, from sign-off's power report (mW; macro
power holds the specification's full-rate figure of 23.0 mW a bank and
12.0 mW in the front end at 1.0 GHz, 25.3 and 13.2 mW at 1.1 GHz, which no
design change moves):

=============  ===============  ===============  ===============  ===============
Group          Bank, 1.0 GHz    Front end, 1.0   Bank, 1.1 GHz    Front end, 1.1
=============  ===============  ===============  ===============  ===============
clock          0.86 (0.94)      0.78 (0.81)      0.88 (1.08)      0.84 (0.89)
sequential     1.44 (1.43)      2.29 (2.30)      1.59 (1.61)      2.50 (2.54)
combinational  0.71 (0.74)      3.17 (3.24)      0.83 (0.80)      3.57 (3.56)
macro          28.48 (47.88)    14.16 (23.37)    31.25 (52.58)    15.52 (25.63)
total          31.49 (50.99)    20.40 (29.71)    34.54 (56.07)    22.43 (32.63)
=============  ===============  ===============  ===============  ===============

The SRAM clock pins drew 24.2 mW in a 1.3 bank and draw 4.8 mW now: register
files 1 and 3, which the workload never accesses, draw only their leakage
(0.13 mW each). The nine gates of a bank and their five clock buffers draw
0.04 mW. Three figures miss the plan's own targets by less than a picosecond,
though every locked limit holds: the 1.0 GHz front end's hold (+7.3 ps at
``desc_valid``, an input port, whose path reads at least +11.5 ps in flat
timing through the top's port buffers), the 1.1 GHz top's hold (+7.4 ps) and
the 1.1 GHz part's flat hold at FF (+7.3 ps), both on scan paths of the top's
metadata delay line, against +8 ps.

Both parts are signed off at commit 34f607d. In run sram-gating-2 every level
of both parts gave SIGNOFF PASS (``rfu_bank_sram_gating``,
``rfu_frontend_sram_gating``, ``rfu_top_sram_gating`` and their
``_1100mhz_sram_gating`` twins) and the own checks of both parts passed (flat
timing with the clock-pin slew and the port registers' skew, scan shift, X
after reset, floorplan targets with the SLVT share, the levels' IR sum, spare
cells and the SRAM clock gates), as did the gating's function checks (every
simulator run with the assertions live, the two bad copies, the proofs against
the 1.3 copy and the refusal of the missed-access copy). Run release-1.5
repeated it from a clean checkout with the release bars. ``signoff/pending``
was empty. The workload log shows latency 16 on all four banks of both parts,
and ``make handoff`` writes both parts' views.

Crosstalk is analysed at no level, because sign-off's timing has no
signal-integrity analysis. The global-route step's design repair, which
buffers long wires on the global routes, is left out at the tops of both 1.5
parts, whose timing repair runs before detailed routing instead. The top's
draw of mutants has three survivors at the whole design and two in control
logic (run record release-1.5). Two of them are in the wrappers that release
1.5 changed, and the wrappers' own bench, written after the release run,
catches both. The locked bench stays as released, so sign-off's draw still
counts them.

The parts before 1.5 still build and pass from this release's checkout: the
1.1 GHz part of release 1.4 (commit d69a699) and the 1.0 GHz part of release
1.3 (commit 70e6e65). ``make signoff SIGNOFF_RELEASE=1.4`` and ``1.3`` gave
SIGNOFF PASS at every level with their own checks from a clean checkout of
this release (run record release-1.5).

The release's own targets, beside ``make sram-gating-layouts`` and the
common ones:

====================================  =======================================================
Target                                What it does
====================================  =======================================================
``make sram-gating-sim``              every run of the 1.5 copy's benches in the four-state
                                      simulator, with the gate assertions live
``make sram-gating-assert-check``     the two bad copies of the gating, each of which must fail
                                      the assertions
``make sram-gating-hand-mutants``     the gated wrappers' own bench, and the two mutants of
                                      them that survive the top's bench, each of which must
                                      fail it
``make sram-gating-equiv-1.3``        each part's synthesized partitions proved equal to the
                                      1.3 copy with the SRAM clock pins taken back to their
                                      gates' clocks (``sram-gating-equiv-bad`` shows the bad copy
                                      refused)
``make sram-gating-images``           the pictures of the 1.5 top and of a bank's gates
====================================  =======================================================

Release 1.4: the 1.1 GHz grade
------------------------------

Release 1.4 is commit d69a699 (run release-1.4), the 1.1 GHz grade (plan,
Release 1.4: the 1.1 GHz grade): the function of release 1.3 laid out again
at every level for a 909 ps clock, in the same outlines, with the same pins,
port sides and keep-out, so that it drops in where the 1.0 GHz part sits. The
grade is a setting of the same flow (``make GRADE=1100mhz``,
``tools/grade.mk``), with its own constraints
(``constraints/*_1100mhz.*.sdc``), design descriptions of the 1.3 copy and
layout settings (``flow/LEVEL/config_1100mhz.mk``), and builds into
``build/grade_1100mhz``. No RTL changed. The fixes were the port budgets at
909 ps (the scan ports counted from the chip's pins), ``scan_en`` taken with
the clock in the partitions' flow and timed in the grade's shift mode, a
setup margin in the bank's repair and a hold margin in the front end's, the
top's pins placed as in 1.3 and the global-route step's design repair left
out at the top. Run records grade-1 to grade-3 give the runs, release-1.4
the release, and the design review its review (G-1 to G-7). The tick and the
drain intervals count cycles, so software scales them for the same times
(interface specification, Ticks and epochs).

Releases 1.0 to 1.3 time no path from ``scan_en`` in any mode, because their
``shift`` constraints hold it at 1 (design review, G-1). Release 1.4 and both
parts of release 1.5 time those paths at 10 ns in ``shift``.

``doc/layout_top_1100mhz.png`` shows the grade's routed top (run grade-3,
``make grade-image``).

Figures are from run release-1.4 at commit d69a699, ``make signoff`` with the
release bars from a clean checkout, whose layouts were byte for byte those of
run grade-3. Setup is at SS at 909 ps and hold at FF, with extracted
parasitics and 5% OCV, and power at the typical corner. The 1.0 GHz part's
figures (release 1.3) are in brackets.

==============================  =========================  ===================================
Target                          Limit                      Measured (release 1.3)
==============================  =========================  ===================================
Clock                           909 ps in func, 10 ns in   met at every level
                                shift
Descriptors a cycle             at least 1.0               1.000 (1.000)
Lookups a cycle                 at least 4.0               4.000 (4.000)
Latency, every bank             at most 16, equal          16 on banks 0 to 3 (16)
Setup slack                     0 or more                  bank +61.2, front end +59.5,
                                                           top +42.3 ps (+32.6, +68.3,
                                                           +123.9 at 1,000 ps)
Hold slack                      0 or more                  bank +10.6, front end +10.0,
                                                           top +10.7 ps (+9.8, +9.7, +9.3)
Flat timing, func and shift     0 or more                  setup +48.7 ps (SS), hold +26.1 ps (SS)
                                                           and +10.6 ps (FF) (+32.6, +23.7,
                                                           +9.3)
Static IR drop, partitions      at most 1.0%               bank 0.56%, front end 0.59%
                                                           (0.54%, 0.54%), worse rail of each
Static IR drop, top             at most 2.0%               1.72% VDD, 0.87% VSS (1.56% VDD,
                                                           0.79% VSS)
IR drop, levels added           at most 3%                 2.27% VDD, 1.46% VSS (2.10% VDD,
                                                           1.33% VSS)
Power (typical corner)          none                       bank 56.1, front end 32.6, top with
                                                           every partition 262.6 mW (51.0,
                                                           29.7, 239.3)
Utilization at floorplan        bank 54%, front end 52%    54.2%, 53.0% (54.5%, 52.9%)
Die                             same outline as 1.3,       302.13 x 201.42 um, 60,855 um2;
                                at most 61,200 um2         ports, pins and outlines equal to
                                                           1.3 (frozen check, LEF comparison)
SLVT share of cells             at most 32%                bank 3.1%, front end 4.1%, top 1.0%
                                                           (2.0%, 4.2%, 3.4%)
Placed cells                    (plan's goals)             bank 19,213, front end 9,410, top
                                                           8,361 (20,036, 9,526, 11,223)
Clock-pin slew, every corner    at most 60 ps              at most 44.8 ps at SS and 30.6 ps
and mode                                                   at FF in both modes (flat); 34.1,
                                                           29.3, 31.3 ps at TT (sign-off)
Port registers across levels    within 5% of the period    within 31.5 ps of their mean in func,
                                                           limit 45.5 ps (flat)
Spare clusters, all free        2% of placed cells; 20 um  bank 31, front end 15, top 14;
                                in a partition, 30 um at   14.74, 15.58, 26.95 um
                                the top
DRC                             no marker                  0 at every level (sampled windows)
LVS                             clean                      clean at every level (traced)
Mutants caught (all, control)   26 of 30, 14 of 20         27 of 30, 18 of 20 (the survivors of
                                                           1.0)
Whole sign-off                  SIGNOFF PASS               PASS at every level, own checks pass
==============================  =========================  ===================================

Release 1.4 is signed off at commit d69a699. Run release-1.4, ``make
signoff`` with the release bars from a clean checkout of it, gave SIGNOFF
PASS for ``rfu_bank_1100mhz``, ``rfu_frontend_1100mhz`` and
``rfu_top_1100mhz``, every own check passed (flat timing at 909 ps with the
clock-pin slew and the port registers' skew, scan shift, X after reset,
floorplan targets with the SLVT share, the levels' IR sum and the spare
cells), both partitions met their floorplan and scan targets, and the
release 1.3 layouts that the grade is held to were rebuilt equal to their
release hashes. Each level's ports, pins and outline equal release 1.3's.
``signoff/pending`` was empty. With the same tools, ``make signoff
SIGNOFF_RELEASE=1.3`` still passed, and so did every configuration of
releases 1.0 to 1.2 run by name (run record release-1.4).

The release's own targets:

====================================  =======================================================
Target                                What it does
====================================  =======================================================
``make grade-layouts``                every level of the 1.1 GHz grade in
                                      ``build/grade_1100mhz`` (``make GRADE=1100mhz TARGET``
                                      runs any layout rule for the grade)
``make grade-early``                  the grade's bank through placement and its early run
``make grade-image``                  the picture of the grade's routed top
====================================  =======================================================

Release 1.3: error source, a metal-only ECO
-------------------------------------------

Release 1.3 is commit 70e6e65 (run release-1.3). It adds bit 29 (lookup) to
the bank's error index register, which tells scrubbing software whether
traffic met the captured error (interface specification, Error index). It is
the block's first metal-only fix (plan, Release 1.3: error source, a
metal-only ECO): ``eco/error_source/bank_metal_eco.tcl`` wires seven spare
cells of the routed 1.2 bank (a scan flop, two NAND2, an OAI21, an AOI21 and
two inverters) to nets that the error index logic already has, and routes
only the 18 nets whose pins changed. No cell was added, moved, resized or
removed, fillers included, so the bank's base layers are those of 1.2 and
its GDS differs only on V1 to V5 and M2 to M6. The bank's LEF equals 1.2's
byte for byte, and the front end and the top's own layout are those of 1.2.
The new flop joins bank chain 0, which grows to 1,710 cells and no longer
inverts (integration notes, Scan). The RTL, bench and model changes are
patches in ``eco/error_source``, applied after those of release 1.1 to a copy
of the released sources. Run records error-source-1 and release-1.3 give the
change and the release, and the design review its review (M-1 to M-10).

``doc/layout_bank_error_source.png`` and
``doc/layout_bank_error_source_block.png`` show the seven spares of the bank
that release 1.3 wired and its new nets (``make error-source-image``).

Figures are from run release-1.3 at commit 70e6e65 unless the run column says
otherwise. Setup is at SS and hold at FF, with extracted parasitics and 5%
OCV.

==============================  =========================  ===================================  ================
Target                          Limit                      Measured                             Run
==============================  =========================  ===================================  ================
Descriptors a cycle             at least 1.0               1.000                                release-1.3
Lookups a cycle                 at least 4.0               4.000                                release-1.3
Latency, every bank             at most 16, equal          16 on banks 0 to 3, 1,000 lookups    release-1.3
                                                           each, on the final netlists          (workload log)
Setup slack                     0 or more                  bank +32.6, front end +68.3,         release-1.3
                                                           top +123.9 ps
Hold slack                      0 or more                  bank +9.8, front end +9.7,           release-1.3
                                                           top +9.3 ps
Flat timing, func and shift     0 or more                  setup +32.6 ps (SS),                 release-1.3
                                                           hold +23.7 (SS), +9.3 ps (FF)
Static IR drop, partitions      at most 1.0%               bank 0.54%, front end 0.54%          release-1.3
                                                           (worse rail of each)
Static IR drop, top             at most 2.0%               1.56% VDD, 0.79% VSS                 release-1.3
IR drop, levels added           at most 3%                 2.10% VDD, 1.33% VSS                 release-1.3
Utilization at floorplan        bank 54%, front end 52%    54.5%, 52.9%                         release-1.0
Channels between partitions     at most 10 um              3.04 and 2.97 um                     release-1.3
Die                             3:2, at most 61,200 um2    302.13 x 201.42 um, 60,855 um2       release-1.3
SLVT share of cells             at most 32%                bank 2.0%, front end 4.2%, top 3.4%  release-1.3
Routing layers                  partitions M1 to M6,       M2 to M6, M2 to M7; supply on M8     release-1.3
                                top M1 to M7               and M9
Placed cells, bank              about 20,000               20,036 with 429 spares (43,229)      release-1.2
Placed cells, front end         about 20,000               9,526 with 208 spares (35,608)       release-1.2
Placed cells, top               about 12,000               11,223 with 234 spares (55,338)      release-1.2
Placed cells, whole unit        about 112,000              100,893 (263,862 with taps and       release-1.2
                                                           fill)
SRAM macros as placed           24                         24                                   release-1.3
Spare clusters                  about 2% of placed cells   bank 33, front end 16, top 18        release-1.2
Spare distance to a register    20 um in a partition,      bank 14.96, front end 15.01,         release-1.3
                                30 um at the top           top 24.62 um
Spares used by release 1.3      7 in the bank (plan)       7: a scan flop, two NAND2, an        release-1.3
                                                           OAI21, an AOI21, two inverters
1.2 cells added, moved,         0                          0 at the bank and the top            release-1.3
removed, resized
Nets rerouted (goal)            bank 30, top 0             18, 0                                release-1.3
Masks changed by release 1.3    metal and vias only        V1 to V5 and M2 to M6 (10)           release-1.3
Bank LEF, pins, outline         equal to release 1.2       equal (byte for byte)                release-1.3
Clock slew, bank                at most 60 ps (TT)         50.8 ps, at the new flop             release-1.3
DRC                             no marker                  0 at every level (sampled windows)   release-1.3
LVS                             clean                      clean at every level (traced)        release-1.3
Coverage, lines and branches    90%                        629 of 629, 213 of 213               release-1.3
Mutants caught (all, control)   26 of 30, 14 of 20         27 of 30, 18 of 20; 13 of 13 hand    release-1.3
                                                           mutants of the 1.3 change
Whole sign-off                  SIGNOFF PASS               PASS at every level, own checks      release-1.3
                                                           pass
==============================  =========================  ===================================  ================

The whole unit counts four banks, the front end and the top (``make
cell-counts``). The front end and the top are mostly registers and came out
below the first estimates, and nothing was added to reach a size. The free
spare cells are the only cells that serve no function yet, and they are
there for fixes (seven of each bank's spares hold the lookup bit of release
1.3).

Release 1.3 is signed off at commit 70e6e65. Run release-1.3, ``make
signoff`` with the release bars from a clean checkout of it, gave SIGNOFF
PASS for ``rfu_bank_error_source``, ``rfu_frontend_spare_cells`` and
``rfu_top_error_source``, every own check passed (flat timing, scan shift,
X after reset, floorplan targets, the levels' IR sum and the spare cells),
the rebuilt 1.0, 1.1 and 1.2 files equalled their release hashes before and
after, and the bank's GDS differed from 1.2's on metal and vias only.
``signoff/pending`` was empty. Three of 30 mutants at the whole design and
two of 20 in control logic survive, as in 1.0, and run records mutants-2
and mutants-3 say why no port or register shows them. The
sign-off draw places no mutant in the logic that release 1.3 changed, so 13
hand mutants of it run in CI, and each is caught.

The release's own targets:

====================================  =======================================================
Target                                What it does
====================================  =======================================================
``make error-source-layout``          the metal-only fix of release 1.3 on the routed 1.2 bank
``make error-source-report``          slack of its changed endpoints before and after
``make error-source-masks``           the 1.2 and 1.3 bank GDS compared layer by layer,
                                      failing on any change below V1 and M2
``make source-start-check``           the rebuilt 1.2 files against the release hashes
``make error-source-image``           the pictures of the 1.3 bank's used spares
====================================  =======================================================

Release 1.2: spare cells
------------------------

Release 1.2 is commit 919d1d5 (run release-1.2). It added spare cells to the
base layers of every level, so that a later fix can be made in metal and vias
alone (plan, Release 1.2: spare cells). Each level holds clusters of two scan
flops, ten small gates and a tie cell, 33 in the bank, 16 in the front end
and 18 at the top, placed by ``eco/spare_cells/spare_cells.tcl`` into free
sites of the routed 1.1 layouts with every 1.1 cell kept where it was. Every
spare input was tied through its cluster's tie cell, and every output was
open. Pins, outlines and the partitions' LEF files are those of 1.1, and
timing, power and IR drop are unchanged at their printed resolution. ``make
handoff`` adds a list of the spare cells of each level. Run records spares-1
and spares-2 give the placement and its trials, and release-1.2 the release.

``doc/layout_top_spares.png`` shows the routed top of releases 1.2 and 1.3
with its 18 spare clusters highlighted in the corridor, and
``doc/layout_bank_spares.png`` and ``doc/layout_frontend_spares.png`` show
the partitions' clusters (``make spare-images``).

Figures are from run release-1.2 at commit 919d1d5 unless the run column says
otherwise. Setup is at SS and hold at FF, with extracted parasitics and 5%
OCV.

==============================  =========================  ===================================  ================
Target                          Limit                      Measured                             Run
==============================  =========================  ===================================  ================
Descriptors a cycle             at least 1.0               1.000                                release-1.2
Lookups a cycle                 at least 4.0               4.000                                release-1.2
Latency, every bank             at most 16, equal          16 on banks 0 to 3, 1,000 lookups    release-1.2
                                                           each, on the final netlists          (workload log)
Setup slack                     0 or more                  bank +32.6, front end +68.3,         release-1.2
                                                           top +123.9 ps
Hold slack                      0 or more                  bank +9.8, front end +9.7,           release-1.2
                                                           top +9.3 ps
Flat timing, func and shift     0 or more                  setup +32.6 ps (SS),                 release-1.2
                                                           hold +23.7 (SS), +9.3 ps (FF)
Static IR drop, partitions      at most 1.0%               bank 0.54%, front end 0.54%          release-1.2
                                                           (worse rail of each)
Static IR drop, top             at most 2.0%               1.56% VDD, 0.79% VSS                 release-1.2
IR drop, levels added           at most 3%                 2.10% VDD, 1.33% VSS                 release-1.2
Utilization at floorplan        bank 54%, front end 52%    54.5%, 52.9%                         release-1.0
Channels between partitions     at most 10 um              3.04 and 2.97 um                     release-1.2
Die                             3:2, at most 61,200 um2    302.13 x 201.42 um, 60,855 um2       release-1.2
SLVT share of cells             at most 32%                bank 2.0%, front end 4.2%, top 3.4%  release-1.2
Routing layers                  partitions M1 to M6,       M2 to M6, M2 to M7; supply on M8     release-1.2
                                top M1 to M7               and M9
Placed cells, bank              about 20,000               20,036 with 429 spares (43,229)      release-1.2
Placed cells, front end         about 20,000               9,526 with 208 spares (35,608)       release-1.2
Placed cells, top               about 12,000               11,223 with 234 spares (55,338)      release-1.2
Placed cells, whole unit        about 112,000              100,893 (263,862 with taps and       release-1.2
                                                           fill)
SRAM macros as placed           24                         24                                   release-1.2
Spare clusters                  about 2% of placed cells   bank 33, front end 16, top 18        release-1.2
Spare distance to a register    20 um in a partition,      bank 14.96, front end 15.01,         release-1.2
                                30 um at the top           top 24.62 um
Spare cells added (goal)        bank 429, front end 208,   429, 208, 234                        release-1.2
                                top 234
1.1 cells moved, removed,       0                          0 at every level                     release-1.2
resized
Nets rerouted (goal)            bank 99, front end 48,     63, 42, 38                           release-1.2
                                top 54
Partition LEF, pins, outline    equal to release 1.1       equal (byte for byte)                release-1.2
DRC                             no marker                  0 at every level (sampled windows)   release-1.2
LVS                             clean                      clean at every level (traced)        release-1.2
Coverage, lines and branches    90%                        627 of 627, 213 of 213               release-1.2
Mutants caught (all, control)   26 of 30, 14 of 20         27 of 30, 18 of 20                   release-1.2
Whole sign-off                  SIGNOFF PASS               PASS at every level, own checks      release-1.2
                                                           pass
==============================  =========================  ===================================  ================

Release 1.2 is signed off at commit 919d1d5. Run release-1.2, ``make
signoff`` with the release bars from a clean checkout of it, gave SIGNOFF
PASS for ``rfu_bank_spare_cells``, ``rfu_frontend_spare_cells`` and
``rfu_top_spare_cells``, and every own check passed (flat timing, scan shift,
X after reset, floorplan targets, the levels' IR sum and the spare cells).
``signoff/pending`` was empty. Three of 30 mutants at the whole design and
two of 20 in control logic survive, as in 1.0, and run records mutants-2
and mutants-3 say why no port or register shows them.

The release's own targets:

====================================  =======================================================
Target                                What it does
====================================  =======================================================
``make spare-layout``                 the spare cells on the routed 1.1 layout of every level
``make spare-cells``                  the spare-cell lists and distance check
                                      (``spare-cells-bad`` shows it failing on bad copies)
``make spare-start-check``            the rebuilt 1.1 files against the release hashes
``make spare-images``                 the layout pictures with the spare clusters
====================================  =======================================================

Release 1.1: error index ECO
----------------------------

Release 1.1 is commit 35aadbf (run release-1.1). It added bank register 11,
the error index, which gives software that scrubs the buckets the index of
the first bucket that returned ``ecc_error`` since the last clear (interface
specification, Error index). It was made as an ECO on the routed 1.0 bank:
the patch in ``eco/error_index`` is applied to a copy of the released RTL,
bench and model, and a script adds 69 cells to the bank's final 1.0 database
without moving or removing any of its cells. The pins and outline of every
level, the top's layout and the front end are those of 1.0. Run record eco-1
gives the ECO and release-1.1 the release.

``doc/layout_bank_eco.png`` shows where the ECO put its cells in the bank
(``make eco-image``).

Figures are from run release-1.1 at commit 35aadbf unless the run column
says otherwise. Setup is at SS and hold at FF, with extracted parasitics and
5% OCV.

==============================  =========================  ===================================  ================
Target                          Limit                      Measured                             Run
==============================  =========================  ===================================  ================
Descriptors a cycle             at least 1.0               1.000                                release-1.1
Lookups a cycle                 at least 4.0               4.000                                release-1.1
Latency, every bank             at most 16, equal          16 on banks 0 to 3, 1,000 lookups    release-1.1
                                                           each, on the final netlists          (workload log)
Setup slack                     0 or more                  bank +32.5, front end +68.5,         release-1.1
                                                           top +123.8 ps
Hold slack                      0 or more                  bank +9.8, front end +9.6,           release-1.1
                                                           top +9.3 ps
Flat timing, func and shift     0 or more                  setup +32.6 ps (SS),                 release-1.1
                                                           hold +23.7 (SS), +9.3 ps (FF)
Static IR drop, partitions      at most 1.0%               bank 0.54%, front end 0.54%          release-1.1
                                                           (worse rail of each)
Static IR drop, top             at most 2.0%               1.56% VDD, 0.79% VSS                 release-1.1
IR drop, levels added           at most 3%                 2.10% VDD, 1.33% VSS                 release-1.1
Utilization at floorplan        bank 54%, front end 52%    54.5%, 52.9%                         release-1.0
Channels between partitions     at most 10 um              3.04 and 2.97 um                     release-1.1
Die                             3:2, at most 61,200 um2    302.13 x 201.42 um, 60,855 um2       release-1.1
SLVT share of cells             at most 32%                bank 2.1%, front end 4.3%, top 3.5%  release-1.1
Routing layers                  partitions M1 to M6,       M2 to M6, M2 to M7; supply on M8     release-1.1
                                top M1 to M7               and M9
Placed cells, bank              about 20,000               19,607 (42,976 with taps and fill)   release-1.1
Placed cells, front end         about 20,000               9,318 (35,476)                       release-1.1
Placed cells, top               about 12,000               10,989 (55,168)                      release-1.1
Placed cells, whole unit        about 112,000              98,735 (262,548)                     release-1.1
SRAM macros as placed           24                         24                                   release-1.1
ECO cells added (bank)          at most 80                 69                                   release-1.1
ECO cells moved or removed      0                          0 in the bank, 0 at the top          release-1.1
ECO nets rerouted (bank)        at most 150                114                                  release-1.1
DRC                             no marker                  0 at every level (sampled windows)   release-1.1
LVS                             clean                      clean at every level (traced)        release-1.1
Coverage, lines and branches    90%                        627 of 627, 213 of 213               release-1.1
Mutants caught (all, control)   26 of 30, 14 of 20         27 of 30, 18 of 20                   release-1.1
Whole sign-off                  SIGNOFF PASS               PASS at every level, own checks      release-1.1
                                                           pass
==============================  =========================  ===================================  ================

Release 1.1 is signed off at commit 35aadbf. Run release-1.1, ``make
signoff`` from a clean checkout of it, gave SIGNOFF PASS for
``rfu_bank_error_index``, ``rfu_frontend`` and ``rfu_top_error_index``, and
every own check passed on the 1.1 layouts (flat timing, scan shift, X after
reset, floorplan targets, the levels' IR sum). ``signoff/pending`` was empty.
Three of 30 mutants at the whole design and two of 20 in control logic
survive, as in 1.0, and run records mutants-2
and mutants-3 say why no port or register shows them. The configurations of release 1.0
were run by name in this release (run record release-1.1), not as one ``make
signoff SIGNOFF_RELEASE=1.0`` with the own checks of 1.0.

The release's own targets:

====================================  =======================================================
Target                                What it does
====================================  =======================================================
``make eco-layout``                   the ECO on the routed 1.0 bank (``tools/README.rst``)
``make eco-report``                   slack of the ECO's changed endpoints before and after
``make eco-start-check``              the rebuilt 1.0 databases against the release hashes
``make eco-sim``                      the patched copy's bench runs in the four-state simulator
====================================  =======================================================

Release 1.0
-----------

Release 1.0 is commit 168f0c9 (run release-1.0). Run release-1.0 rebuilt
every level from a clean checkout of it with ``make signoff``, and every
level then passed the release bars (``signoff run --release``). The run
record gives the verdicts, the own checks and what was not run. Its RTL and
bench stay in ``rtl/`` and ``tb/`` as released.

``doc/layout_top.png`` shows the routed top of run release-1.0, whose layout
release 1.1 keeps, and ``doc/layout_bank.png`` and
``doc/layout_frontend.png`` the routed partitions (``make images``).

Figures are from run release-1.0 at commit 168f0c9 unless the run column
says otherwise. Setup is at SS and hold at FF, with extracted parasitics and
5% OCV.

==============================  =========================  ===================================  ================
Target                          Limit                      Measured                             Run
==============================  =========================  ===================================  ================
Descriptors a cycle             at least 1.0               1.000                                release-1.0
Lookups a cycle                 at least 4.0               4.000                                release-1.0
Latency, every bank             at most 16, equal          16 on banks 0 to 3, 1,000 lookups    release-1.0
                                                           each, on RTL and final netlists      (workload log)
Setup slack                     0 or more                  bank +32.5, front end +68.5,         release-1.0
                                                           top +123.8 ps
Hold slack                      0 or more                  bank +9.8, front end +9.6,           release-1.0
                                                           top +9.3 ps
Flat timing, func and shift     0 or more                  setup +32.6 ps (SS),                 release-1.0
                                                           hold +23.7 (SS), +9.3 ps (FF)
Static IR drop, partitions      at most 1.0%               bank 0.54%, front end 0.54%          release-1.0
                                                           (worse rail of each)
Static IR drop, top             at most 2.0%               1.56% VDD, 0.79% VSS                 release-1.0
IR drop, levels added           at most 3%                 2.10% VDD, 1.33% VSS                 release-1.0
Utilization at floorplan        bank 54%, front end 52%    54.5%, 52.9%                         release-1.0
Channels between partitions     at most 10 um              3.04 and 2.97 um                     release-1.0
Die                             3:2, at most 61,200 um2    302.13 x 201.42 um, 60,855 um2       release-1.0
SLVT share of cells             at most 32%                bank 2.1%, front end 4.3%, top 3.5%  release-1.0
Routing layers                  partitions M1 to M6,       M2 to M6, M2 to M7; supply on M8     release-1.0
                                top M1 to M7               and M9
Placed cells, bank              about 20,000               19,538 (42,927 with taps and fill)   release-1.0
Placed cells, front end         about 20,000               9,318 (35,476)                       release-1.0
Placed cells, top               about 12,000               10,989 (55,168)                      release-1.0
Placed cells, whole unit        about 112,000              98,459 (262,352)                     release-1.0
SRAM macros as placed           24                         24                                   release-1.0
DRC                             no marker                  0 at every level (sampled windows)   release-1.0
LVS                             clean                      clean at every level (traced)        release-1.0
Coverage, lines and branches    90%                        616 of 616, 207 of 207               release-1.0
Mutants caught (all, control)   26 of 30, 14 of 20         27 of 30, 18 of 20                   release-1.0
Whole sign-off                  SIGNOFF PASS               PASS at every level, own checks      release-1.0
                                                           pass
==============================  =========================  ===================================  ================

The design was signed off at commit 168f0c9. Run release-1.0, ``make
signoff`` from a clean checkout of it, gave SIGNOFF PASS for ``rfu_bank``,
``rfu_frontend`` and ``rfu_top``, and every own check passed (flat timing,
scan shift, X after reset, floorplan targets, the levels' IR sum).
``signoff/pending`` was empty. The RTL is frozen at commit be161e8 (plan,
RTL freeze). Three of 30 mutants at the whole design and two of 20 in
control logic survive, and run record mutants-2 says why no port or
register can show them.

Estimates and sampled checks
----------------------------

These hold for every release. The SRAM macros have typical-only timing views
and the specification's power figures, so every figure that rests on them
(timing through an SRAM, power and IR drop) is an estimate. The top is timed
by the partitions' views except in the flat timing check. DRC ran on the
command's sample of windows (at the top of releases 1.0 and 1.1, 131 of
651), and the kit has no LVS deck, so LVS traced the GDS's metal and vias to
the cells' pins without extracting devices.
