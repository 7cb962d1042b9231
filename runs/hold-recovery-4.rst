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

The 1.1 GHz part
----------------

With the partitions as above, flat timing of the 1.1 GHz part read -10.3 ps
of setup at SS from ``scan_in[3]`` into the front end's chain head
``u_output.slot_data[36]``: the chip's 400 ps, the top's buffers to the front
end's pin, and three hold buffers that the banks' 10 ps margin on scan inputs
had put there too. Its port registers also clocked +26.7 to +41.0 ps from the
mean at SS (limit 45.5 ps), since the tree builder's 46 ps aim had grown the
front end's latest insertion from 256 to 301 ps. Two changes of the 1.1 GHz
front end followed (commits b1f6173 and a21b82f): its flow keeps the scan
inputs at 0 ps, and it leaves the clock-path limit out. Without the limit the
tree builder hung the SRAM gate buffers on one long first-level net again
(67.0 ps at SS), so the repair was changed as well: four or more far loads
are split in two groups with a repeater each, a repeater's own net is never
mended again, and a large driver with eight loads or more grows instead. The
other levels' layouts came out equal byte for byte.

=============================================  ==========  ==========  ==========  ==========
1.1 GHz part                                   Flat setup  Front end   Front end   Top hold
                                               SS          skew, SS    hold bufs   buffers
=============================================  ==========  ==========  ==========  ==========
first layout (limit, scan margin)              -10.3 ps    +41.6 ps    1,390       214
scan inputs at 0 ps in the front end           -0.3 ps     +34.6 ps    1,338       443
no limit in the front end's flow, new repair   +51.3 ps    +28.4 ps    1,268       266
=============================================  ==========  ==========  ==========  ==========

(the second row on the layout flow's parasitics, the others on sign-off's)

What stays
----------

In the last layout the top's repair put two repeaters on
``clkbuf_2_0__f_clk`` (63.5 ps at SS on placement parasitics), and the port
registers of banks 0 and 2 clock up to +46.2 ps from the mean at SS, against
45.5 ps: the flat check fails on that by 0.7 ps, and the miss stands in
``signoff/pending``. In the 1.0 GHz part the front end's registers clock
+26.4 to +40.5 ps from the mean at SS (limit 50 ps), later than in 1.5, from
the front end's longer insertion.
