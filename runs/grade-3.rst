Run grade-3: the grade at every level, after the review
=======================================================

Run grade-3 builds every level of the 1.1 GHz grade with the fixes of runs
grade-1 and grade-2 and of the plan's review (design review, rows G-1 to
G-7), at four threads a level:

- the partitions' flow takes ``scan_en`` to arrive with the clock, and the
  grade's ``shift`` mode leaves it free, so sign-off times its paths at 10 ns
  (G-1, G-2);
- the bank's repair keeps a setup margin of 20 ps and the front end's a hold
  margin of 20 ps (causes B and E);
- the scan ports of the partitions are budgeted from the chip's pins, 620 ps
  outside a scan input and 610 ps outside a scan output (G-3);
- the top places every port as in release 1.3's final DEF, and runs the
  global-route step's timing repair before detailed routing without its
  design repair (causes D and F).

Global routing left 4, 67 and 12 tracks of overflow in the bank, the front
end and the top (the 1.0 GHz part's top had 18), and detailed routing ended
clean at every level. Every level signed off in every check but the run
record, which needs the committed figures, and the top's check of its
partitions' verdicts, which follows from theirs:

================  ==========  ==========  ==========  ==========  =========  ===========
Level             Setup SS    Hold FF     Power       IR drop     SLVT       Placed
                  (1.3)       (1.3)       (1.3)       (1.3)       (1.3)      cells
================  ==========  ==========  ==========  ==========  =========  ===========
bank              +61.2 ps    +10.6 ps    56.07 mW    0.56%       3.1%       19,213
                  (+32.6)     (+9.8)      (51.0)      (0.54%)     (2.0%)     (20,036)
front end         +59.5 ps    +10.0 ps    32.63 mW    0.59%       4.1%       9,410
                  (+68.3)     (+9.7)      (29.7)      (0.54%)     (4.2%)     (9,526)
top               +42.3 ps    +10.7 ps    262.6 mW    1.72% VDD,  1.0%       8,361
                  (+123.9)    (+9.3)      (239.3)     0.87% VSS   (3.4%)     (11,223)
                                                      (1.56%,
                                                      0.79%)
================  ==========  ==========  ==========  ==========  =========  ===========

Setup is at 909 ps for the grade and at 1,000 ps for release 1.3. The top's
worst paths are the front end's chain ends to ``scan_out`` in ``func``
(+42.3 ps at ``scan_out[5]``), inside the budgets of the plan. The bank's B1
to B2 path rose from +10.2 to more than +60 ps, and its worst are now the
liveness read from B3 to B4 (+61.2 ps) and a scan input into its first flop
(+62.1 ps). In ``shift`` the top's
report now holds 4,724 lines that name ``scan_en``, where release 1.3's held
19, and the worst shift setup slack is +6,849 ps (front end).

The power and IR figures came out as the plan estimated them before any power
run (56, 33 and 265 mW; 0.60%, 0.60% and 1.73% VDD). The top's IR drop sums
with the partitions' to 2.31% at VDD, inside the 3%. The frozen checks held
every level's ports, pins, pin order and outline to release 1.3's final DEF,
and the partitions' LEF files compared equal to 1.3's in outline and pins.

The own checks on these layouts passed before the run record: flat timing
(with the sign-off parasitics of the partitions and the flow's of the top)
+22.9 ps of setup at SS and +10.6 ps of hold at FF, clock pins at most 44.8 ps
at SS, port registers within 24.8 ps of their mean; scan shift through 14
chains; X after reset; floorplan targets; spare cells (31, 15 and 14
clusters, largest distance 14.74, 15.58 and 26.95 um). DRC ran on the
command's sample of windows (131 of the top's 651), and LVS traced the metal.
