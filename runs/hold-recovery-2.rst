First layouts of release 1.6 (hold-recovery-2)
===============================================

Both parts laid out again at every level with the steps of release 1.6 after
the clock tree (``make part-hold_recovery-layouts`` and
``part-1100mhz_hold_recovery-layouts``), counted with ``make hold-report``
on the layout flow's final netlists and parasitics (no sign-off yet).

Scan order
----------

A bank of each part was laid out first, alone and before the goals of the
plan were written, to try ``flow/scripts/scan_order.tcl``. The chains are
taken apart after the tree and stitched again along the clock nets, with the
same two chains of 1,703 and 1,704 flops in a bank. The neighbour pairs on one
clock net went from 1,073 of 3,405 in release 1.5 to 3,255 (3,237 in the
1.1 GHz bank), and the hold buffers on scan inputs from 536 to 38.

==========================  ==========  ==========  ==========  ==========
Hold buffers                1.0 GHz,    1.0 GHz,    1.1 GHz,    1.1 GHz,
                            1.5         1.6         1.5         1.6
==========================  ==========  ==========  ==========  ==========
bank                        759         298         739         269
of them on scan inputs      536         38          512         (not split)
front end, scan inputs      380         137         367         (not split)
top, scan inputs            197         10          125         20
==========================  ==========  ==========  ==========  ==========

The bank's 209 buffers on the request registers' D pins (218 in 1.5) stay:
they come from the partition's port budget, which this release does not
change.

Descriptor budget
-----------------

The first front end of the 1.0 GHz part took the descriptor at 0 ps, as the
plan first said: 1,036 hold buffers, 843 of them on the descriptor (2.8 a
bit). The review (H-1) showed that 0 ps leaves the worst bits under +8 ps in
flat timing, and the budget became -10 ps:

==========================  ==========  ==========  ==========
Front end, 1.0 GHz part     1.5 (-20)   0 ps        -10 ps
==========================  ==========  ==========  ==========
descriptor D                1,345       843         1,095
scan inputs                 380         138         137
other                       35          55          53
all hold buffers            1,760       1,036       1,285
==========================  ==========  ==========  ==========

The 1.1 GHz front end at -10 ps has 1,338 hold buffers (1,729 in 1.5).

The top's repair then takes back in the strip part of what the front end no
longer builds: its timing views of the front end ask for more at the
descriptor pins, and the top puts a buffer on 243 descriptor bits in the
1.0 GHz part (26 in 1.5) and on 81 in the 1.1 GHz part (299 in 1.5, where the
top's flow took the descriptor 20 ps early). On the descriptor as a whole
(front end and strip) the 1.0 GHz part goes from 1,371 to 1,338 buffers.
Flat timing from the chip's pins reads +31.4 to +46.6 ps of hold at the
capture registers at FF (mean +39.0 ps; +36.7 to +51.6 ps in 1.5): the top's
own timing of the front end's pins, through the front end's views, is about
30 ps more cautious than flat timing, and it is the one that sets the strip.
The top's own sign-off must hold at those pins, so the strip keeps its
buffers.

Early capture trial
-------------------

A step after the tree moved the 300 capture registers of the 1.0 GHz front
end (``f0_key``, ``f0_handle``, ``f0_group``, ``f0_kind``) from their 13
leaves to 13 new leaf buffers of the same cells, each fed from the net before
its leaf's parent. Against the front end's own reference register the
capture clock moved by only 5 ps at FF (``f0_key[0]``: 23.2 ps after the
reference, 28.5 ps in 1.5), because the new leaves hang on weaker level-4
nets. The descriptor's hold buffers fell from 1,095 to 992, and the paths
from F0 into the F1 registers that it feeds directly took 44 more (49 to 93
other D). The step is not kept.

Clock transition
----------------

The tree builder reads the clock-path limit of the constraints (its leaves
aim at about 46 ps), and after the tree the repair found no net over 50 ps in
the 1.0 GHz partitions and one in the 1.1 GHz bank (``clkbuf_leaf_11_clk``,
53.5 ps, BUFx10 to BUFx12f in two rounds). At the top it placed three
repeaters on long first-level nets. The own check then reads at SS at most
47.4 ps in the 1.0 GHz bank, 48.7 ps in its front end, 47.0 and 47.8 ps in
the 1.1 GHz partitions, and the top's worst pin other than the port net under
50 ps. The top's ``clk`` port and root buffer input stay over 60 ps (run
record hold-recovery-3).

What failed on the way
----------------------

- The first top of 1.6 stopped in the repair: a buffer "beside" the clock
  port was asked for, and the port's own pin was taken as a load. The port
  net is now only reported.
- A buffer at the centre of a long net's loads (the first rule for large
  drivers) did not lower their slew, since it drove the same long wires, and
  the rounds chained six buffers on two nets. The rule is now a repeater
  halfway to the loads over the target.
- Hook scripts share one Tcl scope in the flow: the early-capture trial's
  array ``group`` clashed with a variable of the SRAM gates' step.
