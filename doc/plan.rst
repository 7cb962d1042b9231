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
which leaves the top a corridor of 52.9 um. The width follows: a core of
108.92 x 70.20 um and a die of 111.08 x 72.36 um. The five macros line the
north edge (the edge away from the corridor), the member table and then two
back-to-back pairs of register files, with 14.9 to 22.6 um channels at their
pin sides for hold buffers. Every pin is on the south edge.

The front end stands as tall as the top's core, 197.64 um. At 52% of
6,531 um2 it needs 12,560 um2 of core, so its core is 64.26 um wide and its
die 66.42 x 197.64 um. Its four macros stand in two columns of two against the
west edge, pins facing east.

Die
~~~

The die is a 3:2 rectangle (W = 1.5 H). The front end stands full height on
the west edge, because the descriptor enters there and its four 84 um macros
only fit as a stack of two. The monitor keep-out (25 x 25 um) is centred on
the horizontal centre line at 0.3 W, and the front end must end at least 2 um
west of it, so its width must not exceed ``0.3 W - 12.5 - 2 = 0.45 H - 14.5``.
With the plan's first estimate of 7,600 um2 for the front end this gave
H = 197 um and W = 296 um.

With the synthesized areas the partitions set the die instead:

==========================  ========================================  ===============
Size                        Derivation                                Value
==========================  ========================================  ===============
Die height H                front end 197.64 + 2 x 1.08               199.80 um
Die width W                 1.5 H                                     299.70 um
Partitions across the die   1.08 + 66.42 + 2 x 111.078 + 1.08         290.74 um
Each of the two channels    (299.70 - 290.74) / 2                     4.48 um
Keep-out                    centred at (0.3 W, H / 2)                 77.41 to 102.41 x
                                                                      87.40 to 112.40 um
Front end to keep-out       77.41 - 67.50                             9.91 um
Corridor height             197.64 - 2 x 72.36                        52.92 um
Beside the keep-out         (52.92 - 25) / 2                          13.96 um each side
==========================  ========================================  ===============

The keep-out rule alone would allow a die down to 273.3 um wide, so the two
banks, not the keep-out, set the width now. The 3:2 outline leaves 9 um,
which goes into the two channels, both under the 10 um limit.

Corridor
~~~~~~~~

The corridor on the centre line holds all top logic and contains the keep-out
at its west mouth. Its height comes from the wires that must pass the
keep-out. The front end sends 244 wires east (120 slot bits and 124 metadata
bits), about half the 480 of the first estimate, because slots 1 to 3 carry
only valid, bank and index. Over the keep-out only M6 runs east-west (390
tracks in 25 um), and over the banks the top has only M7, which runs
north-south. At 52.9 um the corridor keeps about 14 um of every layer on each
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
``desc_*``            400 ps outside the chip plus a port buffer    430 ps
X2 to B0              a strip beside the bank's pins                80 ps
====================  ============================================  ==========

Every partition port therefore gets 600 ps of input or output delay (minimum
0), against the mean clock arrival. That leaves a partition 370 ps for about
150 ps of work and the top 570 ps for at most 430 ps. X1 to X2, the 200 um run
to the east banks (about 250 ps), stays inside the top with the whole cycle.
In shift every partition port gets 2,500 ps: the top's 2,000 ps at the chip's
pins and 500 ps for its own wires.

RTL freeze
----------

The RTL is frozen at the commit "Top RTL: leave the partitions' tied status
bit 2 and slot-0 conflict flag out of the top's registers" (be161e8). Both
partitions had passed a whole sign-off on the RTL before it, which that
commit leaves unchanged, and the top's first whole sign-off asked for that
change. From here an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

