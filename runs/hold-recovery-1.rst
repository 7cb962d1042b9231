Hold buffers of release 1.5 (hold-recovery-1)
=============================================

Release 1.5 carries 3,049 hold buffers in the 1.0 GHz part and 3,008 in the
1.1 GHz part, not counting the four copies of the bank. The front end alone
holds 1,760 of its 9,472 standard cells. Release 1.6 should remove them where
they come from, so we sorted every hold buffer of the final netlists by the
pin that its chain ends on, and measured the clock arrivals behind the two
largest groups (descriptor and scan inputs) in flat timing with extracted
parasitics. Every figure below is from the sign-off netlists and SPEF of
both parts, timed flat with each partition's own parasitics.

How the buffers were sorted
---------------------------

The repair names its buffers ``hold<N>``. A chain starts at a hold buffer
with no hold buffer upstream (through buffers) and runs through its hold
buffers, fanning out where they do, to the pins that it ends on. The walk
passes through any other buffer that repair put inside a chain (10 to 40 a
level) without counting it. Each end pin gets one class, and a buffer that
serves several classes is counted once, in the first class of the order of
the tables. Lengths count the hold buffers from the chain's start to the end
pin.

========================  ================================================
Class                     End pin
========================  ================================================
descriptor D              D of a register that a ``desc_*`` port reaches
                          through buffers only
port D                    D of a register that another input port reaches
                          through buffers only
SI                        a scan input
SRAM                      an input of a macro
partition desc pin        at the top, a ``desc_*`` pin of ``u_frontend``
partition pin             at the top, any other partition input
other D                   any other D pin
other                     anything else (scan and clock-gate enables, logic)
========================  ================================================

Placed cells are counted as ``flow/scripts/cell_counts.py`` counts them
(no taps, fill or decaps), less the SRAMs.

Hold buffers by class
---------------------

1.0 GHz part:

========================  ===============  ===============  ===============
Class                     bank             front end        top
========================  ===============  ===============  ===============
descriptor D              0                1,345            0
port D                    218              3                1
SI                        536              380              197
SRAM                      0                2                0
partition desc pin        (none)           (none)           26
partition pin             (none)           (none)           0
other D                   3                30               306
other                     2                0                0
all hold buffers          759              1,760            530
standard cells            19,616           9,472            8,038
share                     3.9%             18.6%            6.6%
========================  ===============  ===============  ===============

1.1 GHz part:

========================  ===============  ===============  ===============
Class                     bank             front end        top
========================  ===============  ===============  ===============
descriptor D              0                1,317            0
port D                    213              3                0
SI                        512              367              125
SRAM                      9                9                0
partition desc pin        (none)           (none)           299
partition pin             (none)           (none)           0
other D                   2                33               116
other                     3                0                0
all hold buffers          739              1,729            540
standard cells            19,299           9,487            8,085
share                     3.8%             18.2%            6.7%
========================  ===============  ===============  ===============

Chain lengths at the end pins (hold buffers: end pins):

============================  ==================================  ==================================
Level and class               1.0 GHz                             1.1 GHz
============================  ==================================  ==================================
front end, descriptor D       3: 36, 4: 97, 5: 153, 6: 14         3: 44, 4: 136, 5: 79, 6: 41
front end, SI                 1: 372, 2: 4                        1: 357, 2: 5
bank, port D                  1: 5, 2: 17, 3: 57, 4: 2            1: 3, 2: 24, 3: 54
bank, SI                      1: 516, 2: 10                       1: 502, 2: 5
top, SI                       1: 164, 2: 13, 3: 1, 4: 1           1: 105, 2: 10
top, partition desc pin       1: 26                               1: 299
top, other D                  1: 106, 2: 70, 3: 20                1: 116
============================  ==================================  ==================================

The descriptor buffers end on the 300 bits that F0 reads (the reserved bits
383:300 reach no register). By register, in the 1.0 GHz part: ``f0_key``
256 bits and 1,167 buffers (4.56 a bit), ``f0_handle`` 32 and 139,
``f0_group`` 10 and 33, ``f0_kind`` 2 and 6. The 1.1 GHz part is alike
(1,159, 115, 35 and 8). At the top, 157 of the 196 other D pins of the
1.0 GHz part take their data from a partition output (the X1 and Y1
registers), and 70 of 116 in the 1.1 GHz part.

Two causes thus make most of the buffers: the descriptor's hold in the front
end (1,345 of the 3,049 buffers of the three netlists of the 1.0 GHz part)
and the scan inputs at every level (1,113 in that part and 1,004 in the
1.1 GHz part, each bank counted once).

The descriptor
--------------

The hold check of a descriptor bit counts from the descriptor's arrival at
the chip's pins, which the constraints tie to the register nearest the mean
clock arrival, taken at its early (derated) arrival. It needs the capture
register's late clock, the 8 ps of uncertainty and the flop's hold time.
At FF, per bit:

====================================================  =================  =================
FF, per descriptor bit                                1.0 GHz            1.1 GHz
====================================================  =================  =================
chip's mean clock arrival (flat timing's port         267.4 ps           248.7 ps
registers)
capture registers' clock arrival                      274.9 to 283.8     259.4 to 270.4
(a) capture clock after the chip's mean               +7.5 to +16.5,     +10.8 to +21.7,
                                                      mean +12.3         mean +15.1
capture clock after the front end's other registers   -1.3 to +7.6,      -2.3 to +8.6,
                                                      mean +3.5          mean +2.0
descriptor at the ports (input delay reference)       239.3 ps           224.8 ps
chip's mean less that reference (OCV of the           28.1 ps            23.9 ps
reference's clock, and its offset from the mean)
(e) uncertainty and hold time, less CRPR              8 + 7.6 ps         8 + 7.7 ps
delay that hold needs from the port                   51.2 to 60.5,      49.4 to 61.5,
                                                      mean 56.0          mean 54.6
strip, port to the first cell in the front end        18.8 ps            31.3 ps
  of it in the top's hold buffers                     1.4 ps             14.8 ps
front end, first cell to D                            77.4 ps            77.8 ps
  of it in the front end's hold buffers               61.2 ps            60.9 ps
path without hold buffers                             33.6 ps            33.4 ps
hold-buffer delay needed (mean)                       22.4 ps            21.2 ps
hold-buffer delay built (mean)                        62.6 ps            75.7 ps
hold slack at the capture registers                   36.7 to 51.6,      47.5 to 64.1,
                                                      mean 40.3          mean 54.4
====================================================  =================  =================

Figures are means over the 301 capture registers (the 300 bits and
``f0_valid``) unless a range is given. Slack distribution at FF, 1.0 GHz
part: 177 registers between 30 and 40 ps, 117 between 40 and 50, 7 between
50 and 60 (worst ``f0_key[140]``, +36.7 ps). 1.1 GHz part: 27, 257 and 17
between 40 and 80 ps (worst ``f0_handle[8]``, +47.5 ps). At SS the same
registers keep +93.1 ps (1.0 GHz, ``f0_valid``) and +131.2 ps (1.1 GHz) at
the least.

So each bit needs about 56 ps at FF, of which (a), the capture clock's
lateness against the chip's mean, is only 12 to 15 ps, and the OCV on the
clock (late capture against the early reference) is 24 to 28 ps. The port
buffer and wire already give about 34 ps, so a bit needs about 22 ps of hold
buffers, under two BUFx2 at about 13.7 ps each. The front end builds 61 ps of
them, 4.5 buffers a bit. The surplus of 40.3 ps is exactly what the front
end's own repair adds on its own side: (b) the -20 ps minimum input delay on
``desc_*`` and (c) its repair margin of 20 ps (``HOLD_SLACK_MARGIN`` in
``flow/rfu_frontend/config_sram_gating.mk`` and ``config_1100mhz.mk``). The
top's own (d) -20 ps on its inputs and (c) margin of 10 ps
(``flow/rfu_top/config.mk``) cost little in the 1.0 GHz part, where the
front end's surplus already covered them and the strip took 26 buffers. In
the 1.1 GHz part the top put one buffer on 299 bits (14.8 ps a bit), which
raises the surplus to 54.4 ps. These reports do not show why the grade's top
repaired where the 1.0 GHz top did not.

As an estimate, a front end that keeps +8 ps of flat hold on the descriptor
(the release's hold target) needs about 30 ps of hold buffers a bit, or
about 2.2 buffers, so about 680 of the 1,345 buffers of the 1.0 GHz part
and about 990 of the 1.1 GHz part's 1,616 (strip included) are not needed.
That takes the margins (b) to (d) to a sum near 8 ps, shared between the two
levels, instead of 40 to 70 ps stacked.

Scan inputs
-----------

The chains are cut along placement bands before the clock tree exists, so
two neighbours in a chain often hang on different leaves. The walk follows
every chain from the QN of one scan flop to the scan input of the next,
through buffers and the inverters that repair put on some QN nets. The arrivals
are flat at FF, with ``scan_en`` left free as in the shift mode so that the
scan inputs' hold checks are timed. "Needed" is the data delay after the
launch clock's early arrival that hold asks for.

======================================  ==============  ==============  ==============
1.0 GHz part, FF                        bank            front end       top
======================================  ==============  ==============  ==============
chains, flops                           2, 3,471        4, 1,534        2, 2,364
clock nets of the chains' flops         197             41              87
consecutive pairs                       3,405           1,500           2,336
pairs on different clock nets           2,332 (68.5%)   465 (31.0%)     706 (30.2%)
with hold buffers, different / same    524 / 0         289 / 83        178 / 0
hold buffers on them, different / same  532 / 0         290 / 83        195 / 0
capture less launch, different nets     -14.7 to +14.8  -7.5 to +7.3    -15.9 to +14.4
needed, different nets (mean, max)      25.7, 44.7      23.6, 33.5      23.4, 48.0
needed, same net (mean, max)            14.1, 17.8      15.3, 19.5      15.1, 17.8
worst slack, different / same           +11.5 / +17.2   +18.1 / +20.8   +14.0 / +19.8
======================================  ==============  ==============  ==============

======================================  ==============  ==============  ==============
1.1 GHz part, FF                        bank            front end       top
======================================  ==============  ==============  ==============
clock nets of the chains' flops         167             43              164
pairs on different clock nets           2,219 (65.2%)   450 (30.0%)     988 (42.3%)
with hold buffers, different / same    505 / 0         324 / 34        114 / 0
hold buffers on them, different / same  508 / 0         326 / 34        124 / 0
capture less launch, different nets     -15.6 to +15.3  -10.1 to +8.9   -22.0 to +16.2
needed, different nets (mean, max)      26.1, 44.5      25.3, 38.2      21.2, 40.6
needed, same net (mean, max)            14.6, 18.0      15.2, 19.3      14.5, 16.8
worst slack, different / same           +10.6 / +13.9   +16.4 / +20.6   +7.3 / +12.4
======================================  ==============  ==============  ==============

The skew between two leaves averages zero, but a pair on one leaf shares
its whole clock path, so the 5% derate cancels (about 37 ps of reconvergence
credit in a 280 ps tree at FF), while a pair on two leaves keeps the derate
of the branches below their common point as well as the skew. A pair on two
leaves therefore needs about 10 ps more after its launch clock, up to 45 ps,
against the 36 to 39 ps that a flop's clock-to-output and a short wire
give. With the bank's and the top's margin of 10 ps, no pair on one leaf got
a buffer. The front end's margin of 20 ps puts 83 buffers on same-leaf pairs
as well. Ordering each band's chain by leaf after the clock tree, or
stitching within leaves, would leave about one crossing per leaf (197, 41
and 87 clock nets against 2,332, 465 and 706 crossings), which should take
most of the 1,017 buffers on pairs with different clock nets of the 1.0 GHz
part away. That is an
estimate, since the new order also changes the wires.

What was not checked
--------------------

The bank's 218 port D buffers (the request registers behind the bank's
``req_*`` pins) and the top's other D buffers on the X1 and Y1 registers are
a third cause, at the partition boundary, whose clock arrivals we did not
measure. The figures of the front end's own flow (its reference and the
budget that its repair saw) were not read back, so the split of the 40.3 ps
surplus into (b) and (c) rests on the settings, not on the front end's own
report. The 1.1 GHz top's scan pairs keep +7.3 ps of hold at FF in the
shift condition, below the 8 ps that the release targets for sign-off hold,
though flat shift timing is not held to that target.

Commands
--------

Each part takes about 10 s (the netlist walk of each level, then one flat
session at SS and one at FF), and writes its logs, one CSV row for each hold
buffer and the scan pairs into ``build/checks/RELEASE/hold``:

::

   make -f tools/checks.mk -f tools/hold_report.mk OWN_RELEASE=1.5 hold-report
   make -f tools/checks.mk -f tools/hold_report.mk OWN_RELEASE=1.5-1100mhz hold-report

The classes, lengths and scan pairs come from ``flow/scripts/hold_buffers.py``
(``buffers_LEVEL.log``), the arrivals and slacks from
``flow/scripts/hold_arrivals.tcl`` (``arrivals_slow.log``,
``arrivals_fast.log``). Lines from the 1.0 GHz part at FF:

::

   hold-arrivals fast: descriptor capture registers, clock arrival: min 274.9, mean 279.7, max 283.8 ps (301)
   hold-arrivals fast:   against the chip's mean 267.4 ps: +7.5 to +16.5 ps, mean +12.3
   hold-arrivals fast: delay that hold needs from the port: min 51.2, mean 56.0, max 60.5 ps (301)
   hold-arrivals fast:   of it in the front end's hold buffers: min 0.0, mean 61.2, max 74.7 ps (301)
   hold-arrivals fast: hold slack at the capture registers: min 36.7, mean 40.3, max 51.6 ps (301)
   hold-buffers bank: 2332 pairs on different clock nets (68.5%), 1073 on the same net
   hold-buffers bank: hold buffers between scan pairs: 532 on pairs with different clock nets, 0 on pairs with the same net, 0 on both
