Sharda-RFU plan
===============

Sharda-RFU is the LAG replication and fan-out unit of our 802.1BR
controlling-bridge switch. Each cycle it takes one descriptor with a 256-bit
flow key, finds the descriptor's multicast group in a replication list, and
looks up each of the group's up to four destination LAGs in one of four bank
partitions. A bank keeps the resilient-hash buckets of its 16 LAGs, moves a
flow to a new member only after the flow has been idle for the LAG's drain
interval, and returns the cascade port and E-CID of the chosen member. The top
level carries requests and responses across a 4x4 crossbar and returns one
256-bit result per descriptor, exactly 16 cycles after the descriptor came in.
The chip has four copies of the unit, one for each ingress pipeline.

The kit is ASAP7, the clock is 1.0 GHz at the SS corner (0.63 V, 100 C).
What is seen at the ports and registers is specified in the interface
document (Sharda-RFU interface); this plan explains how the unit is built.

Levels
------

================  ==============  ================================================
Module            Instances       Contents
================  ==============  ================================================
``rfu_top``       1               crossbar, delay matching, configuration
                                  decode, result assembly, top registers
``rfu_frontend``  ``u_frontend``  descriptor input, CRC-32 and CRC-32C,
                                  replication list (4 x ``fakeram_256x128``),
                                  request formation
``rfu_bank``      ``u_bank0`` to  buckets (4 x ``fakeregfile_128x64``), member
                  ``u_bank3``     table (1 x ``fakeram_256x64``), liveness bitmap,
                                  bucket ages, drain intervals, tick counter
================  ==============  ================================================

The bank's size parameter ``BUCKETS_PER_BANK`` lives in the package
``rfu_pkg``, because sign-off refuses a parameter override on a hardened
instance and the front end needs the same value to form bucket indices. Its
accepted values are 512 and 1024. At 512 the kit's ``fakeregfile_64x64``
takes the place of the 128-row macro. 2048 is not planned: the kit has no
256-row 1R1W macro, so a bank would need eight register files and a die taller
than the keep-out position allows.

Pipeline
--------

Every stage below is one register stage and no stage stalls. A descriptor that
arrives in cycle ``c`` has its result in cycle ``c + 16``.

=====  =================  ============================================================
Stage  Where              Work
=====  =================  ============================================================
F0     front end          input register (384 bits and valid)
F1     front end          first half of both CRCs; list read or write issued
                          (group bits 9:8 select the macro, 7:0 the row);
                          front-end registers
F2     front end          second half of both CRCs; list data registered
F3     front end          destinations decoded, bucket indices formed, same-bank
                          conflicts marked, configuration decoded
F4     front end          output registers (``slot_*``, ``meta_*``)
X1     top, corridor      crossbar: each bank takes the slot that names it
X2     top, at each bank  request repeat register beside the bank's pins
B0     bank               request register; bucket read issued
B1     bank               bucket read data (the macro output)
B2     bank               SEC-DED check and correct; index compares with the four
                          updates ahead
B3     bank               bucket update; bank registers and counters
B4     bank               encode; bucket write issued; member table and liveness read
B5     bank               member data; status formed
B6     bank               response register
Y1     top, east          response register
R1     top, east edge     result assembly; top registers; output register
=====  =================  ============================================================

The metadata of each descriptor (handle, kind, group, the hashes or the front
end's read data, slot flags and the top-register access) leaves the front end
at F4 and runs through a delay line of ten stages in the top (X1, X2, seven
beside the bank stages, Y1). The far bank sets the wire lengths, and every
bank gets the same X1, X2 and Y1 stages, so the latency never depends on which
bank answered.

The bucket update
~~~~~~~~~~~~~~~~~

The bucket read-modify-write is why this block exists, so we describe it in
some detail. The bucket is read at the B1 edge and written back from the B4
register at the B5 edge, four cycles later. A second access to the same bucket
within those four cycles would read a stale word, so each access compares its
index in B2 with the updates that will be in B3, B4, B5 and B6 when it reaches
B3, and takes the newest match. A read on the same edge as a write is one of
these matches, so it is forwarded too. Only stages whose will-write bit is set
are matched: a lookup that found an uncorrectable word writes nothing and is
never forwarded.

B3 is the one-cycle loop. It selects the forwarded update or the corrected
read, with its age and ECC status, compares the idle time with the LAG's drain
interval, commits a pending move, selects the member and forms the new
last-hit tick. The compares against the stages ahead are made in B2 and
registered as a one-hot select, so B3 only muxes and compares.

An update in flight carries what a later access must see: the 26 data bits,
the 2-bit age, and the ECC status of the word that memory will hold. For a
lookup or set-pending the status is clean. For a full write with a flip mask
it is the status of the injected word, decoded on the write's own path ahead
of B3. So a forwarded access sees exactly what a read of memory would give,
and the ECC result of the stale word read from memory is ignored whenever a
forward is taken.

The age read is split over two cycles: B1 registers the 64 age bits of the
32-bucket group that the index selects, and the final 32-way select runs
ahead of B2. Every copy of an age steps at an epoch boundary: the array, the
two read copies in B1 and B2, and the four update copies in B3 to B6. The age read in
B0 is therefore still right in B3, even when a boundary falls between.

Pipeline model
~~~~~~~~~~~~~~

We model-checked the bucket pipeline (B0 to B6) in Murphi before trusting its
RTL. ``make model`` runs it outside CI, together with two copies that carry a
deliberate fault (forwarding from B3 to B5 only, and matching without the
will-write bit), which must fail. Every stage moves each cycle and none
stalls. A request may arrive in any cycle (lookup, set pending with force 0 or
1, full write with a clean or an uncorrectable mask, bucket read, or a lookup
of a second bucket), and the tick may advance in any cycle. A reference copy
executes the same requests one at a time, in arrival order.

=========  ===================================================================
Property   Check
=========  ===================================================================
Data       The B3 input of every lookup, set pending and read equals the
           reference's value, age and ECC status.
Order      B4 writes the newest reference value. Memory and the age array
           equal the reference, except for a write that has not landed yet.
Deadlock   From every state the pipeline can drain.
=========  ===================================================================

The model passes with 1,316,820 states in about 80 s. With four requests in
flight it passed once with 13,428,720 states (invariants only, 517 s), which
is over our five-minute limit, so ``make model`` runs the three-request size.

Writing it settled four points, which the RTL follows: every age in flight
steps at an epoch boundary as the array does; a forwarded entry carries its
age and ECC status; a set-pending update keeps the age it read; and a match
ignores the ECC result of the word read from memory. A copy that forwarded
age 0 for set-pending (the wording of the first plan) failed.

The model leaves out:

- more than three requests in B0 to B5 at once;
- data in more than one bucket (the second bucket only sees lookups);
- the 8-bit tick wrap (the tick is kept as ticks elapsed, capped at 2, and an
  epoch is 2 ticks with D = 1), which the bench's drain-interval run covers;
- more than two members, and cancelling a pending move;
- correctable words (flips change only the status);
- reset, the epoch count and the age-3 rule, the member table, liveness,
  registers, counters and responses.

The intended model gave no counterexample. The faulted copies gave five
short sequences, which the bench replays: a set-pending with force followed by
a lookup 1 to 5 cycles later; a full write with a two-bit mask followed by
lookups; a bucket read whose read age crosses an epoch boundary in flight; a
lookup whose update cycle ends on an epoch boundary, read back 2 cycles
later; and set-pending after reset read back 1, 4 and 6 cycles later (age 3).

Clocks, reset and test
----------------------

There is one clock, ``clk``, at 1.0 GHz, with no asynchronous domain. The
modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, 100 MHz).

``rst_n`` is synchronous and active low. Each level registers it twice on
entry, and the top drives the partitions' ``rst_n`` from its own reset
register, so the partitions see it two cycles after the top. The interface
document gives the minimum length (3 cycles), the results that still leave
after ``rst_n`` falls (up to three), the first accepted descriptor (4 cycles
after ``rst_n`` rises) and what software restores.

Every flip-flop is a scan flip-flop (``SDFHx1``, which has only an inverted
output, so the chains invert). Chains are stitched by placement at each level:
two in a bank, four in the front end and two in the top, all brought out to
top ports. Clock gates sit behind ``rfu_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with SE on ``scan_en``. The memory wrappers hold every
macro enable low while ``scan_en`` is high, so shift never touches a memory.

The flow's SDC leaves ``scan_en`` free, because OpenSTA passes no clock edge
through a clock gate whose enable is held at 1, and shift paths behind gates
would then get no hold repair. Sign-off holds ``scan_en`` by case analysis in
each mode.

The kit's Verilog models of the three macros don't match their LEF (the
register file's model is single port) and OR new data into old, so each macro
has a simulation model of our own in ``rtl/models``.

Sizes and floorplan
-------------------

Cell counts
~~~~~~~~~~~

The first synthesis of each level (run synth-1, ``runs/cells.rst``) gave:

================  ======  ==========  ============  ==============
Level             Cells   Area (um2)  Plan (cells)  Note
================  ======  ==========  ============  ==============
``rfu_bank``      17,496  4,126.7     about 20,000  near plan
``rfu_frontend``  6,208   6,528.0     about 20,000  far below
``rfu_top``       5,470   883.0       about 12,000  far below
================  ======  ==========  ============  ==============

Areas include the macros. The bank is near its estimate at
``BUCKETS_PER_BANK`` = 1024, and 512 would take it further away, so 1024
stays. The front end and the top are mostly registers, with the two CRC trees
and the crossbar as their only wide logic, so they come out far below the
plan's estimates. We did not pad them, and the floorplan below is derived
from the real areas. The whole unit is about 82,000 cells before scan and
repair, against the 112,000 of the first estimate.

Partitions
~~~~~~~~~~

Utilization here is standard cells plus macros over the core area, measured
on the synthesized netlist, with each flop counted at the area of the plain
flop that its scan flop replaces.

A bank at 54% of 4,128 um2 needs 7,645 um2 of core. Its height is set first,
at 70.20 um (260 rows, an even count so that the rails of an MX copy match),
which leaves the top a corridor of more than 50 um (54.5 um in the die
below). The width follows: a core of
108.92 x 70.20 um and a die of 111.08 x 72.36 um. The five macros line the
north edge (the edge away from the corridor), the member table and then two
back-to-back pairs of register files, with 14.9 to 22.6 um channels at their
pin sides for hold buffers. Every pin is on the south edge.

The front end stands nearly as tall as the top's core, 197.64 um, and sits
in the middle of its height, on the top's M6 track grid. At 52% of
6,531 um2 it needs 12,560 um2 of core, so its core is 64.26 um wide and its
die 66.42 x 197.64 um. Its four macros stand in two columns of two against the
west edge, pins facing east.

Die
~~~

The die is a 3:2 rectangle (W = 1.5 H). The front end stands full height
near the west edge, because the descriptor enters there and its four 84 um
macros only fit as a stack of two. The monitor keep-out (25 x 25 um) is
centred on the horizontal centre line at 0.3 W, and the front end must end at
least 2 um west of it. With the plan's first estimate of 7,600 um2 for the
front end, and the front end on the die's edge, this gave H = 197 um and
W = 296 um. With the 1.08 um core margin and the 5.4 um buffer strip west of
it, its width must not exceed ``0.3 W - 12.5 - 2 - 6.48 = 0.45 H - 20.98``,
69.66 um at the die below, which its 66.42 um meets.

With the synthesized areas the partitions set the die instead. The die must
also be 3:2 on the placement grid (rows of 0.27 um, sites of 0.054 um), so
H is a multiple of 0.54 um, and it holds a 5.4 um strip of descriptor port
buffers west of the front end (below):

==========================  ========================================  ===============
Size                        Derivation                                Value
==========================  ========================================  ===============
Partitions across the die   1.08 + 5.4 + 66.42 + 2 x 111.078 + 1.08   296.14 um
Die height H                373 x 0.54, the first that leaves         201.42 um
                            channels of about 3 um
Die width W                 1.5 H                                     302.13 um
Die area                    W x H, goal at most 61,200 um2            60,855 um2
Each of the two channels    (302.13 - 296.14) / 2, on the grid        3.04, 2.97 um
Keep-out                    centred at (0.3 W, H / 2)                 78.14 to 103.14 x
                                                                      88.21 to 113.21 um
Front end to keep-out       78.14 - 72.90                             5.24 um
Corridor height             199.26 - 2 x 72.36                        54.54 um
Beside the keep-out         (54.54 - 25) / 2                          14.77 um each side
==========================  ========================================  ===============

The keep-out rule alone would allow a die down to 291.3 um wide (the front
end ending at 72.90 um), so the two banks, not the keep-out, set the width.
The 31 clock, reset and scan pins sit on every M5 track of the channel
between the south banks, so a channel much under 3 um would not hold them.
The 111 sites left over do not split evenly, and the banks stand on the
placement grid, so the channels come out at 3.04 um (front end to the west
banks) and 2.97 um (between the banks), both under the 10 um limit.

Port buffer strip
~~~~~~~~~~~~~~~~~

Every chip port gets a buffer of the top's own, so the chip sees one buffer
input on each pin and the top's timing starts at a cell it owns. The
descriptor pins are on M4 on the west edge, and each of the 385 drives one
buffer in a 5.4 um strip between the die edge and the front end, which drives
the front end's M6 pin a few microns east. The strip has rows over the core's
full height, 3.35 um wide after the 2 um row halo of the front end, with a
tap in each row, and it also takes the hold buffers of the descriptor (see
the descriptor's hold budget below). Its rails reach the grid through M6
straps that run level with the front end's own M6 supply pins, so every M6
track of a descriptor pin stays free, and M7 straps above them.

The reserved descriptor bits 383:300 get a port buffer like the rest. The
ingress parser drives all 384 bits, and the interface only says that they
are ignored, so these pins switch with whatever the parser sends. With a
buffer each pin presents the same load to the chip and meets the port rule of
sign-off, and the front end keeps its full 384-bit descriptor port, which
leaves the bits unread. Leaving them unconnected at the top would have needed
an RTL change after the freeze for a saving of 84 buffers (about 6 um2).

Corridor
~~~~~~~~

The corridor on the centre line holds all top logic and contains the keep-out
at its west mouth. Its height comes from the wires that must pass the
keep-out. The front end sends 244 wires east (120 slot bits and 124 metadata
bits), about half the 480 of the first estimate, because slots 1 to 3 carry
only valid, bank and index. Over the keep-out only M6 runs east-west (390
tracks in 25 um), and over the banks the top has only M7, which runs
north-south. At 54.5 um the corridor keeps about 15 um of every layer on each
side of the keep-out. In the trial's global route 87 nets crossed the keep-out
on M6 (22% of its tracks) and 218 passed beside it, with no overflow (run
trial-1).

Banks
~~~~~

The banks sit in a 2x2 array above and below the corridor, north banks in R0
and south banks mirrored (MX), so every bank's request and response pins face
the corridor. A bank is wider than tall, which uses the width that the front
end leaves and gives the corridor its height. The X2 request registers stand
in a 6 um strip along each bank's pins, the X1 crossbar in a 10 um band just
east of the keep-out, and Y1 and R1 in a 10 um band at the east edge.

Timing budgets
--------------

Setup uncertainty is 30 ps and hold 8 ps, with 5% OCV at every corner and 10%
on the macros, whose timing views are typical only, so every figure that
rests on them is an estimate. The descriptor has 400 ps of input delay and the
result 500 ps of output delay, both against the mean clock arrival. Every
partition port is registered on its side, so F4 to X1, X1 to X2, X2 to B0 and
B6 to Y1 are flop-to-flop paths, and each partition's port budget leaves the
top most of the cycle.

Every SRAM input needs 50 ps of hold (55 ps derated), more than a flop's
clock-to-output at FF, so each macro's pin side keeps room for hold buffers.

Port budgets
~~~~~~~~~~~~

Every partition port is registered on its own side, so each boundary path
splits one cycle (1,000 ps less 30 ps of uncertainty) between the partition
and the top. The partition's side is a flop's clock-to-output (about 70 ps at
SS) and a port buffer, or a buffer and a flop's setup, about 100 to 150 ps.
The top's side carries the wires, at 20 to 30 ps per 100 um plus about 25 ps
per repeater:

====================  ============================================  ==========
Path                  Top's share                                   Estimate
====================  ============================================  ==========
F4 to X1              X1 about 30 um east of the front end, 4:1     170 ps
                      select and its fan-out
B6 to Y1              west bank's response, about 200 um to Y1      180 ps
``rst_n`` to a bank   about 250 um to the far bank                  260 ps
``desc_*``            400 ps outside the chip, a port buffer and    480 ps
                      its hold buffers
X2 to B0              a strip beside the bank's pins                80 ps
====================  ============================================  ==========

Every partition port therefore gets 600 ps of input or output delay (minimum
0), against the mean clock arrival. That leaves a partition 370 ps for about
150 ps of work and the top 570 ps for at most 480 ps. X1 to X2, the 200 um run
to the east banks (about 250 ps), stays inside the top with the whole cycle.
In shift every partition port gets 2,500 ps: the top's 2,000 ps at the chip's
pins and 500 ps for its own wires.

Descriptor hold
~~~~~~~~~~~~~~~

The descriptor's minimum input delay is 0 ps at the chip's pins, against the
chip's mean clock arrival, but the front end's registers are clocked later
than the top's. In run top-4 the latest of them is 28 ps (SS) and 35 ps (FF)
after the top's registers' mean arrival, about 52 and 49 ps with the 5% OCV
derate, and hold needs 8 ps of uncertainty and the flop's hold time on top.
The two levels share that:

- The front end's constraints give ``desc_*`` a minimum input delay of
  -20 ps, so its own repair keeps 20 ps of margin behind its pins.
- The top's repair sees the front end's hold arcs in its timing view and
  delays each descriptor bit in the port buffer strip until they hold. Its
  flow takes every input 20 ps early, so the data reaches the front end's
  pins at least 20 ps later than the arcs need, and the front end's -20 ps
  budget and flat timing keep that margin. The strip took 94 hold buffers
  for this.

The front end thereby keeps most of its 600 ps setup budget on the same
inputs (+68.5 ps of setup slack in run top-4, where the earlier -60 ps had
left it +6.1 ps), and the top's share of the descriptor's budget grows to
about 480 ps at SS, inside its 570 ps.

Power grid
----------

The unit draws about 240 mW in the sustained workload at the typical corner
(0.7 V), the corner of sign-off's IR analysis, so about 340 mA flow in each
rail. Nearly all of it is in the partitions:

================  ========  =======  ====================  ========
Level             Power     Current  SRAM, estimated       IR share
================  ========  =======  ====================  ========
``rfu_bank``      51 mW     73 mA    23 mW (4 x 5 + 3)     1.0%
``rfu_frontend``  30 mW     43 mA    12 mW (4 x 3)         1.0%
``rfu_top``       6 mW      9 mA     none                  2.0%
================  ========  =======  ====================  ========

The SRAM figures are the specification's (3 mW a single-port macro and 5 mW a
1R1W macro at full rate), and the rest comes from each level's own sign-off
run on the workload's activity, so every power and IR figure is an estimate.
The drops add from the chip's bumps down to a partition's cells, so the 3%
of each rail is shared as 1.0% inside a partition and 2.0% at the top.

Partitions
~~~~~~~~~~

Rails on M1 and M2 follow the rows, and M5 straps (0.12 um, in pairs on
5.4 um) cross them. Over the macros M5 stands at 2.16 um, so that each 8.4 um
wide register file has three straps of each net over its M4 supply bars. M6
straps form the supply pins, VDD and VSS alternating 2.7 um apart and placed
symmetrically about the core's horizontal centre line, so that a bank
mirrored about X keeps every pin where the unmirrored copy has one of the
same net. A bank draws 73 mA over 8,000 um2, and the top feeds each of its
pins from above, so the bank's pins are 0.576 um wide. The front end's stay
at 0.288 um, because its descriptor pins use the M6 tracks between them.

Top
~~~

The chip's bumps feed the top's M9 straps. We model them as one 16 um pad a
rail every 50 um in both directions, VDD pads centred from x = 12.5 um and
VSS pads 25 um east of them, in rows at y = 25, 75, 125 and 175 um, each
feeding every M9 strap of its net that it covers, at its centre and 7 um
either side. From M9 the current spreads through M8 and comes down through
M7 to the partitions' M6 pins and to the top's own rails:

======  ================================  ======================================
Layer   Straps                            Where
======  ================================  ======================================
M9      2.0 um, pairs on 6.0 um           whole die, the top's supply pins
M8      2.0 um, pairs on 6.0 um           whole die
M7      0.544 um, pairs on 2.176 um       over every partition
M7      0.544 um, pairs on 5.4 um         corridor, channels and strip
M6      0.288 um, one every 2.7 um        corridor and strip, level with the
                                          front end's M6 pins
M5      0.12 um, pairs on 5.4 um          corridor and strip
M1, M2  rails                             rows of the corridor and strip
======  ================================  ======================================

M8 and M9 are at their widest (2 um, with the 1 um spacing that width needs),
and M7 straps stay under the deck's 0.64 um width limit. The top routes no
signal on M7 over a partition, so M7 stands 2.5 times as dense there as in
the corridor. That brings a via within 1.1 um of any point of a partition's
pins, where the analysis draws each pin's current, and lets M7 carry current
north and south in parallel with M9. The top's M6 straps keep off the
keep-out, the corridor's mouth west of it and a 1.5 um band along the banks'
pin edges, where they would close the way into the request and response
pins.

With this grid the top's own drop was 1.56% on VDD and 0.79% on VSS in a
trial without the front end's power, against 2.69% and 2.48% before (run
records ir-1 and top-4 give the split of the drop and the final figures).

Clock tree
----------

Each level builds its own tree from its clock pin to its flops, clock gates
and SRAM clock pins. At the top the partitions are leaves of the tree, and
the tree builder reaches each partition's ``clk`` pin earlier by the
insertion delay that its timing view gives, so that the partitions' registers
and the top's own registers are clocked at about the same time. The figures
below are from the layouts of run top-4 (the top's flow with each corner
loaded alone):

======================  ========================  ========================
Arrival of the clock    SS                        FF
======================  ========================  ========================
Partitions' ``clk``     204 to 207 ps             109 to 112 ps
Bank registers          120 to 281 ps after pin   70 to 153 ps after pin
Front-end registers     117 to 275 ps after pin   68 to 156 ps after pin
Top registers           446 to 465 ps             224 to 239 ps
======================  ========================  ========================

The top has no delayed branch. The first layouts delayed the top's own
registers by three buffers, because the descriptor pins met the front end with
no cell of the top between them, and the only way left to give the front
end's descriptor inputs more hold was to move the top's mean clock arrival,
the reference of its input delays, later. That put the top's registers about
40 ps after the chip's mean arrival, which is the reference of flat timing,
and the top's own scan input then missed hold flat by 3.7 ps (run top-3).
With the port buffer strip the descriptor's hold is repaired in the strip,
and the delay was removed.

The registers on the top's ports (result and scan) stand within 5.2 ps of
their mean arrival at every corner, against sign-off's 50 ps.

Spread of the bank's clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's tree has 266 buffers and the RTL's 45 clock gates, and it clocks
3,394 registers and 9 SRAM clock pins. The spread of 120 to 281 ps comes from
the SRAM pins alone. Each hangs on a leaf buffer of its own three buffers
below ``clk``, while every register is six or seven buffers down, and the
tree builder did not balance the two (its report at build time gave 151 to
310 ps of latency). The clock gates add nothing, since the registers behind
them arrive with those fed straight from the tree, and place adds nothing,
since each ninth of the core spans the same band. The figures come from the
routed 1.0 bank of run release-1.0 (``make clock-spread``, which runs
``flow/scripts/clock_spread.tcl`` one corner at a time), without the OCV derate
and with ``clk`` driven by a BUFx2 as in the flow. That drive puts them about
7 ps (SS) and 3 ps (FF) later than the timing view's figures for a 0 ps
edge, which the table above quotes.

=================================  =====  =======  ==============  ==============
Sinks                              Count  Buffers  SS, ps          FF, ps
=================================  =====  =======  ==============  ==============
SRAM ``rclk``, ``wclk``, ``clk``   9      3        127 to 144      72 to 82
Registers behind the age gates     2,048  6        251 to 288      135 to 155
Registers behind the liveness,     373    6 or 7   253 to 289      140 to 156
drain and control gates
Registers on the tree              973    7        255 to 282      139 to 154
=================================  =====  =======  ==============  ==============

No repair touched the tree. Every cell on the clock nets carries the tree
builder's name, and the 266 buffers and 45 gates have the same cells and
places after the clock tree step as in the final layout. The early SRAM
clock moves setup slack from the write side to the read side. At SS the read
data into ``b2_read_value`` keeps 275 ps, and the worst SRAM input
(``wen_in`` of the first register file) keeps 31.4 ps.

For hold, the early SRAM pins and the late registers meet on the SRAM read
paths, which launch early and capture late. At FF they see up to 89 ps of
skew and still keep 115.9 ps (member table ``rd_out[28]`` into
``b5_member[28]``) and 142.6 ps (register file ``rd_out`` into
``b2_read_value``), because the member table's clock-to-output delay alone is 196 ps.
These figures rest on the typical-only SRAM views and are estimates. Paths
into the SRAMs capture early and keep at least 57.8 ps. Between registers the
skew is at most 34 ps at FF, and the worst path keeps 9.6 ps
(``u_regs.lookups[3]`` into the scan input of ``u_regs.commits[1]``, a shift
path with no logic between the flops). No endpoint misses hold at FF, and the
worst at SS keeps 23.2 ps.

The flow repairs hold to 10 ps of slack (``HOLD_SLACK_MARGIN``) on top of the
8 ps hold uncertainty, so every path was built to clear the cells' own hold
time by 18 ps under the 5% derate. It inserted 699 hold buffers, 352 after
the tree was built and 347 after global routing. Of these, 438 sit on
register to scan input connections and 209 in front of register D pins, and
226 of them are in the south-west ninth of the core. Another 30 sit on the
member table's read data into ``b5_member``, where the path keeps 116 ps, so
the final timing does not need them. After routing, one endpoint stands
below the 10 ps margin (the 9.6 ps path above) and 543 more stand between
10 and 18 ps. The margin and the uncertainty together are therefore what the
shift paths and the short register paths live on. The clock spread itself
costs hold only on the SRAM read paths, where 196 ps of SRAM delay covers
89 ps of skew.

RTL freeze
----------

The RTL is frozen at the commit "Top RTL: leave the partitions' tied status
bit 2 and slot-0 conflict flag out of the top's registers" (be161e8). Both
partitions had passed a whole sign-off on the RTL before it, which that
commit leaves unchanged, and the top's first whole sign-off asked for that
change. From here an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.


Release 1.1: error index ECO
----------------------------

Release 1.1 adds one read-only bank register, the error index at address 11
(see the interface specification, Bank registers). Software that scrubs the
buckets reads it to find the bucket behind an uncorrectable error. The change
is made as an ECO on the routed 1.0 bank, so the RTL, constraints and layout
scripts of release 1.0 stay as they are and still rebuild the 1.0 databases.

Logic
~~~~~

The register sits in ``rfu_bank_regs`` beside the uncorrectable counter and
is written in B3, in the cycle in which that counter counts. It is 12 flops:
valid, more and a 10-bit index. Its enable is ``uncorrectable``, the signal
that also feeds the counter and the ``b3_ecc_error`` register, and its index
is ``b2_index``. Its clear is the counter's clear (a register write to
address 8) or reset. A clear and a capture are never in one cycle, because
B3 holds one operation at a time. The read mux gains address 11, which in
1.0 fell to the default of 0.

The patch to the RTL, the testbench and the reference model is in
``eco/error_index/``. ``make`` applies it to a copy in
``build/eco/error_index/src`` and runs the bench, coverage and mutants there.
Synthesis of the patched RTL is the reference for the equivalence check of
the changed bank and gives the names of the new registers.

Layout
~~~~~~

The ECO script starts from the bank's final 1.0 database and changes it as
follows.

1. The new logic comes from synthesis of a small patch module written
   against the nets of the 1.0 netlist. Its inputs are the D net of
   ``b3_ecc_error`` (which carries ``uncorrectable``), the inverted outputs of
   ``b2_valid``, ``b2_op`` and ``b2_index`` (the scan flops have only QN),
   the inverted output of the reset pipe and the D nets of the twelve
   ``b3_payload`` bits that the register feeds (31, 30 and 9:0). Its outputs
   drive those D pins: each old D net is ORed with the register bit when the
   operation is a register read of address 11. Equivalence with synthesis of
   the patched RTL then covers the patch module and its connections.
2. Every input is taken from the copy of its net nearest to the register
   block, following buffers and inverters of the 1.0 netlist with the
   polarity counted, so no long wire is added to a loaded net. The
   ``uncorrectable`` net gets one buffer of its own, so the one-cycle update
   loop sees a single added input pin.
3. New cells are placed in free sites by the register block and legalized
   with every 1.0 cell locked. Each starts at the centre of the 1.0 pins it
   connects to, except the twelve gates that drive a ``b3_payload`` D pin,
   which start beside that flop so that its 1.0 D net stays short. Filler
   and decap cells are taken out first and filled in again after.
4. The flops become ``SDFHx1`` scan flops, named as synthesis of the patched
   RTL names them. Each is clocked from the leaf net of the uncorrectable
   counter's flop nearest to it, and the twelve are stitched QN to SI as one
   run into the chain link between two register-block flops that passes
   nearest, preferably flops on the same leaves. Every scan cell inverts, so
   twelve more leave the chain's polarity as it was.
5. Only the new nets and the nets whose pins changed lose their wires and are
   routed again, by incremental global routing and then detailed routing.
   Repair, if any is needed, is limited to the new nets. Fill, GDS and the
   bank's views (LEF, and slow, fast and typical Liberty, each corner in a
   session of its own) follow.

The bank's pins and outline do not change, so the top keeps its netlist,
placement and wiring. Only its merged GDS and the bank's views change.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The capture enable is not on the one-cycle loop. It is the D net of
``b3_ecc_error``, which has about 390 ps of setup slack at SS in the 1.0
layout, and it passes a buffer and two or three gates to the new flops' D
pins. The read path puts one gate behind the D net of each of the twelve
``b3_payload`` bits, whose 1.0 slack is 170 to 340 ps, so those bits lose
some tens of picoseconds and keep well over 100 ps. We expect the worst
setup slack of the bank (+32.5 ps at 1.0, on a path that the ECO does not
touch) to stay within a few picoseconds. The new flops load one or more of
the counter's clock leaves, which makes those leaves' other sinks a few
picoseconds later, so the hold of shift paths into them falls by as much.
Every new D path starts at a flop and passes at least two gates, so hold is
expected to need no buffer. The run record gives the slack of the changed
paths before and after.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

These are estimates, written before the first run, and they are the goals of
the frozen check in the changed bank's sign-off configuration.

=================  ================================================  ========
Figure             Estimate                                          Goal
=================  ================================================  ========
cells_added        12 flops, about 40 gates, a few buffers           80 at most
cells_removed      none                                              0
cells_moved        none                                              0
cells_resized      none                                              0
nets_rerouted      about 60 new nets, 12 D nets, about 20 tapped     150 at most
                   nets, the clock leaf, the scan enable and the
                   chain link
=================  ================================================  ========

Synthesis of the patch logic later gave 56 gates beside the 12 flops, so
with the buffer on ``uncorrectable`` the ECO adds 69 cells, still within the
goal. The estimate of about 40 gates had left out the inverters that the
QN-only flops and the inverted inputs need.


Release 1.2: spare cells
------------------------

Release 1.1 has no spare cells, so once its base layers are made, any fix
needs new masks for every layer. Release 1.2 puts clusters of spare cells
into free sites of the routed 1.1 layout of the bank, the front end and the
top, so that a later fix can be made by changing metal and vias only. No 1.1
cell moves, so timing, pins and outlines stay as they were signed off, and
the top's layout does not change around the partitions.

Cluster
~~~~~~~

A usual metal fix needs a few gates and perhaps a flop, for example a missed
qualifier on an enable (an AND-OR and an inverter), a pipeline bit that
needs one more register, or a polarity fix. A cluster therefore holds one or
two of each function that such fixes are built from, all RVT at small drive,
like the rest of the logic:

=============  ==========================  =====  ===========
Kind           Cell                        Count  Width (um)
=============  ==========================  =====  ===========
``sdff``       ``SDFHx1_ASAP7_75t_R``      2      1.350
``inv``        ``INVx1_ASAP7_75t_R``       2      0.162
``nand2``      ``NAND2x1_ASAP7_75t_R``     2      0.324
``nor2``       ``NOR2x1_ASAP7_75t_R``      2      0.324
``aoi21``      ``AOI21x1_ASAP7_75t_R``     1      0.432
``oai21``      ``OAI21x1_ASAP7_75t_R``     1      0.432
``xnor2``      ``XNOR2x1_ASAP7_75t_R``     1      0.648
``buf``        ``BUFx2_ASAP7_75t_R``       1      0.270
``tielo``      ``TIELOx1_ASAP7_75t_R``     1      0.162
=============  ==========================  =====  ===========

That is 12 spare cells and one tie cell, 6.26 um of row (1.69 um2). The flop
is the scan flop that every register of the design uses, so a spare flop can
take a functional register's place and later join a chain. The cells are the
x1 sizes rather than the ``xp`` ones, because synthesis keeps ``xp`` cells out
of the design and we want spares that the router already reaches well. (The
layout's repair steps do use them: the 1.2 bank holds 466, most of them
``INVxp33``.) A
NAND2 or NOR2 with its inputs joined also serves as an inverter, and the
XNOR2 with an inverter gives an XOR. The cluster has only a tie-low cell, so
a constant 1 is taken from a NAND2 or an inverter with its input on the tie
net.

Count
~~~~~

Each level gets spares for about 2% of its placed cells, the usual amount
for a block that is expected to need only small fixes. That gives every level
at least 16 clusters (32 flops and 160 gates), many times a fix of a few
gates, and at 1.69 um2 a cluster it adds well under one point of
utilization, which the routed layouts have to spare. For scale, the error
index ECO (12 flops, 25 inverters and 31 complex gates such as AO21 and
AO32) would take about 130 spare gates once each complex gate is built from
the cluster's cells, the gates of about 13 clusters. The bank's 33 clusters
could carry such a change two and a half times, the front end's and the
top's about once. The count of clusters is the placed cell count of release
1.1 (standard cells without fill, taps or macros) times 2%, divided by the
12 spare cells of a cluster and rounded to the nearest whole number:

================  ============  ========  ===========  =======  ===========
Level             Placed cells  Clusters  Cells added  Area     Utilization
================  ============  ========  ===========  =======  ===========
``rfu_bank``      19,602        33        429          55.8     +0.7 point
``rfu_frontend``  9,314         16        208          27.1     +0.2 point
``rfu_top``       10,989        18        234          30.4     +0.2 point
================  ============  ========  ===========  =======  ===========

Areas are in um2, and utilization is counted over each level's core (the
top's over its core less the partitions). The four banks are copies, so the
unit gets 132 bank clusters in all.

Placement
~~~~~~~~~

The clusters are spread in proportion to the registers, because a fix most
often changes what a register takes in or holds. The cluster centres are
found by k-medians over the register positions (Manhattan distance), started
from the register nearest the mean position and then each register farthest
from the centres chosen so far, so that isolated register groups get a
cluster too. Thirty rounds settle the centres, and the result depends only on
the layout. Clock gates are not counted as registers.

Spares never stand where the layout needs its room:

- within 3 um of an SRAM macro, where the macro's M4 pins are reached and the
  hold buffers of its inputs stand;
- within 2 um of a partition's core edge, where its pins are reached;
- at the top, anywhere outside the corridor (the port-buffer strip and the
  channels between the partitions), in the monitor keep-out and 2 um around
  it, and in the fences of the request registers, the crossbar and the
  result registers, which are the most crowded rows of the top.

A centre that falls into such an area is moved to the nearest point outside
it. The cells of a cluster start side by side at the centre, and are
legalized into free sites with every 1.1 cell locked and the areas above
covered by placement blockages for the duration. Filler and decap cells are
taken out first and put back after.

The first run of this rule (spares-1 in the run record) met the distance
targets but rerouted 67 nets in the front end against the goal of 48: the
legalizer spread each cluster over six to ten rows of crowded sites, and its
tie net moved the 1.1 wires around them. The rule is therefore refined as
follows, with the same counts, kept areas and targets:

1. The free room is listed as row segments: each row less its cells and the
   kept areas.
2. Each k-medians centre goes to the nearest segment that takes the
   cluster's two flops side by side (2.7 um).
3. Where a register is then farther than the distance target minus 2 um from
   every such place, the cluster whose move lowers the largest distance most
   goes to the room nearest that register. This repeats while a move helps,
   up to as many moves as there are clusters.
4. The two flops stand abutted there, and the eleven gates and the tie cell
   stand abutted in the nearest segment that takes them all (3.6 um), with
   the tie cell in the middle. Legalization with every 1.1 cell locked then
   only confirms the sites.

A cluster then stands in open room in two rows or two nearby places, and
its tie net stays short. Where the gates find no room near the flops, they
stand farther off: in run spares-2 the largest distance between a cluster's
flops and its tie cell was 20.8 um in the bank, 13.7 um in the front end and
3.2 um at the top.

The placement target is the largest Manhattan distance from any register to
the nearest cluster that still has a free spare flop, measured on the final
layout between cell centres. It is 20 um in each partition and 30 um at the
top. At 20 um a spare flop wired into a register's neighbourhood takes up to
about 40 um of new wire, about 7 fF, which adds about 50 ps at SS to an
``SDFHx1`` output, so a run over 20 um is driven through the cluster's
buffer. The top's registers lie along 220 um of corridor, with a few
isolated groups at the corridor's ends and beside the keep-out, so it gets
30 um. Estimated on the 1.1 layouts with the first rule above, the largest
distance is about 13 um in the bank, 16 um in the front end and 27 um at the
top.

Inputs, clock and scan
~~~~~~~~~~~~~~~~~~~~~~

Every input of every spare cell is tied low through its cluster's tie cell:
the data, scan input, scan enable and clock pins of the flops included. No
spare input floats, and no spare is driven from a functional net or from the
rail directly. The tie cell drives 27 input pins, 23 fF at SS and about 25 to
28 fF with its net, and it has no timing arc or capacitance limit in the
library, since its output only holds a level. Neither the library nor the
SDC limits fanout. The spare outputs are left open, so a spare loads no
functional net and adds no path to time. Every spare cell and tie net is
marked do-not-touch in the database, so that a later repair step cannot
resize or remove an unloaded spare.

The spare flops do not join a scan chain. A chain through them would change
the 1.1 chains and their lengths, reroute 1.1 scan nets in every region, and
a flop with its clock tied could not shift anyway. A fix that uses a spare
flop connects its clock to the nearest leaf of the clock tree, its scan
input and output into the chain link beside it, and its scan enable to the
nearest copy of ``scan_en``, as the error index ECO did. Because every spare
clock pin is tied and not on the tree, the clock tree keeps its cells, their
places and its sinks. The router can still move a clock wire that runs over
a cluster, as it moves any neighbour, and sign-off's hold at FF covers that.
Our scan shift check accepts a spare flop off the chains only when its D, SI,
SE and CLK pins are all on its own cluster's tie net. Sign-off's frozen check
counts every added flop as a change of the clock tree, whatever its clock, so
the configurations list the spare flops there with this reason.

Routing
~~~~~~~

Only the tie nets are new. They are routed by incremental global routing and
then detailed routing, each within its cluster's few microns, on the level's
own layers from M2 up, in practice M2 and M3. Every 1.1 wire stays as it is
unless the router has to move a neighbour to make room. We expect at most two
such neighbours a cluster.

Names
~~~~~

Every spare cell is named ``spare_<level>_c<cluster>_<kind>_<n>``, with the
level ``bank``, ``frontend`` or ``top``, the cluster number in two digits
from 00, the kind from the table above and ``n`` counting from 0 in the
cluster (``spare_bank_c07_nand2_1``). The tie cell is
``spare_<level>_c<cluster>_tielo_0`` and its net
``spare_<level>_c<cluster>_tie``. A later ECO finds the free spares of a kind
near a point by a name match on the database, and a spare in use is one
whose output is on a net.

Effect on timing and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

No 1.1 path gains a pin, so setup and hold change only where the router moves
a neighbouring wire, by a few picoseconds at most. The record's tolerance
applies to the worst slack of every mode and corner. By the library's
state-independent leakage figures, a cluster leaks about 1.6 nW at the
typical corner, about 54 nW for the bank's 33, against the bank's 51 mW, so
the power and IR figures of 1.1 stay as they were at their printed
resolution.

Checks
~~~~~~

A short script of our own reads each level's final DEF, lists the spare cells
(name, cell, cluster, centre) for the hand-off, and measures the distance
target. It fails where the target is missed, where a spare input is on no net
or on a net that its own cluster's tie cell does not drive, where a tie net
reaches anything but its cluster's spare inputs, where a spare output drives
anything, and where a cluster differs from the table above. A later ECO that
uses spares will change this rule, so that a spare whose output is on a net
counts as used and must have no input left on the tie net. The bank, front
end and top of release 1.2 are signed off under configurations of their own
with a frozen table against the 1.1 final layout: ports, pins, pin order,
outline, placement and clock tree kept.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

These are written before the first run and are the goals of the frozen
check in each level's configuration.

================  ===========  =============  =============  ==============
Level             cells_added  cells_moved,   nets_rerouted  Distance
                                removed,
                                resized
================  ===========  =============  =============  ==============
``rfu_bank``      429 at most  0              99 at most     20 um at most
``rfu_frontend``  208 at most  0              48 at most     20 um at most
``rfu_top``       234 at most  0              54 at most     30 um at most
================  ===========  =============  =============  ==============

The rerouted nets are the clusters' tie nets and up to two neighbours a
cluster. The partitions' LEF pins and outlines must equal release 1.1's.


Release 1.3: error source, a metal-only ECO
-------------------------------------------

The error index register tells scrubbing software which bucket holds an
uncorrectable word, but not whether traffic met it. Release 1.3 adds bit 29
(``lookup``) to the register (interface specification, Error index): 1 when
the captured access was a lookup, 0 for a set pending or a bucket read. The
change is made from the bank's spare cells with metal and vias only, so the
bank's base layers stay exactly those of release 1.2, fillers and decaps
included. It is the block's first metal-only fix, and later ones follow the
same steps. The front end and the top do not change, apart from the top's
merged GDS.

RTL of the change
~~~~~~~~~~~~~~~~~

The patch in ``eco/error_source/`` applies after the error index patches to
a copy of the released sources, as in release 1.1. ``rfu_bank`` gives
``rfu_bank_regs`` the input ``access_lookup`` (``b2_op == OP_LOOKUP``),
which stands beside ``access_index`` in the capture cycle, and
``rfu_bank_regs`` gains the register ``error_lookup``. It is cleared with
``error_valid``, ``error_more`` and ``error_index`` (reset or a write to
register 8) and loads exactly when ``error_index`` loads, so its next state
is

``error_lookup' = keep & (load ? access_lookup : error_lookup)``

where ``keep`` is neither reset nor clear and ``load`` is ``uncorrectable``
while ``error_valid`` is 0. The read of address 11 puts it on bit 29.
Synthesis of the patched RTL is the reference of the equivalence check.

Nets that the change taps
~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal that the new logic needs already exists as a net of the release
1.2 bank, in the error index logic that the 1.1 ECO added by the register
block, except the operation code:

====================  ==============================  ==========================
Meaning               Net of release 1.2              Driver
====================  ==============================  ==========================
``keep``              ``eco_error_index_035``         ``AOI21x1`` of reset and
                                                      clear
``!load``             ``eco_error_index_036``         ``NAND2x1`` of
                                                      ``uncorrectable`` and
                                                      ``!error_valid``
``keep & load``       ``eco_error_index_038``         ``AND3x1``, the index
                                                      flops' load term
read of address 11    ``eco_error_index_020``         ``AND2x2``, the read
                                                      select of bits 31, 30
                                                      and 9:0
lookup in stage B2    ``b2_op[1]`` QN                 the ``SDFHx1`` of
                                                      ``b2_op[1]``
bit 29 of the read    D net of ``b3_payload[29]``     ``INVxp33`` of the 1.0
                                                      read mux
====================  ==============================  ==========================

The operation code needs no decode. An access that returns ``ecc_error`` is
a lookup (0), a set pending (2) or a bucket read (3), because only those read
a bucket, so under ``load`` the access is a lookup exactly when ``b2_op[1]``
is 0, which is its flop's QN. Equivalence proves this across the
``uncorrectable`` cone, which holds the same decode of ``b2_op``. The 1.1 ECO
already taps that QN net for its own decode. The script checks each tapped
net by its driver's cell and pins before it connects anything, so a net name
that no longer means what the table says stops the run.

Gates from the spares
~~~~~~~~~~~~~~~~~~~~~

The scan flops give only QN, so the new flop holds ``error_lookup`` and
gives ``!error_lookup``. Written with the spare kinds, the next state is

``D = OAI21(A1 = NAND2(keep, !load), A2 = QN, B = NAND2(keep & load, lookup))``

which is ``(keep & !load & error_lookup) | (keep & load & lookup)``. Bit 29
of the read becomes ``old | (select & error_lookup)``, an ``AOI21`` and an
inverter behind an inverter of QN. Seven spares from two clusters serve:
cluster 14, whose gates stand beside the register block, makes the next
state, and cluster 8, between the register block and ``b3_payload[29]``,
gives the flop and the read path.

==========================  ======================================  =============
Spare                       Connection                              Output net
==========================  ======================================  =============
``spare_bank_c14_nand2_0``  A ``keep``, B ``!load``                 hold, low
                                                                    active
``spare_bank_c14_nand2_1``  A ``keep & load``, B ``b2_op[1]`` QN    capture of a
                                                                    lookup, low
                                                                    active
``spare_bank_c14_oai21_0``  A1 hold, A2 flop QN, B capture          flop D
``spare_bank_c08_sdff_0``   D, CLK leaf, SE ``scan_en``, SI chain   QN
``spare_bank_c08_inv_0``    A flop QN                               ``error_lookup``
``spare_bank_c08_aoi21_0``  A1 read select, A2 ``error_lookup``,    bit 29, low
                            B old bit 29                            active
``spare_bank_c08_inv_1``    A bit 29 low active                     D of
                                                                    ``b3_payload[29]``
==========================  ======================================  =============

Cluster 14's flops and its other seven gates, and cluster 8's second flop and
other seven gates, stay free and tied. Cluster 8 keeps a free spare flop, so
the distance target of release 1.2 is unchanged. Cluster 8's flop stands at
(31.3, 39.2) um, about 6 um from the register block, cluster 14's gates at
y = 30.5 um beside it and cluster 8's gates at y = 43.7 um, about 7 um from
``b3_payload[29]``. The new nets are therefore under 20 um each; the
longest, the flop's QN to the ``OAI21``, the inverter and the next scan
input, routes to about 18 um. Names are
the spares' own: an instance name is part of the base layers' netlist, and
a rename would count as a removed and an added cell. The new nets are named
``eco_error_source_*``.

Clock, scan enable and chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new flop's clock pin moves from its tie net to the leaf net of the
nearest error index flop, so it shares a leaf with the registers that decide
its load and the tree gains one sink. One more pin of about 0.6 fF and a few
microns of wire on a leaf make that leaf's sinks 1 to 2 ps later, which moves
setup and hold of paths into and out of them by as much; the leaf buffer,
its place and the rest of the tree stay as they are. This leaf already has
the bank's slowest clock edge, 47.4 ps at ``error_index[9]`` at the typical
corner in release 1.2, and the new sink at its far end is expected near
51 ps, within the limit of 60 ps. The frozen check counts
the new sink as a change of the clock tree, so the bank's configuration
lists this flop there with its reason.

The scan enable comes from the copy of the ``scan_en`` tree nearest the
flop, as in the 1.1 ECO. The flop joins the chain at the link (a QN to SI
net) between two register-block flops on its own leaf that passes nearest to
it, so the shift paths in and out see no skew and the new register is
tested. That link is the one from ``error_index[0]`` to ``error_index[9]``
in chain 0, where the 1.1 ECO put the error index flops, so the new flop
becomes cell 1,652 of the chain and the 58 cells after it move by one. The
chain grows from 1,709 to 1,710 flops and, since every scan flop inverts, no
longer inverts. At the top, bank ``b``'s chain 0 is top chain ``6 + 2b``, so
top chains 6, 8, 10 and 12 grow to 1,710 and no longer invert. The chip's
test team gets the new length, polarity and order of those four chains with
the hand-off, and their patterns must be generated again.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

Estimated before the first run from the release 1.2 layout with the flow's
parasitics (SS setup, FF hold):

============================  ==============  =================================
Path                          1.2 slack       Expected after
============================  ==============  =================================
into ``b3_payload[29]`` D     +201 ps         about +109 ps: the worst path
                                              starts at ``b2_op[1]``, so the
                                              tap on its QN (+8 ps), the
                                              ``INVxp33`` driver's 1.1 fF more
                                              (+20 ps), the ``AOI21`` and the
                                              inverter (+62 ps) add up
into the new flop's D         (new)           about +140 ps, like the index
                                              flops' +163 to +170 ps, with a
                                              ``NAND2`` and an ``OAI21`` in
                                              place of an ``AO32``
read of bit 29                (new)           over +500 ps
through ``b2_op[1]`` QN       +92 ps          about +75 ps: the ``SDFHx1`` QN
                                              gets a seventh load and about 5 um
                                              of wire, 1.5 fF on 7.9 fF
hold into the new flop        (new)           about +48 ps, from ``b2_op[1]``,
                                              whose leaf is earlier; its own
                                              QN loop gives +55 ps
hold into ``b3_payload[29]``  +80 ps          about +74 ps: the new flop's
                                              path through three gates is
                                              shorter than the read mux
============================  ==============  =================================

The first estimates, +110 to +140 ps into ``b3_payload[29]`` and a higher
hold there, took the three changes on that path one at a time; the review
(design review, error source) worked them on the layout. The worst paths of
the bank (+32.6 ps setup, +9.8 ps hold at sign-off) do not pass these nets,
so both should stay within a few picoseconds. Should a new
path miss hold, a spare buffer of a nearby cluster goes in front of the D
pin. A metal-only fix adds no cell, and no cell is resized to pass.

Layout
~~~~~~

A script on the bank's routed 1.2 database finds the spares and the tapped
nets by name, checks them, takes the used inputs off their tie nets, makes
the connections of the tables above and destroys the wires of every net
whose pins changed. Incremental global routing and then detailed routing
route only those nets and the new ones. No cell is added, moved, resized or
removed, and the fillers and decaps stay in place, so the run never calls
the placer or the filler. The bank's GDS, its LEF (which must equal release
1.2's byte for byte) and its slow, fast and typical Liberty follow, each
corner in a session of its own. The masks that change are found by comparing
the 1.2 and 1.3 GDS layer by layer. Only V1 to V5 and M2 to M6 may differ:
every moved pin changes a V1 cut, and three of the rerouted nets already run
on M6. A difference below V1 would mean a changed cell.

The spares and tie nets are do-not-touch in the 1.2 database, which refuses
any change of their pins, so the script clears the mark on the seven used
spares and the two tie nets for the edit and sets it again after it.

Checks
~~~~~~

The spare-cell check gains the rule for a used spare: a spare whose output
drives a net is used and must have no input left on a tie net, and a free
spare keeps every input on its own cluster's tie net. The list in the
hand-off marks each spare free or used, with the net that a used one drives,
and the check fails unless each level uses as many spares as its release
plans (7 in the bank of release 1.3, none elsewhere). The rule leaves no way
to take a constant from the tie net for a used spare, which release 1.2
offered: release 1.3 needs none, and a later fix that does must change the
rule first. Release 1.4 changes it: each release lists its used spares
(``eco/error_source/used_spares.csv`` for 1.3), and an input of a used spare
may stay on its cluster's tie net, as a constant 0, only where that list
names it.

The scan shift check sees the new flop as a chain member. The bank's
configuration keeps ports, pins, pin order, outline, placement and base
layers against the 1.2 final layout, and the clock tree but for the new
flop. The top's configuration reads the 1.3 bank's views and GDS, and its
own layout is that of release 1.2.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Written before the first run, these are the goals of the frozen check:

================  ===========================================  ==========
Figure            Estimate                                     Goal
================  ===========================================  ==========
spares used       7: one flop, two inverters, two ``NAND2``,   7
                  an ``AOI21`` and an ``OAI21``
cells_added       none                                         0
cells_removed,    none                                         0
moved, resized
nets_rerouted     7 new nets; 6 tapped nets; the chain link;   30 at most
                  two tie nets; the clock leaf; the scan
                  enable copy; up to 10 neighbours
worst setup       +32.6 ps in 1.2, on a path the ECO does      +30 ps at
                  not touch                                    least
worst hold        +9.8 ps in 1.2                               +9 ps at
                                                               least
================  ===========================================  ==========

At the top, nothing is rerouted and the bank's pins are those of 1.2.

Release 1.4: the 1.1 GHz grade
------------------------------

The chip's faster bin runs its ingress pipelines at 1.1 GHz and needs a part
of this unit that takes 1.1 G descriptors a second. Release 1.4 is that part:
the function of release 1.3 laid out again at every level for a 909 ps clock,
closed at SS, 0.63 V, 100 C like the 1.0 GHz part. It drops in where the
1.0 GHz part sits, with the same outlines, pin places, port sides and
keep-out, one descriptor and four lookups a cycle, and 16 cycles of latency
on every bank. The 1.0 GHz part stays release 1.3.

The grade is a setting of the same flow, not a copy of it. ``make
GRADE=1100mhz`` builds every level from the grade's design descriptions
(``designs/*_1100mhz.json``), constraints (``constraints/*_1100mhz.*.sdc``)
and layout settings (``flow/LEVEL/config_1100mhz.mk``, which reads the
level's ``config.mk`` and then changes what the grade needs) into
``build/grade_1100mhz``, so both parts build from one checkout.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========================================================
Item                    In the 1.1 GHz grade
======================  ==========================================================
Clock                   909 ps in ``func``; ``shift`` stays at 10 ns with the
                        1.0 GHz part's budgets. Uncertainty stays 30 ps
                        (setup) and 8 ps (hold).
Port delays             400 ps at the descriptor and 500 ps at the result, as
                        before, since both lie outside the unit. The top's
                        share of the result path shrinks by 91 ps. Of the
                        descriptor's, the port buffer strip loses 80 ps
                        (200 to 120) and the front end 11 (370 to 359).
Scan enable             timed in ``shift`` with ``scan_en`` free, so that its
                        paths into every scan enable, clock gate and SRAM
                        wrapper are signed off at 10 ns. The 1.0 GHz
                        constraints hold it in both modes.
Outlines, pins,         kept: the floorplan and pin scripts are those of the
keep-out                1.0 GHz part. Sign-off's frozen check holds each
                        level's ports, pins, pin order and outline to release
                        1.3's final DEF, and the LEF comparison holds each
                        partition's LEF to 1.3's.
Macro places            kept. No path through a macro is near the limit in the
                        first run (the worst, into the bucket memories, has
                        +60 ps or more at sign-off).
Power grid              kept (same scripts, same straps and pins).
Clock tree              same structure and settings at every level.
Scan                    same chains and ports. Chain lengths come from the
                        grade's netlists, where bit 29 of the error index is a
                        synthesized register: the bank's chains hold 1,703 and
                        1,704 flops.
Spare cells             placed by the 1.2 rule after routing, every spare free.
Sources                 the 1.3 copy (released RTL with the 1.1 and 1.3
                        patches). No RTL patch of the grade: no report shows a
                        path that the layout cannot close.
======================  ==========================================================

Port budgets at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is still registered on its own side, so each boundary
path splits 879 ps (909 ps less 30 ps of uncertainty). The partitions give the
top 550 ps of each boundary path, and keep 329 ps, where the 1.3 layouts used
199 to 226 ps. The descriptor has 479 ps after its 400 ps outside the chip's
pins: the top's port buffer strip gets 120 ps, where the 1.3 strip used
99 ps, and the front end 359 ps, where its 1.3 layout used 302 ps. The
figures used below are from the sign-off runs of release 1.3, and the flat
slack predicted at 909 ps is the flat slack of 1.3 less 91 ps, because the
1.3 layouts are otherwise the grade's starting point:

=====================  ===========  ===========  =====================  =========
Path                   Top's share  Partition's  Used in 1.3 (top,      Flat slack
                                    share        partition)             predicted
=====================  ===========  ===========  =====================  =========
``desc_*`` to F0       120 ps       359 ps       99, 302 ps             +78 ps
R1 to ``result_*``     379 ps       (none)       287 ps                 +92 ps
F4 to X1               550 ps       329 ps       448, 199 ps            +232 ps
B6 to Y1               550 ps       329 ps       355, 221 ps            +303 ps
``rst_n`` to far bank  550 ps       329 ps       at most 280, 210 ps    +389 ps
X1 to X2 (200 um)      879 ps       (none)       540 ps                 +339 ps
X2 to B0               550 ps       329 ps       at most 264, 226 ps    +389 ps
``scan_in`` to a       220 ps       259 ps       194 to 209 (grade-1),  +50 ps
partition                                        210 to 220 ps
a partition to         110 ps       269 ps       84 to 101 (grade-1),   +70 ps
``scan_out``                                     198 to 208 ps
=====================  ===========  ===========  =====================  =========

The top's shares count from the partitions' mean clock arrival, so they hold
the clock offsets between the levels as well as the wires (for F4 to X1, the
front end's tree inside its timing arcs). The scan ports are no boundary
paths between registers: each runs from a partition's chain end to a chip
pin, or back, through the top's buffers alone, and keeps the chip's 400 and
500 ps budgets in ``func``. Their partition budgets are therefore counted
from the chip's pins. The partitions give the top 620 ps of a scan input
(400 outside and 220 for its buffers, which took 194 to 209 ps in the first
run) and 610 ps of a scan output (500 outside and 110 for buffers that took
84 to 101 ps). In shift every partition port keeps 2,500 ps, as before.

Worst paths of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run (grade-1) took each level through the unchanged flow at 909 ps,
with scan flops, clock gates, OCV and uncertainty in, and signed off the
partitions. Its worst paths and misses fall into seven causes, the last two
found by the top's first sign-off and by the review:

=====  ==========================================  ========================  ==========================
Cause  Paths                                       First run                 Fix
=====  ==========================================  ========================  ==========================
A      ``scan_en`` into every scan enable, clock   +9 to +18 ps, all but     the partitions' flow takes
       gate and SRAM wrapper, timed in the flow    one of the bank's 400     ``scan_en`` to arrive with
       against the 550 ps functional budget        worst endpoints (flow)    the clock; the grade's
                                                                             ``shift`` times it at 10 ns
B      bank B1 to B2: decode and encode of the     +5.5 ps (flow),           sizing and VT: repair
       injection mask in one stage (15 levels of   +10.2 ps (sign-off)       with a setup margin
       XOR), one endpoint below +60 ps
C      front end ``desc_*`` to F0 at the 1.0 GHz   -23 ps estimated before   the budgets above
       budgets                                     the new budgets; +50 ps
                                                   (flow) after
D      top: the global-route step's design repair  GRT-0232, 12,917 buffers  skip that repair, keep the
       buffered against crosstalk on the nets      in 10,578 nets, 41% of    timing repair before
       into and over the partitions                the die over capacity     detailed routing
E      front-end hold of ``desc_valid`` to F0 at   +4.9 ps (sign-off)        a larger hold margin in
       FF                                                                    the front end's repair
F      the top's pin placer moved the result pins  282 pins moved (frozen    each top port placed as in
       for the new placement                       check)                    1.3's final DEF
G      scan ports at the boundary budget, with     +64 ps at the top, but    budgets counted from the
       the chip's budget behind the top's buffers  -29 ps once the front     chip's pins (table above)
                                                   end meets its own goal
=====  ==========================================  ========================  ==========================

Causes A and B are one cause in practice. The flow's repair works on the
worst endpoints first, and ``scan_en`` against the functional budget gave it
hundreds of endpoints that it could not mend (the SRAM clocks arrive about
150 ps before the registers' mean, and those paths were already SLVT) and
that sign-off does not time in ``func``. A second run with only the setup
margin of cause B (grade-2) left the bank at -3.0 ps in the flow, on
``scan_en`` to the member table's write enable. With ``scan_en`` taken to
arrive with the clock in the partitions' flow constraints, the repair reached
the real paths, and the bank's flow slack rose to more than +50 ps. No timing
exception is needed for that, and the grade's ``shift`` mode then times
``scan_en`` at the shift clock, where it belongs.

Floorplan and placement come first in the plan's order, and nothing in this
list asks for a move: the macros, pins and register groups stay. The SRAM
paths (bucket memory addresses and write masks, the member table) keep +60 ps
and more. SLVT was used by 4.2% of the bank's cells and 4.0% of the front
end's after the clock tree in the first run, because the flow's repair stops
at zero slack; a
setup margin in the repair lets it use more SLVT and larger cells where cause
B needs them, well inside the specification's 32%. No useful skew is used.

Cause D needs a word more. The design repair in the global-route step
buffers nets into and over the partitions whose edges, in its view, could be
thrown far by switching neighbours. With the grade's partition views and
clock it found 3,403 long wires and 2,355 such nets, where the 1.0 GHz top
found 43 and 2,232, and its 12,917 buffers left 41% of the die over capacity.
No limit asks for that repair: a top routed without it had no slew,
capacitance or fanout violation (flow parasitics). The grade's top therefore
sets ``SKIP_INCREMENTAL_REPAIR`` and runs the timing repair of that step
(setup and hold on the global routes) in a hook before detailed routing.

Cause F is the drop-in itself. The pin scripts only give each group of top
ports its edge and span, and the pin placer chooses the places from the
placement, so a new placement moved the result pins. The grade's top
therefore places every port at the layer, place and size that it has in
release 1.3's final DEF, after the same region settings, and sign-off's
frozen check holds the ports, pins and pin order to that DEF.

Hold
~~~~

Every SRAM input keeps its 50 ps of hold (55 ps derated), and the flow's
report of each stage counts the SRAM data inputs under 0, 25 and 50 ps. In the
first run the bank's final layout had 14 SRAM inputs under 50 ps and none under
0, with 755 hold buffers (the 1.0 GHz bank's final layout has 699). More SLVT
makes the early
paths faster, so the hold repair at FF adds buffers, and the margin of 10 ps in
the flow stays. The descriptor's hold stays shared between the strip and the
front end as before (the front end's -20 ps minimum input delay). The front
end's hold margin in the flow rises from 10 to 20 ps (cause E): its repair
ended at +12.2 ps on the global routes, and ``desc_valid`` read +5.2 ps once
routed, about 7 ps less than the estimate. The larger margin covers such an
error at the cost of hold buffers on the front end's endpoints under 20 ps.
Flat timing reads the same hold inside the blocks as each block alone, and
more on the descriptor, where the strip adds delay.

Power and IR drop
~~~~~~~~~~~~~~~~~

Estimated before any power run of the grade, from the 1.3 figures: dynamic
power scales with the clock, SRAM power is the specification's 1.1 GHz
figure, and the added SLVT cells add leakage of about 1 mW a level at most
(leakage at SS is several times that at TT, which is sign-off's power
corner).

==========  ==============  ==================  ===============  ================
Level       Power, 1.3      Power, 1.1 GHz      IR drop, 1.3     IR drop, 1.1 GHz
                            (estimate)                           (estimate)
==========  ==============  ==================  ===============  ================
Bank        51.0 mW         56 mW               0.54%            0.60%
Front end   29.7 mW         33 mW               0.54%            0.60%
Top         239.3 mW        265 mW              1.56% VDD,       1.73% VDD,
                                                0.79% VSS        0.88% VSS
==========  ==============  ==================  ===============  ================

The sum at the worst rail is about 2.33% (VDD), inside 3%, and the top's share
stays inside its 2.0%. The grid is not changed.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Written before the fixes and before the top's first sign-off run:

=========================  ===================================  ===========================
Figure                     Release 1.3                          Goal of release 1.4
=========================  ===================================  ===========================
worst setup at SS (func)   bank +32.6, front end +68.3,         bank +15, front end +30,
                           top +123.9 ps (at 1,000 ps)          top +20 ps at least
worst hold at FF           +9.8, +9.7, +9.3 ps                  +8 ps at least at every
                                                                level
flat timing                +32.6 ps setup, +9.3 ps hold (FF)    +10 ps setup, +5 ps hold
SLVT share                 2.0%, 4.2%, 3.4%                     15% at most at every level
utilization at floorplan   54.5%, 52.9% (1.0)                   54.2%, 53.0% (the grade's
                                                                netlists in the kept cores)
placed cells               bank 20,036, front end 9,526,        bank and front end within
                           top 11,223 (1.2, with spares)        10% of 1.3; top about
                                                                8,100 (the 1.3 top's
                                                                2,650 buffers of the
                                                                global-route repair are
                                                                left out, cause D)
spare clusters             33, 16, 18                           by the 1.2 rule (2% of
                                                                placed cells): about 31,
                                                                15, 13 to 14
power                      51.0, 29.7, 239.3 mW                 60, 36, 280 mW at most
IR drop                    0.54%, 0.54%, 1.56% (sum 2.10%)      1.0%, 1.0%, 2.0%; sum 3%
spare distance             14.96, 15.01, 24.62 um               20, 20, 30 um at most
=========================  ===================================  ===========================

A level still short after three well-founded attempts, each at its cause,
stays in ``signoff/pending`` with its best figure, and the rest of the release
goes on.

Release 1.5: SRAM clock gating
------------------------------

Power is the largest open figure of the unit. The chip's four copies draw
about 0.96 W at 1.0 GHz and 1.05 W at 1.1 GHz, and almost all of it is macro
power. Each SRAM model charges its clock pin 1.345 pJ on every rising and
every falling edge, whether the macro is accessed or not, and in releases 1.0
to 1.4 every SRAM clock pin is driven straight from the clock tree. In the
sustained workload a bank reads one of its four register files and writes
one back each cycle, and the member table is read once, so 6 of the bank's 9
SRAM clock pins toggle for nothing. The front end reads one of its four list
memories, so 3 of its 4 clock pins toggle for nothing. Release 1.5 gates
each SRAM clock pin by exactly the enable of its own macro, in both parts:
the 1.0 GHz part, which was release 1.3, and the 1.1 GHz grade, which was
release 1.4.

Power before the change
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power report at TT on the sustained workload, with the activity of
the final netlists' simulation. Macro power holds the specification's
full-rate figure (``power.macro_mw``, which sign-off adds to each macro and no
design change moves), the internal power of the SRAM clock pins, the macros'
leakage and their small switching power. The top's macro power is the power
of its partitions.

==========================  ==============  ==============  ==============  ==============  ==============  ==============
Group (mW)                  Bank, 1.3       Front end, 1.3  Top, 1.3        Bank, 1.4       Front end, 1.4  Top, 1.4
==========================  ==============  ==============  ==============  ==============  ==============  ==============
clock                       0.94            0.81            1.07            1.08            0.89            1.20
sequential                  1.43            2.30            2.91            1.61            2.54            3.23
combinational               0.74            3.24            1.71            0.80            3.56            1.27
macro, full-rate figure     23.00           12.00           (partitions)    25.30           13.20           (partitions)
macro, SRAM clock pins      24.22           10.77           (partitions)    26.61           11.84           (partitions)
macro, leakage and wires    0.66            0.60            (partitions)    0.67            0.60            (partitions)
macro, total                47.88           23.37           233.66          52.58           25.63           256.90
total                       50.99           29.71           239.35          56.07           32.63           262.60
of it leakage (all cells)   0.66            0.52            0.01            0.66            0.52            0.00
==========================  ==============  ==============  ==============  ==============  ==============  ==============

By macro, each register file's two clock pins draw 5.38 mW at 1.0 GHz and
5.92 mW at 1.1 GHz, the member table's one pin 2.69 and 2.96 mW, and each list
memory's pin 2.69 and 2.96 mW. The same figure on every copy shows that the
clock pin, not the access, sets it: in the 1.3 bank, register files 1 and 3
have no switching power at all in the workload window and still draw
5.38 mW each.

What gating saves, and the goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one gate a pin, each pin toggles only in the cycles of its macro's
accesses. Sign-off takes its activity from the whole workload run (1,762
cycles with its configuration prologue), not from the sustained part alone,
so the savings follow from the enables' duty in that run, read from the
activity of the 1.3 and 1.4 sign-off runs:

============================  ========================================  ====================
Pin                           Duty (high cycles of the run)             Pin-equivalents
============================  ========================================  ====================
register file reads           0.358, 0, 0.210, 0 (files 0 to 3)         0.568
register file writes          0.395, 0, 0.246, 0                        0.641
member table                  0.577                                     0.577
list memories                 0.148, 0.146, 0.142, 0.142                0.578
============================  ========================================  ====================

Register files 1 and 3 are never accessed in the workload. A bank then
clocks 1.79 pin-equivalents where it clocks 9 now, and the front end 0.58
where it clocks 4, which saves 7.21 and 3.42 pins (19.4 and 9.2 mW at
1.0 GHz, 21.3 and 10.1 mW at 1.1 GHz). The gates and the clock buffers under
them add about 0.1 mW a level. What stays is the full-rate figure, the
macros' leakage, the pins that the workload does use and all the logic.

The goals, written before the first layout, leave about 5% over the
estimate for the activity of the layouts' own netlists:

==========  =============  =========  =================  =============  =========  =================
Level       1.0 GHz, 1.3   estimate   goal               1.1 GHz, 1.4   estimate   goal
==========  =============  =========  =================  =============  =========  =================
Bank        51.0 mW        31.7 mW    33.3 mW at most    56.1 mW        34.8 mW    36.6 mW at most
Front end   29.7 mW        20.6 mW    21.6 mW at most    32.6 mW        22.6 mW    23.7 mW at most
Top         239.3 mW       153.0 mW   160.7 mW at most   262.6 mW       167.6 mW   176.0 mW at most
==========  =============  =========  =================  =============  =========  =================

The top's estimate is four banks, the front end and the top's own 5.7 mW.
The IR drop falls with the power, because sign-off's IR analysis takes each
macro's power from the same report, and its limits stay as they are (1.0% in
a partition, 2.0% at the top, 3% in sum).

The gates
~~~~~~~~~

Every SRAM clock pin gets a gate of its own, inside the memory wrappers and
through the clock gate wrapper (``rfu_clock_gate``, the kit's integrated
clock gate with its test enable on ``scan_en``):

======================  ===========================  =====  ==========================================
Wrapper                 Pin                          Gates  Opened by
======================  ===========================  =====  ==========================================
``rfu_bucket_ram``      ``rclk`` of each register    4      that macro's read select (read enable,
                        file                                row bits of the macro, ``scan_en`` low)
``rfu_bucket_ram``      ``wclk`` of each register    4      that macro's write select
                        file
``rfu_member_ram``      ``clk``                      1      the chip enable
``rfu_list_ram``        ``clk`` of each list memory  4      that macro's chip enable
======================  ===========================  =====  ==========================================

Each gate is opened by exactly the signal that the macro already takes as its
enable, so no access can lose its edge: the macro sees the same enable at the
same edge as before, and the edge is passed whenever that enable is high. The
list memories share one write enable, and a list memory writes only with its
own chip enable, so the chip enable alone opens its gate. The member table's
write enable is never high without its chip enable. The gate's latch takes
the enable while the clock is low and holds it while the clock is high, so a
change of the enable after the rising edge cannot cut or add a pulse.

In scan shift ``scan_en`` is high, the wrappers hold every macro enable low,
and the gate's test enable opens it. The SRAMs then see their clock with
their enables low, which is what they saw in releases 1.0 to 1.4, so shift
never touches an array, and every SRAM pin keeps a clock in both sign-off
modes. With the test enable tied low the gated clocks would stop in shift,
which saves a little shift power, but the SRAM pins would be unclocked in
``shift`` and the gates would differ from every other gate of the design.
When ``scan_en`` falls for a capture or at the end of a test, the first edge
after it already follows the enables.

After reset the enables come from registers that reset clears, so every gate
is closed until the first access, which opens its gate in the cycle before
its edge like any other access.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

A gate's enable is launched by the registers at the clock edge before the
access and must be set up at the gate's latch before the access's edge. The
tree builder builds a tree on each gated net too, so every gate drives one
clock buffer (BUFx12) and the buffer drives the SRAM pin. Without that
buffer an ICGx1 would drive the SRAM's clock pin with about 385 ps of slew at
SS. The gate's clock pin therefore arrives about 90 ps (SS) before its SRAM
pin. In releases 1.3 and 1.4 the SRAM clock pins arrive well before the
registers' mean: at SS the bank's SRAM pins at 149 to 160 ps in 1.3 (168 to
173 ps in 1.4), where the registers that read them are clocked at 252 ps
(239 ps), and the list memories at 142 to 150 ps against 216 ps. The same
tree settings keep that shape with the gates in (first layouts, below), so
the gates' clock pins are the earliest sinks of the tree.

The enable's budget at SS is the cycle less the uncertainty, the launching
register's clock-to-output (about 112 ps for SDFHx1), the gate's setup
(64 to 71 ps for ICGx1) and the time by which the gate's clock leads the
launching register's:

==============================  ===============  ===============
At SS, func                     1,000 ps         909 ps
==============================  ===============  ===============
cycle less uncertainty          970 ps           879 ps
launch clock to output          112 ps           112 ps
gate setup                      71 ps            71 ps
gate clock ahead of the         about 230 ps     about 230 ps
registers' mean
left for the enable's logic     about 560 ps     about 470 ps
==============================  ===============  ===============

The bank's enables are a valid bit, an operation decode and a compare of two
row bits after a register. The list memories' enable runs from the reset
pipeline through the high-fanout ``f0_active``, and its ``ce_in`` had
+153 ps at 909 ps in 1.4, so the list gates' enables are the tightest and
should keep about +150 ps at 909 ps. Hold at FF is no risk: the gate's clock
leads the launching registers, so an enable can only change after its gate
has closed, with the ICGx1's hold of -16 to -24 ps.

Where the SRAMs' clock moves, the SRAM read paths and the paths into the SRAM
pins trade time. The worst read path, a bucket memory through the SEC-DED
decode into B2, had +170 ps at 909 ps in 1.4 and would keep about +44 ps
with the SRAM pins at the registers' median. The paths into the SRAM pins
gain what the read paths lose, and hold at the SRAM inputs at FF loses it:
with the pins at the registers' median 55 to 76 ps of hold is lost, which
estimates 70 to 220 more hold buffers a level, inside the cell goals. No
useful skew is planned. The clock-pin slew limit of 60 ps holds for the gates,
their buffers and the SRAM pins at every corner and mode, and the own flat
timing reads it.

Each gate drives one buffer and one SRAM clock pin. The global placer puts
the gate near that pin, and the own check of the gates reports the distance
from each gate to its pin: 10 um at most, so that the gated branch stays
short.

Evidence that the function is unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The locked benches pass unchanged on the patched copy, on RTL (sign-off's
  bench runs of both parts, the bank's extra benches, and every run in the
  four-state simulator) and on the final netlists (sign-off's gate runs and
  the workload log).
- The wrapper patch asserts, for each gate, that it passes exactly the edges
  before which its macro's enable or ``scan_en`` was high: a passed pulse is
  still high at the next falling edge, and a blocked one is not. The member
  table's check also fails a write enable without the chip enable. The
  assertions are live in every RTL run, sign-off's bench runs and the
  four-state simulator's alike. The netlists have no wrappers, so the gate
  runs do not evaluate them. The checks are clocked on both edges of ``clk``
  (sign-off's bench build takes no property with two clocks) and skip a
  rising edge that follows no falling one, since a run from a random start
  can begin with a gate's latch closed before any event has opened it. Two
  bad copies must fail them in the forwarding
  case (``make sram-gating-assert-check``): one whose read gates stay shut
  when a read meets a write-back to the same register file
  (``tests/cases/sram_gating_missed_access.patch``), and one whose write gates
  open on every bucket write (``tests/cases/sram_gating_open_gate.patch``).
- An equivalence proof of each part's synthesized partitions against the 1.3
  copy compares every register and every macro pin but the clocks. In a copy
  of the netlist each SRAM clock pin is taken back to its gate's clock, and
  the copy is refused unless the gate opens on the very net of the SRAM's
  enable pin (``ren_in``, ``wen_in`` or ``ce_in``). The proof therefore also
  shows that each gate opens on exactly the enable of the ungated SRAM. The
  same chain must fail on the bank of the missed-access copy, and it does so
  before the proof: that copy's read gates open on another net than the
  register files' read enables, so the copy is refused.
  The gates' pulses are left to the assertions and to sign-off's timing.

The cases have no access in the cycle in which ``scan_en`` falls, and the
bench and its cases stay locked, so that first edge after shift is covered by
the gate's design and by sign-off's timing of ``scan_en`` in ``shift`` only:
the latch takes ``scan_en`` and the enable while the clock is low.

What stays
~~~~~~~~~~

Outlines, pins, port sides and the keep-out; macro places (no report asks
for a move); the power grid; the clock tree's structure and settings, with
the gates as its only new sinks (the first layouts added a clock buffer for
each group of gates, below); scan chains and ports; latency 16 on every
bank; one descriptor and four lookups a cycle; the 1.1 GHz grade's settings
(the 1.0 GHz front end takes the grade's hold margin, below);
free spare clusters by the 1.2 rule, every spare free. Sign-off's frozen check
holds each level's ports, pins, pin order and outline to release 1.3's final
DEF, and the partitions' LEFs are compared with 1.3's.

The 1.0 GHz part of 1.5 gets constraints of its own (``constraints/*_sram_gating.*.sdc``),
those of 1.3 but for ``scan_en``: its shift mode leaves ``scan_en`` free, as
the grade's does, so that the paths from ``scan_en`` into scan enables,
clock gates (the new ones too) and SRAM enables are timed at 10 ns, and the
partitions' flow takes it to arrive with the clock (release 1.4, cause A).
The constraints of releases 1.0 to 1.4 stay as released.

How it is built
~~~~~~~~~~~~~~~

The sources are the 1.3 copy with ``eco/sram_gating/rtl.patch`` applied after
the 1.1 and 1.3 patches (``make sram-gating-src``). The patch changes the
three memory wrappers only. Both parts are laid out again from it at every
level, each as a setting of the same flow: ``GRADE=sram_gating`` for the
1.0 GHz part and ``GRADE=1100mhz_sram_gating`` for the grade, into build
folders of their own, so that releases 1.3, 1.4 and 1.5 build from one
checkout. Their sign-off configurations are ``rfu_{bank,frontend,top}_sram_gating``
(with the 1.0 GHz limits) and ``rfu_{bank,frontend,top}_1100mhz_sram_gating``
(with the grade's).

First layouts
~~~~~~~~~~~~~

The tree builder takes the gates as ordinary sinks. In the first layouts it
hung every SRAM gate of a partition on one of the tree's first nets, with
two branch buffers, along the whole macro edge (about 100 um in a bank and
150 um in the front end), and flat timing read up to 66 ps of slew at the
gates' clock pins at SS, over the limit of 60 ps. Release 1.3 had given each
SRAM clock pin a leaf buffer of its own. A step after the tree
(``flow/scripts/cts_sram_gates.tcl``) now gives each group of gates within
15 um of each other a BUFx12 at the group's centre, on the same net: five in
a bank (the member table, and the read and write gates of each register
file) and four in the front end. The gates' clock pins then read under 20 ps
of slew on the flow's parasitics, and their clock comes one buffer (about
38 ps at SS) later. The SRAM pins of a bank arrive at about 200 ps at SS,
where the registers arrive at 266 to 319 ps, so the SRAMs keep most of their
early clock and the enables keep more than +170 ps of setup at SS
(run sram-gating-2).

The 1.0 GHz front end takes the grade's hold margin of 20 ps (release 1.4,
cause E), because its first layout signed off at +4.8 ps from
``desc_valid``.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Every locked limit of each part, the power goals above, and against the
release before (1.3 for the 1.0 GHz part, 1.4 for the grade): worst setup at
SS at least +15 ps in a partition and +20 ps at the top, hold at FF at least
+8 ps, SLVT at most 15% of cells, placed cells within 2% of the release
before plus the gates, their buffers and up to 220 hold buffers a level, and
every gate within 10 um of its SRAM clock pin. A level still short after
three well-founded attempts, each at its cause, stays in ``signoff/pending``
with its best figure.

Release 1.6: hold and clock tree
--------------------------------

Hold buffers are the largest group of cells in the unit that does no logic:
1,760 of the front end's 9,472 placed cells in release 1.5 (1.0 GHz part),
759 in a bank and 530 at the top, and about as many in the 1.1 GHz part.
Release 1.6 removes them where they come from, states the clock transition
limit in the constraints and builds the tree to meet it at every pin, in both
parts, with no RTL change. Run record hold-recovery-1 gives the diagnosis
below in full (``make -f tools/checks.mk -f tools/hold_report.mk
OWN_RELEASE=1.5 hold-report``).

Where the hold buffers of 1.5 sit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold buffer of the final netlists is sorted by the pin that its chain
ends on. A buffer that serves several kinds of pin counts once, in the first
row that applies.

==========================  ======  =========  ======  ======  =========  ======
Hold buffers, release 1.5   1.0 GHz part               1.1 GHz part
--------------------------  -------------------------  -------------------------
End pin                     bank    front end  top     bank    front end  top
==========================  ======  =========  ======  ======  =========  ======
descriptor capture D        0       1,345      0       0       1,317      0
other port register D       218     3          1       213     3          0
scan input (SI)             536     380        197     512     367        125
SRAM input                  0       2          0       9       9          0
front end's desc pins       .       .          26      .       .          299
other D and other pins      5       30         306     5       33         116
all                         759     1,760      530     739     1,729      540
placed cells                19,616  9,472      8,038   19,299  9,487      8,085
==========================  ======  =========  ======  ======  =========  ======

The descriptor's chains run four to six buffers deep in front of the F0
registers (``f0_key`` 1,167 buffers on 256 bits, ``f0_handle`` 139,
``f0_group`` 33). The scan inputs' buffers sit almost only between chain
neighbours on different clock nets: in the 1.0 GHz bank 2,332 of 3,405
neighbour pairs hang on different nets, and all 532 of their buffers sit on
such pairs, against none on pairs that share a net.

The descriptor's hold budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing at FF (1.0 GHz part, means over the 301 capture registers;
the 1.1 GHz part in brackets):

================================================  ================
Descriptor at FF                                  ps
================================================  ================
capture clock after the chip's mean (port regs)   +12.3 (+15.1)
chip's mean after the input-delay reference       28.1 (23.9)
uncertainty                                       8.0
flop hold time, less clock pessimism removed      7.6 (7.7)
delay that hold needs from the chip's pin         56.0 (54.6)
strip and front-end path without hold buffers     33.6 (33.4)
hold-buffer delay needed for 0 ps of slack        22.4 (21.2)
hold-buffer delay built                           62.6 (75.7)
flat hold slack at the capture registers          +36.7 to +51.6 (+47.5 to +64.1)
================================================  ================

The input-delay reference is the register whose clock sign-off's port
budgets count from (``at_mean_arrival``). A hold check takes that clock early
and the capture clock late, each by the 5% derate, and on about 270 ps of
insertion at FF that spread alone is 24 to 28 ps. The capture registers also
clock 12 to 15 ps after the mean of the port registers. So each bit needs
about 56 ps from the chip's pin, the port buffer, the wires and the front
end's input buffer give about 34 ps, and about 22 ps of hold buffers would
do. Release 1.5 built 62 to 76 ps, because the margins of both levels add up:
the front end's constraints take the descriptor at -20 ps from its own
reference, its repair keeps 20 ps of margin on top, and the top takes every
input 20 ps early as well (in the 1.1 GHz part the top put a buffer on 299
descriptor bits for it).

The front end's own timing sees the same spread between its reference
register and the capture registers, but not bit for bit as flat timing does.
Take the gap between the descriptor's earliest arrival at the front end's pin
and the capture clock, in the front end's own timing at 0 ps and in flat
timing from the chip's pin through the strip without its hold buffers: flat
timing needs from 2 ps less to 9 ps more than the front end's own timing
(1 ps less to 10 ps more in the 1.1 GHz part). The repair's 20 ps margin also
shrinks in routing: at the front end's own sign-off of 1.5 the descriptor's
hold ended between +13.1 ps and +20 ps on half the bits. A bit therefore
needs 10.3 + 6.9 + 8 = 25.2 ps above the front end's own need to keep +8 ps
in flat timing. In 1.6 the front end takes the descriptor at -10 ps from its
reference (it was -20 ps), and its repair margin of 20 ps stays: 30 ps in
all, against 40 ps in 1.5. The top's extra 20 ps goes from the descriptor
(it stays on reset and scan inputs), so the top adds nothing to the
descriptor unless the front end's views ask for it, and the 26 strip buffers
of the 1.0 GHz part and the 299 of the 1.1 GHz part go. Expected: about
10 ps less hold-buffer delay a bit in the front end, flat hold at the capture
registers of +13 ps or more at FF, and the front end's own hold at
``desc_*`` at about its margin. The flat check holds flat timing to the
+8 ps target in 1.6 (it asked for 0 ps before).

Clocking the capture registers earlier (a branch of their own after the
tree) would shrink the need itself. At SS the capture registers sit +8 to
+20 ps (+10 to +26 ps) from the mean of the port registers, so even a move of
40 ps at SS keeps them 21 ps inside the window for port registers. A trial
moved them one buffer stage earlier (each group on a leaf to a new leaf buffer
fed from the net before the leaf's parent): against the front end's reference
they moved only 5 ps, the descriptor's hold buffers fell by 103 and the
paths from F0 into the 130 F1 registers that it feeds directly (handle,
group, kind, target, address and configuration data) took 44 more. It is not
in 1.6.

Scan order along the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched after global placement along bands of the core,
before the tree exists, so neighbours often sit on different leaves. A pair
on two leaves has a skew of up to 15 ps either way, mean 0, but loses most of
the common-path credit that two flops on one leaf get, and needs about 10 ps
more delay from the launching clock (25.7 against 14.1 ps in the bank) than
the 36 to 39 ps that clock-to-output and a short wire give. In 1.6 a step
after the tree and ahead of repair (``flow/scripts/scan_order.tcl``) takes
every chain of the level's own flops apart and stitches it again: the clock
nets in a serpentine of 10 um bands over their centres, the flops of each net
by nearest neighbour, cut into the same number of chains of the same lengths
in the old bit order, from the same ``scan_in`` head nets to the same
``scan_out`` ports. Buffers that served only the old order are removed. The
order of every chain now changes with each layout, so the hand-off gives
each level's chains cell by cell, traced from its final netlist, and the
integration notes say so. A
chain crosses from one clock net to the next only at the end of a net's
flops, so about one pair in twenty stays on two nets. Flops behind a clock
gate form nets of their own and keep together. A chain never crosses a
partition's pins, since each level orders only its own flops, and the top's
chains 0 and 1 stay the only ones that it orders. Shift and capture are
unchanged in kind: every flop still shifts from its neighbour's ``QN``, and
the chain lengths stay (1,703 and 1,704 in a bank, 376 in each of the front
end's chains and 1,169 in each of the top's own).

Clock transition
~~~~~~~~~~~~~~~~

The specification's 60 ps limit on clock slew is judged by sign-off at the
clock pins of registers, SRAMs and gates at TT. The constraints of 1.0 to
1.5 state no transition on clock paths, and in release 1.5 these pins of the
tree read over 60 ps at SS: the top's ``clk`` port and root buffer input
(67.6 and 71.0 ps; 64.0 and 66.4 ps in the 1.1 GHz part), two first-level
buffer inputs of the 1.1 GHz top (``clkbuf_7_11__f_clk/A`` 60.1 ps and
``clkbuf_7_12__f_clk/A`` 60.3 ps), and in the 1.0 GHz bank the branch behind
one age gate (``clkbuf_0__03766_/Y`` 63.5 ps and its four leaf inputs up to
65.9 ps) and ``clkbuf_leaf_3__03765_/A`` (60.3 ps). In 1.6 every mode of
every level states ``set_max_transition 60 -clock_path [get_clocks clk]``,
which the tree builder also reads. A step after the tree
(``flow/scripts/clock_slew_repair.tcl``) reads the slew at every load of
every net of the tree at SS on the placement's parasitics (within 1 ps of the
routed ones on the 1.5 bank) and mends each net over 50 ps: a small buffer
takes the next size of its kind, and a large buffer (BUFx12f and up) or a
gate, whose net is long rather than loaded, gets a BUFx12f repeater halfway
to the loads that read over. The project's own check then reads the slew at
every pin of the tree (port, buffer and gate inputs and outputs, SRAM gates,
register and SRAM clock pins) at SS, TT and FF and in both modes, at each
level with its own constraints, and at SS and FF in flat timing, and fails
where one is over 60 ps. On release 1.5 it fails at the pins above.

At the top the clock port needs a cell of its own. The limits give every
port of the top, clocks too, a BUFx2 as its driver, and the BUFx2 reaches
60 ps at SS at about 7.7 fF. The pin stands in the 3 um channel between the
south banks, 75 um south of the corridor, where the tree's root sits, and
that wire alone carries 7 to 10 fF. A buffer at the pin therefore takes the
pin's one load (Clock pin, below), and the port sees only the buffer's input
and a few microns of wire.

Goals
~~~~~

Written before the layouts of 1.6, from the figures above. Only a bank of
each part had been laid out, once, to try the scan-order step (298 and 269
hold buffers); run record hold-recovery-2 gives it. The front end's goal was
first 1,100 buffers, for a budget of 0 ps. The review showed that 0 ps leaves
the worst bits under +8 ps in flat timing, and the first front ends with the
budget of -10 ps gave 1,285 and 1,338 buffers, so its goal was set to 1,350
after those layouts, not before.

==========================  =======================  =======================
Goal                        1.0 GHz part             1.1 GHz part
==========================  =======================  =======================
hold buffers, bank          at most 380 (759)        at most 370 (739)
hold buffers, front end     at most 1,350 (1,760)    at most 1,350 (1,729)
hold buffers, top           at most 360 (530)        at most 270 (540)
placed cells                1.5's less the buffers   1.5's less the buffers
                            saved, plus 1%           saved, plus 1%
power at TT                 at most 1.5's plus 1%,   at most 1.5's plus 1%,
                            each level               each level
clock transition            at most 60 ps, every     at most 60 ps, every
                            pin, corner and mode     pin, corner and mode
flat hold at FF             at least +8 ps           at least +8 ps
==========================  =======================  =======================

The front end keeps about 3.5 buffers a descriptor bit, since the need itself
stays and the budget keeps 30 ps over the front end's own need. The top's goal
of the 1.0 GHz part keeps its 306 buffers on paths from partition outputs
into the top's registers, whose cause is not in this change. Power: each
level loses a few hundred hold buffers, which switch with their data (under
0.2 mW a part), and the tree built for 60 ps may take larger buffers, so the
goal allows 1%.

What stays
~~~~~~~~~~

Outlines, pins, port sides and the keep-out; macro places; the power grid;
the SRAM gating of 1.5; scan ports, chain count and chain lengths; latency 16
on every bank; one descriptor and four lookups a cycle; the 1.1 GHz grade's
settings; free spare clusters by the 1.2 rule. Sign-off's frozen check holds
each level's ports, pins, pin order and outline to release 1.3's final DEF,
and the partitions' LEFs and each part's top LEF are compared with 1.3's.

How it is built
~~~~~~~~~~~~~~~

The sources are the 1.5 copy (``make sram-gating-src``), with no RTL, bench,
case or model change. Both parts are laid out again from synthesis at every
level: ``GRADE=hold_recovery`` for the 1.0 GHz part and
``GRADE=1100mhz_hold_recovery`` for the grade, into build folders of their
own, with the settings of 1.5 and the steps above after the tree
(``flow/*/config_hold_recovery.mk``, ``config_1100mhz_hold_recovery.mk``).
Each part has its own constraints (``constraints/*_hold_recovery.*.sdc`` and
``*_1100mhz_hold_recovery.*.sdc``): those of 1.5 with the clock transition
and the descriptor's budget. The configurations are
``rfu_{bank,frontend,top}_hold_recovery`` and
``rfu_{bank,frontend,top}_1100mhz_hold_recovery``, each including the locked
limits of its level.

After the first layouts
~~~~~~~~~~~~~~~~~~~~~~~

The layouts changed four things in the steps above (run records
hold-recovery-2 to hold-recovery-4).

- The top's own timing of the front end's pins, through the front end's
  timing views, sets the descriptor's delay in the strip. With the front
  end's budget at -10 ps its views ask for about 10 ps more at the pins, and
  the top puts a buffer on every descriptor bit in the strip (327 in the
  1.0 GHz part), so the descriptor as a whole keeps about as many hold buffers
  as in 1.5; the front end's goal is met and the top's is not.
- The banks' and the 1.0 GHz front end's layout flow takes the scan inputs
  10 ps early (the sign-off modes keep 0 ps), since a chain's first flop can
  now stand far from its ``scan_in`` pin and the routed hold of that wire came
  out up to 6 ps under the repair's margin. The 1.1 GHz front end keeps 0 ps,
  because the extra buffers left flat setup from a scan input under 0.
- Given the clock-path limit, the tree builder aims its leaves at 46 ps
  instead of 37.5 ps. At the top that built a shallower tree whose registers
  clocked 25 ps before the partitions', so the top's flow constraints leave
  the limit out and the repair after the tree mends the top's nets over
  55 ps only. The 1.0 GHz partitions and the 1.1 GHz bank keep the limit in
  their flow. The 1.1 GHz front end leaves it out, since its longer insertion
  under the limit left flat setup at 909 ps under 0, and the repair mends its
  SRAM gates' long first-level net by splitting the far loads between two
  repeaters.
- A clock gate whose net reads over gets its buffer beside the gate, since a
  repeater halfway left the weak gate driving a long wire.

Clock pin
~~~~~~~~~

The BUFx2 that the limits put on the ``clk`` port cannot drive the 75 um
from the pin to the tree's root within 60 ps at SS, and the release layouts
of 1.6 read 85 to 94 ps at the port. The tops of both parts are therefore
laid out again with a buffer at the pin (release 1.6.1, run record
clock-pin-1). The partitions, the outlines and the pins stay as they are.

======================  ======================================================
Part                    Where and what
======================  ======================================================
Row                     one row on the core's lowest row (y = 1.08 um), 22
                        sites (1.188 um, x = 188.730 to 189.918 um) in the
                        channel between the south banks, 0.066 um from the
                        east bank, over the ``clk`` pin at x = 189.084 um
Cells                   a tap at each end and a BUFx12f between them, which
                        fill the row
Supply                  the row's rails, one M5 pair (0.12 um, 0.072 um apart)
                        0.108 um west of the east bank from the row up to its
                        last via below the corridor (y = 68.4 and 71.1 um),
                        the M6 straps of the grid's pitch across the channel
                        (13 a rail), and an M7 VSS strap in the channel
                        (x = 188.224 to 188.768 um) beside the grid's VDD
                        strap there
Buffer                  on the port's net, where it takes the tree's root as
                        its one load
======================  ======================================================

All of it is added after the tree is built, in the step after clock tree
synthesis (``flow/rfu_top/cts_clock_pin.tcl``), so that floorplan,
placement and tree are those of the layouts without it: the tree builder
would replace a buffer that it found on the clock, and the top's tree is
balanced closely enough across the partitions that a new placement moved the
port registers' window out of its limit (run record clock-pin-1). The step
removes the grid, builds it again with the pair and the row's rails, and
keeps the pair out of the corridor with an M5 obstruction while it does so.
Everywhere else the grid comes out shape for shape as before, because its
shapes depend on the rows and the partitions, not on the placed cells.

The pins of the channel keep 0.5 um from the banks (``pins.tcl``), so the
M5 pair stands clear of every pin, and the other 30 pins' wires pass over
the row on M5 and M7. The BUFx12f has 2.2 fF of input, so the port drives
2.3 fF with its wire, and the buffer drives 10.6 fF (11.5 fF in the 1.1 GHz
part) of channel wire and the root's input. The buffer adds the same delay to every clock
arrival, and the port budgets count from the mean arrival at the registers
(``at_mean_arrival``), so they do not change. The new M7 strap takes about
11 of the channel's M7 tracks, and the channel still routes without a
violation.

The buffer leaves the tree's balance as it was, so the 1.1 GHz part keeps
the one miss of the port registers' window that release 1.6 had (banks 0 and
2 up to +46.1 ps from the mean at SS against 45.5 ps, ``signoff/pending``).

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Every locked limit at every level of each part, the goals above, and the
plan's own: setup at SS at least +15 ps in a partition and +20 ps at the top,
hold at FF at least +8 ps at every level and in flat timing, SLVT at most 15%
of cells. A goal still missed after three well-founded attempts, each at its
cause, stays in ``signoff/pending`` or in the README with its best figure.
