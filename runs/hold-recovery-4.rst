Balance of the top's tree (hold-recovery-4)
============================================

The first complete tops of release 1.6 read well at the partitions and badly
across them. In flat timing of the 1.0 GHz part the front end's port
registers clocked +31.3 to +45.4 ps after the mean of the port registers at
SS (+8 to +20 ps in 1.5), the top's own from -30.5 to -5.4 ps (-17.6 to
-7.7 ps), and flat hold at FF fell to +5.7 ps once the repair had been told
to leave the top's tree alone. The strip in front of the front end took 340
hold buffers on the descriptor pins.

Causes
------

1. The clock-path limit in the layout flow's constraints. Given it, the tree
   builder aims its leaves at 46.2 ps (its log, "within twice the libraries'
   pace") where it otherwise aims at 37.5 ps. At the top it then built a
   tree of 10 levels where 1.5 had 12, with the top's registers earlier than
   the partitions' clock pins. In the partitions the same aim lengthened the
   front end's latest insertion at SS from 264.5 to 285.6 ps in the 1.0 GHz
   part and from 255.8 to 300.8 ps in the 1.1 GHz part (the timing views'
   ``max_clock_tree_path``).
2. A repeater that the clock transition repair put into one first-level
   branch of the top's tree after it was built (``clkbuf_1_0__f_clk``,
   53.9 ps at SS on placement parasitics), which delayed every register
   behind it against the rest.

Fixes and what each gave
------------------------

============================================  ===========  ===========  ===========  ==========
1.0 GHz top                                   Hold bufs    Strip bufs   Flat hold    Front end
                                                                        FF           skew, SS
============================================  ===========  ===========  ===========  ==========
limit in the top's flow, repair at 50 ps      523          340          (stale)      +45.4 ps
limit in the top's flow, repair at 55 ps      493          359          +5.7 ps      +39.3 ps
no limit in the top's flow, repair at 55 ps   453          320          +13.3 ps     +39.9 ps
as above, a gate's buffer beside the gate     439          327          +13.3 ps     +39.6 ps
============================================  ===========  ===========  ===========  ==========

The top's flow constraints now leave the clock-path limit out (the sign-off
modes keep it, and the repair and the own check hold the tree to it), and
the repair at the top mends only nets over 55 ps. A clock gate's net that
reads over gets a BUFx12f beside the gate for all its loads; halfway to its
loads the repeater left the weak gate driving a long wire, and the gate's
output still read 68.7 ps.

The same change was tried in the partitions: without the limit, the tree
builder hung the front end's SRAM gate buffers on one long first-level net
again (66.9 ps at SS, as in release 1.5), the repair chained six repeaters on
it without mending it, the front end's insertion rose to 395 ps, and the
front end and the top took 1,509 and 1,026 hold buffers. The partitions keep
the limit in their flow constraints.

What stays
----------

The front end's registers still clock later against the port registers'
mean than in 1.5 (+25.5 to +39.6 ps at SS in the 1.0 GHz part, +26.7 to
+41.0 ps in the 1.1 GHz part, against limits of 50 and 45.5 ps), because of
its longer insertion. In the 1.1 GHz part that leaves flat setup at SS at
+0.7 ps, under the plan's +20 ps at the top though over the 0 ps that the
check holds.
