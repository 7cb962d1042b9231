Run sram-gating-1: both parts of release 1.5, first layouts and sign-off
========================================================================

Run sram-gating-1 lays out both parts of release 1.5 at every level from
the SRAM gating copy (``make sram-gating-layouts``, four threads a level) and
signs off each level. The 1.0 GHz part uses the settings of release 1.3's
flow and the 1.1 GHz part those of the grade (run grade-3). Synthesis of
the copy gave the same bank netlist as the final patch does, since the
assertions do not reach the netlist.

What failed, and the fixes
--------------------------

The 1.0 GHz top failed global routing on its first try, as the grade's did
in run grade-1. The global-route step's design repair buffered long wires
into and over the new partitions until 44% of the die was over capacity:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The part's top now leaves that repair out and runs its timing repair before
detailed routing (``flow/rfu_top/config_sram_gating.mk``), as the grade's top
does. Sign-off then found no slew, capacitance or fanout violation at the
top.

The first sign-off runs of the four partitions stopped at the design check,
because the bench build of sign-off takes no property with two clocks, and
the wrappers' checks were written as ``@(posedge clk) ... |-> @(negedge clk)``:

.. code-block:: text

   %Error: build/eco/sram_gating/src/rtl/rfu_bucket_ram.sv:63:89: syntax error, unexpected '@', expecting IDENTIFIER-for-type

The checks are now clocked on both edges of ``clk``. With that, one bench run
from a random start failed the write gate's passed check of bank 3 at the
first falling edge, at 1,000 ps, before reset had acted:

.. code-block:: text

   [1000] %Error: rfu_bucket_ram.sv:67: Assertion failed in rfu_tb.dut.u_bank3.u_bucket_ram.g_macro[0].write_clock_passed: 'assert' failed.

The run starts with the gate's latch closed and the clock low, and no event
opens the latch before the first rising edge, so the model of the gate
passes no pulse there although its enable is high. The checks now skip a
rising edge that follows no falling one. The netlists did not change, every
bench run passes in sign-off and in the four-state simulator, and the two bad
copies still fail the checks (138 failures of ``read_clock_passed`` and 3,552
of ``write_clock_blocked``, ``make sram-gating-assert-check``). This also
showed that sign-off's bench build evaluates the assertions, which the plan
had said it did not.

The first front end of the 1.0 GHz part signed off every check but the run
record, with +4.8 ps of hold at FF from ``desc_valid`` to ``f0_valid``, under
the plan's target of +8 ps. It is the path and the overshoot of the grade's
cause E (run grade-1): the hold repair ends near its 10 ps margin on the
global routes and loses about 5 ps after routing. The part's front end now
takes the grade's hold margin of 20 ps, and its second layout signed off at
+11.8 ps. The part's top was laid out again on the new front-end views.

The equivalence check of the missed-access copy stopped before the proof:
its read gates open on ``read_select && !write_select``, another net than the
register files' ``ren_in``, so the copy is refused
(``make sram-gating-equiv-bad`` now passes on that refusal):

.. code-block:: text

   gated.v: \u_bucket_ram.g_macro[0].g_large.u_regfile ren_in is on _03859_, but its gate \u_bucket_ram.g_macro[0].u_read_gate.u_icg opens on _03958_; the proof would not compare that pin

Layouts
-------

Global routing and the clock tree, from the flow's own reports of the final
layouts (the 1.0 GHz front end from its second layout):

================  ==========  ===========  ============  =============
Level             Overflow    Setup at     Hold buffers  Hold buffers
                  (tracks)    global route after the     (release
                                           tree          before)
================  ==========  ===========  ============  =============
bank, 1.0 GHz     1           +83.0 ps     458           352
front end, 1.0    41          +56.5 ps     1,604         1,180
top, 1.0          9           +37.4 ps     337           
bank, 1.1 GHz     3           +32.4 ps     375           357
front end, 1.1    120         +22.6 ps     1,602         1,662
top, 1.1          9           +35.9 ps     46            
================  ==========  ===========  ============  =============

The tops repair hold again before detailed routing, so their counts after
the tree are not totals and are not compared. Detailed routing ended with no
violation at every level. The tree puts one
BUFx12 under each gate, and each SRAM pin keeps the early clock of releases
1.3 and 1.4. In the bank, at SS on the flow's parasitics
(``flow/scripts/clock_spread.tcl``), the SRAM clock pins are clocked 170 to
175 ps after the clock pin (1.1 GHz part 175 to 180 ps), and the registers
299 to 328 ps (274 to 299 ps). Every gate stands within 2.87 um of its SRAM
clock pin in the banks and within 3.87 um in the front ends (own gate check,
limit 10 um).

Sign-off of the partitions
--------------------------

Every partition signed off in every check but the run record, which needs
the committed figures, and then passed with ``--record``, and both tops then
signed off with ``--record``. Setup is at SS and
hold at FF, power at TT on the workload, with the release before in brackets
(1.3 for the 1.0 GHz part, 1.4 for the 1.1 GHz part):

=================  ============  ===========  ==========  ========  =========  ==============
Level              Setup         Hold         Power       IR drop   Placed     Worst SRAM
                                                                    cells      gate enable
=================  ============  ===========  ==========  ========  =========  ==============
bank, 1.0 GHz      +96.2 ps      +8.8 ps      31.48 mW    0.32%     19,660     +296.6 ps,
                   (+32.6)       (+9.8)       (50.99)     (0.54%)   (20,036)   hold +178.3
front end, 1.0     +86.5 ps      +11.8 ps     20.40 mW    0.40%     9,337      +157.6 ps,
                   (+68.3)       (+9.7)       (29.71)     (0.54%)   (9,526)    hold +205.2
bank, 1.1 GHz      +42.1 ps      +11.1 ps     34.48 mW    0.59%     19,340     +182.7 ps,
                   (+61.2)       (+10.6)      (56.07)     (0.56%)   (19,213)   hold +163.7
front end, 1.1     +57.9 ps      +13.3 ps     22.48 mW    0.54%     9,419      +147.2 ps,
                   (+59.5)       (+10.0)      (32.63)     (0.59%)   (9,410)    hold +189.4
top, 1.0 GHz       +54.1 ps      +10.6 ps     151.39 mW   0.96%     8,050
                   (+123.9)      (+9.3)       (239.35)    (1.56%)   (11,223)
top, 1.1 GHz       +81.9 ps      +9.1 ps      165.99 mW   1.06%     7,876
                   (+42.3)       (+10.7)      (262.60)    (1.72%)   (8,361)
=================  ============  ===========  ==========  ========  =========  ==============

The last column is the worst setup slack at SS and hold slack at FF over
the SRAM gates' enables in ``func``, from sign-off's timing tables. Every
level meets its power goal (bank 33.3 and 36.6 mW, front end 21.6 and
23.7 mW, top 160.7 and 176.0 mW). The top's IR drop is that of ``VDD``; the
tops' placed cells count the top's own cells. The bank at 1.1 GHz lost 19 ps of setup against 1.4. Its worst
paths are now the increment of the commit counter (``u_regs.commits``,
+42.1 ps) and the B1 to B2 path of the injection mask (+44.8 ps), which had
+61.2 ps or more in 1.4. Neither touches a gate or an SRAM, so the loss is
the new placement's, and the bank stays above the plan's +15 ps.

Flat timing
-----------

The own flat timing failed in both parts on the clock-pin slew at SS, in
``func`` and ``shift`` alike, where sign-off's clock check (at TT) had passed:

.. code-block:: text

   flat-timing func slow: clock slew u_frontend: 61.1 ps at u_frontend/u_list.g_gate[1].u_gate.u_icg/CLK, 2 of 1518 clock pins over 60 ps
   flat-timing func slow: clock slew u_bank0: 66.0 ps at u_bank0/u_member_ram.u_gate.u_icg/CLK, 9 of 3470 clock pins over 60 ps   (1.1 GHz part)
   flat-timing func slow: clock slew u_frontend: 64.9 ps at u_frontend/u_list.g_gate[1].u_gate.u_icg/CLK, 4 of 1518 clock pins over 60 ps   (1.1 GHz part)

The 1.0 GHz bank read 47.9 ps. Setup and hold in flat timing passed (+54.1
and +28.7 ps at SS, +10.1 ps of hold at FF in the 1.0 GHz part). The tree
builder takes the SRAM gates as ordinary sinks and hangs every gate of a
partition on one first-level net with two branch buffers. That net runs
along the whole macro edge, about 100 um in the bank and 150 um in the front
end, where release 1.3 gave each SRAM clock pin a leaf buffer of its own. On
the flow's placement parasitics the gates of the 1.1 GHz bank already read 67
to 74 ps after the tree. Run sram-gating-2 gives each group of nearby gates a
clock buffer beside it.
