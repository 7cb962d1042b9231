Run sram-gating-2: a clock buffer for each group of SRAM gates
==============================================================

Run sram-gating-1 left every SRAM clock gate of a partition on one
first-level clock net that runs along the macro edge, and flat timing read
61.1 to 66.0 ps of slew at the gates' clock pins at SS. Run sram-gating-2
adds a step after the tree in both parts' partitions
(``flow/scripts/cts_sram_gates.tcl``): it finds each gate whose gated clock
reaches an SRAM clock pin through buffers alone, groups the gates that stand
within 15 um of each other, and gives each group a BUFx12 of its own at the
group's centre, on the net that fed it. A bank gets five (one for the member
table and one for each register file's read and write gates) and the front
end four. The repair after the tree then runs as before, and every later
stage of both parts was built again from it, the tops too. The 1.0 GHz
front end keeps the hold margin of 20 ps from run sram-gating-1.

On the flow's placement parasitics the 1.1 GHz bank's gates went from 67 to
74 ps of slew to 16 to 17 ps, and their clock from 108 to 111 ps to 147 to
150 ps after the clock pin, one buffer later. After routing, the SRAM clock
pins of the banks arrive at 198 to 201 ps at SS in the 1.0 GHz part and 202
to 203 ps in the 1.1 GHz part, the registers at 291 to 319 ps and 266 to
292 ps, so the SRAMs keep most of their early clock (``flow/scripts/clock_spread.tcl`` on the flow's
parasitics).

================  ==========  ===========  ============  =============
Level             Overflow    Setup at     Hold buffers  Hold buffers
                  (tracks)    global route after the     in run
                                           tree          sram-gating-1
================  ==========  ===========  ============  =============
bank, 1.0 GHz     7           +82.9 ps     410           458
front end, 1.0    32          +45.8 ps     1,696         1,604
top, 1.0          6           +74.7 ps
bank, 1.1 GHz     1           +36.7 ps     355           375
front end, 1.1    80          +15.3 ps     1,612         1,602
top, 1.1          7           +12.2 ps
================  ==========  ===========  ============  =============

Detailed routing ended with no violation at every level. Flat timing on the
flow's parasitics, before sign-off, read at most 47.8 ps at any clock pin at
SS in the 1.0 GHz part and 46.6 ps in the 1.1 GHz part.

Sign-off
--------

Each level was signed off with ``--record``:

=================  ============  ===========  ==========  ========  =========  ==============
Level              Setup         Hold         Power       IR drop   Placed     Worst SRAM
                                                                    cells      gate enable
=================  ============  ===========  ==========  ========  =========  ==============
bank, 1.0 GHz      +96.6 ps      +11.6 ps     31.49 mW    0.31%     19,616     +250.6 ps,
                                                                               hold +160.3
front end, 1.0     +87.3 ps      +7.3 ps      20.40 mW    0.42%     9,472      +172.1 ps,
                                                                               hold +181.6
bank, 1.1 GHz      +50.6 ps      +10.7 ps     34.54 mW    0.59%     19,299     +239.6 ps,
                                                                               hold +149.9
front end, 1.1     +58.2 ps      +15.4 ps     22.43 mW    0.58%     9,487      +229.1 ps,
                                                                               hold +173.6
=================  ============  ===========  ==========  ========  =========  ==============

The 1.0 GHz front end's hold is again at ``desc_valid`` into ``f0_valid``
(+7.3 ps), under the plan's target of +8 ps though the flow had repaired it
with 20 ps of margin and read +11.6 ps on its own parasitics. The locked
limit is 0, and the path is an input port, so its hold in the chip is the
one of flat timing, through the top's port buffers (below). No third layout
was made for it.
