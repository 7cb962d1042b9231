Sharda-RFU integration notes
============================

The chip carries four copies of Sharda-RFU, one for each ingress pipeline.
Each copy is a hard block in ASAP7 that takes one 384-bit descriptor a cycle
on its west edge and returns one 256-bit result for it on its east edge 16
cycles later, at 1.0 GHz. Inside, the front-end partition stands full height
near the west edge, behind a narrow strip of descriptor port buffers. The
four bank partitions sit in a 2x2 array above and below a corridor on the
horizontal centre line, and the top's logic (crossbar, delay matching, result
assembly) fills the corridor. All 24 SRAM macros are inside the partitions.
What is seen at the ports and registers is specified in the interface
specification (Sharda-RFU interface), and the floorplan and budgets are
derived in the plan (Sharda-RFU plan).

Outline
-------

The outline is a 3:2 rectangle of 302.13 x 201.42 um (60,855 um2), within
the goal of 61,200 um2 on the block's die area. The core lies 1.08 um inside
each die edge (x = 1.08 to 301.05 um, y = 1.08 to 200.34 um). The partitions
are placed as follows in run top-4:

===============  ==================  ======================  ===========
Instance         Size (um)           Origin (um)             Orientation
===============  ==================  ======================  ===========
``u_frontend``   66.42 x 197.64      (6.48, 1.856)           R0
``u_bank0``      111.078 x 72.36     (75.936, 127.98)        R0
``u_bank1``      111.078 x 72.36     (189.984, 127.98)       R0
``u_bank2``      111.078 x 72.36     (75.936, 1.08)          MX
``u_bank3``      111.078 x 72.36     (189.984, 1.08)         MX
===============  ==================  ======================  ===========

The corridor between the two rows of banks runs from y = 73.44 to 127.98 um,
54.54 um tall. The channel from the front end to the west banks is 3.04 um
wide and the one between the banks 2.97 um.

The block routes its signals on M1 to M7 and uses M8 and M9 for its supply
mesh, which covers the whole die. No layer is set aside for chip wires over
the block.

Port buffer strip
~~~~~~~~~~~~~~~~~

The 5.4 um between the west edge and the front end (x = 1.08 to 6.48 um) is
a strip of rows for the top's own cells. It has 738 rows, 3.35 um wide after
the front end's 2 um row halo, with a tap in each. In run top-4 it holds 479
buffers, the 385 descriptor port buffers and 94 buffers that hold repair
added for the descriptor. Every chip port has a buffer of the top's own, so
the chip sees one buffer input on each pin.

Monitor keep-out
~~~~~~~~~~~~~~~~

The chip's process and thermal monitor needs a 25 x 25 um keep-out, centred
on the horizontal centre line at 0.3 of the width from the west edge. On this
outline it covers x = 78.14 to 103.14 um and y = 88.21 to 113.21 um, at the
west mouth of the corridor and 5.24 um east of the front end. The keep-out
holds no cell and no wire of ours on M1 to M5. The top's signal wires cross
it on M6, and the M7 to M9 supply mesh runs over it. The block has no pin for
the monitor.

Ports
-----

===================  =========  =====  ==========================================
Port                 Direction  Bits   Meaning
===================  =========  =====  ==========================================
``clk``              in         1      core clock, 1.0 GHz (100 MHz in shift)
``rst_n``            in         1      synchronous reset, active low
``desc_valid``       in         1      a descriptor is present this cycle
``desc_data``        in         384    descriptor
``result_valid``     out        1      a result is present this cycle
``result_data``      out        256    result
``scan_en``          in         1      scan shift enable, low in functional mode
``scan_in``          in         14     scan chain inputs
``scan_out``         out        14     scan chain outputs
===================  =========  =====  ==========================================

There is no flow control. The block accepts a descriptor in any cycle in
which ``desc_valid`` is high, and egress must take a result in each cycle in
which ``result_valid`` is high. Descriptor bits 383:300 are reserved and not
read, although each has a port buffer like the other bits. Result bits 47:45
and 255:248 are always 0.

Pins
----

The pins of each group are placed by the pin placer inside a region that the
top's pin script sets from the partitions' positions. The spans below are
those of run top-4's layout, and the pin placer may move a pin within its
region on a new layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 24 30

   * - Ports
     - Side
     - Layer
     - Span (um)
     - Order
   * - ``desc_valid``, ``desc_data``
     - west
     - M4
     - y = 3.852 to 197.436
     - bit order from south to north, ``desc_valid`` southmost
   * - ``result_valid``, ``result_data``
     - east
     - M4
     - y = 74.460 to 126.972
     - chosen by the placer, not bit order, ``result_valid`` at y = 102.012
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x = 187.548 to 189.468
     - chosen by the placer, ``clk`` at x = 189.084
   * - ``VDD``, ``VSS``
     - top
     - M9
     - over the core
     - see Supply

The descriptor region is the span of the front end's own descriptor pins.
Each top pin drives its port buffer in the strip, which drives the front
end's pin a few microns east. The descriptor pins are on M4, which carries no
supply strap. The ingress parser abuts the west edge. The result region is
the corridor, kept 1 um clear of the banks on each side. The 31 clock, reset
and scan pins share the 2.97 um channel between the two south banks and take
every M5 track there.

Supply
------

The block's ``VDD`` and ``VSS`` pins are its M9 straps. They are 2 um wide,
with one strap of each rail every 6 um and the rails alternating 3 um apart,
and they run the height of the core (y = 1.071 to 200.349 um). On run top-4's
layout there are 50 ``VSS`` straps from x = 4.08 to 298.08 um and 49 ``VDD``
straps from x = 7.08 to 295.08 um. The top's grid below them carries the
supply down to the partitions' M6 supply pins and to the top's own rows:

======  ================================  =========================================
Layer   Straps                            Where
======  ================================  =========================================
M9      2.0 um, pairs on 6.0 um           whole die, the block's supply pins
M8      2.0 um, pairs on 6.0 um           whole die
M7      0.544 um, pairs on 2.176 um       over every partition
M7      0.544 um, pairs on 5.4 um         corridor, channels and port buffer strip
M6      0.288 um, one every 2.7 um        corridor and strip, level with the front
                                          end's M6 supply pins
======  ================================  =========================================

The banks' own M6 supply pins are 0.576 um wide and the front end's 0.288 um.

The static IR figures assume that the chip feeds the M9 straps through a
16 um pad per rail every 50 um. This is the feed that the top's sign-off
configuration models:

- ``VDD`` pads are centred at x = 12.5 um and every 50 um east of it, and
  ``VSS`` pads 25 um east of each ``VDD`` pad.
- The pads stand in rows at y = 25, 75, 125 and 175 um, 24 pads per rail.
- Each pad feeds the M9 straps of its rail that it covers, at the pad's
  centre and 7 um either side.

The chip's grid must give the block at least this feed. A sparser feed will
raise the drop above the figures below, and the drop in the chip's
distribution ahead of these points is not included in them. Note that the
modelled ``VDD`` pads leave the east 30 um of the die without a pad of their
own, and the ``VSS`` pads the west 30 um, which is why ``VDD`` reads worse. A
chip whose bumps sit 25 um further east would move that gap to ``VSS``.

The specification allows 3% static drop per rail. Because the drops of the
levels add, the block shares it out as 1.0% inside each partition and 2.0% at
the top, from the feed points to the partitions' pins. Run top-4 gives, at
the typical corner (0.7 V):

=========================  ======  ==================================  =======
Level                      Share   VDD                                 VSS
=========================  ======  ==================================  =======
top                        2.0%    1.56% (10.9 mV, at ``u_bank2``)     0.79%
bank                       1.0%    0.537%                              0.486%
front end                  1.0%    0.467%                              0.539%
top plus worst partition   3%      2.098%                              1.331%
=========================  ======  ==================================  =======

The block draws 239.3 mW in the sustained workload, 51.0 mW in each bank,
29.7 mW in the front end and about 6 mW in the top's own logic (run top-4).
Both the power and the drops are estimates, because the SRAM power is an
assumed figure (see SRAM views).

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers,
with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation at
the SS and FF corners. All minimum delays are 0, so the outside logic must
hold each input until the block's mean clock arrival.

====================================  ======  ===========  ============  =================  =====
Ports                                 Mode    Input delay  Output delay  Driver             Load
====================================  ======  ===========  ============  =================  =====
``desc_valid``, ``desc_data``         func    400 ps                     BUFx2_ASAP7_75t_R  2 fF
``result_valid``, ``result_data``     func                 500 ps                           10 fF
``rst_n``, ``scan_en``, ``scan_in``   func    400 ps                     BUFx2_ASAP7_75t_R  10 fF
``scan_out``                          func                 500 ps                           10 fF
every port                            shift   2,000 ps     2,000 ps      BUFx2_ASAP7_75t_R  10 fF
====================================  ======  ===========  ============  =================  =====

The descriptor comes from the abutting ingress parser, so its pins were
closed against a BUFx2 driver with only 2 fF of wire. Inside, each bit meets
its port buffer in the strip and then the front end, where each bit that the
front end reads goes through a buffer to the F0 input register.

The hold that the 0 ps minimum leaves is shared between the two levels. In
release 1.6 the front end's constraints take the descriptor at -10 ps from
their reference, and its repair keeps 20 ps of margin behind its descriptor
pins. The top's repair delays a descriptor bit in the strip only where the
front end's hold arcs in its timing view ask for it, with no extra margin of
its own on the descriptor (it takes the reset and scan inputs 20 ps early).
Flat timing from the chip's pins keeps at least +8 ps of hold at FF at the
capture registers. The sign-off constraints keep the 0 ps of the table.

The result leaves the R1 output registers in a 10 um band at the east edge,
through a buffer at each pin. The 500 ps outside covers the crossing of the
channel to egress and the capture there, with each pin driving at most
10 fF.

Clock
-----

``clk`` is the only clock, and the block has no asynchronous domain. It
enters on M5 at the south edge, in the channel between the south banks, and
its one load is the block's clock pin buffer, a BUFx12f in a row at the pin
(plan, Release 1.6: Clock pin). The pin presents 2.3 fF at SS, the buffer's
2.2 fF of input and 0.1 fF of wire, and the buffer drives the 75 um of wire
to the tree's root.

The chip must bring the clock to the ``clk`` pin with a transition of at most
60 ps at SS, the limit that every pin of the block's tree keeps. The block
was closed with a BUFx2 driver, which gives 22.8 ps at the pin and 29.0 ps at
the root buffer's input at SS. With 60 ps at the pin the root buffer's input
reads 30.1 ps (32.3 and 33.4 ps in the 1.1 GHz part; sign-off's extraction of
run clock-pin-1). The timing views leave the clock port's driver out.

The block's tree balances the top's registers against the partitions' clock pins
plus the insertion delay that their views give. There is no delayed branch
at the top.

The chip's tree should treat the ``clk`` pin as a sink with the insertion
delay below, since the port budgets count from the mean arrival at our
registers and not from the pin. Sign-off of run clock-pin-1 reads a mean
arrival at the top's port registers of 400.6 ps at SS, 283.3 ps at TT and
217.1 ps at FF after the ``clk`` pin in the 1.0 GHz part, with the
partitions timed by their views. Flat timing of the same run, with every
level's own netlist and parasitics, reads these arrivals at the port
registers of all levels:

======  ===========  ===============  ===============  ===============
Corner  Mean         Top              Front end        Banks
======  ===========  ===============  ===============  ===============
SS      462.1 ps     426.3 to 459.3   488.4 to 502.5   470.6 to 505.1
FF      252.6 ps     228.1 to 246.3   265.6 to 276.0   258.6 to 279.9
======  ===========  ===============  ===============  ===============

In the 1.1 GHz part the mean is 507.1 ps at SS and 279.8 ps at FF. The same
sign-off read 33.5 ps of clock skew, at most 4.8 ps of skew among the top's
registers on port paths against a limit of 50 ps, and 30.1 ps of slew at the
clock pins at the typical corner against a limit of 60 ps.

Reset
-----

``rst_n`` is synchronous and active low, and it has the same 400 ps input
budget as a data input. The top registers it twice and drives each
partition's reset from that register, and each partition registers it twice
again. The minimum assertion is 3 cycles.

Take ``rst_n`` low in cycle ``f`` and high again from cycle ``r``. Up to
three results can still leave in cycles ``f`` to ``f + 2``, and
``result_valid`` is low from ``f + 3`` until the first result after reset.
Descriptors that arrive from ``f - 13`` to ``f + 3`` give no result, and
``desc_valid`` is ignored from ``f + 4`` to ``r + 3``. The first descriptor
accepted arrives in cycle ``r + 4`` or later, and its result leaves in cycle
``r + 20``.

Reset clears the pipelines, the counters, the bank registers and the tick,
sets all bucket ages to 3 and marks all members down. It does not clear the
replication list, the buckets or the member table. So a lookup returns
``member_down`` until software has written the liveness bitmap again, and
after power-up the tables hold random data until software writes them. A
full bucket write ignores the old word and its check bits, so it can
initialize a bucket whatever the memory held. The interface specification,
section Reset, gives the effects of the descriptors in flight and the order
in which software restores the bank settings.

Scan
----

Every flip-flop is a scan flip-flop on one of 14 chains, and each level's
chains are stitched by placement at that level. ``scan_en`` high selects
shift. It opens the clock gates and holds the memory enables low, so shift
never reads or writes a memory. Each scan cell gives the complement of its
input, so a chain of odd length returns the pattern inverted.

==============  =====================================  =====  ===========
Top chains      Cells from                             Cells  Output
==============  =====================================  =====  ===========
0, 1            the top's corridor                     1,169  inverted
2 to 5          ``u_frontend`` chains 0 to 3           376    as shifted in
6, 8, 10, 12    chain 0 of ``u_bank0`` to ``u_bank3``  1,703  inverted
7, 9, 11, 13    chain 1 of ``u_bank0`` to ``u_bank3``  1,704  as shifted in
==============  =====================================  =====  ===========

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths are
those of releases 1.4 to 1.6, traced by the own scan check; the 1.0 GHz part
of release 1.3 had 1,710 and 1,697 cells in a bank's chains 0 and 1. The
spare flops are in no chain (see Release 1.2).

From release 1.6 on, each level's chains are stitched again after the clock
tree is built. The flops on one clock net sit together in a chain, the clock
nets follow a serpentine of 10 um bands over the core, and the flops of one
net are taken by nearest neighbour. The number of chains, the ports and the
lengths stay those of release 1.5, but the order of the cells in every chain
changes with each layout, so patterns must be generated from the netlist of
the layout that is handed off, and again whenever a new layout is handed off.

The hand-off gives each part's order in ``scan/scan_chains_rfu_bank.csv``,
``scan_chains_rfu_frontend.csv`` and ``scan_chains_rfu_top.csv``. Each file
has one row per scan cell with the chain bit, the cell's position counted
from ``scan_in`` (position 1 takes ``scan_in``, and the last position drives
``scan_out``, so its value leaves first), the instance name, and the chain's
length and first and last cell. The first line of each file names the
netlist that the chains were traced from, with its SHA-256, which is that of
``netlist/LEVEL.v`` in the same hand-off. The manifest gives every chain's
length, and ``scan/scan_chains.txt`` gives the lengths with each chain's first
and last cell. The top's file holds only chains 0 and 1, which are the top's
own. Top chains 2 to 13 are the partitions' chains (see the table above), so
top chain 6, for example, has the order of chain 0 in the bank's file, and the
four banks are alike.

Shift runs at 100 MHz, and each port then has 2,000 ps outside the block in
and out. ``scan_en`` must change only while ``clk`` runs at the shift rate,
because its tree to all scan flops takes more than the 600 ps that a
functional input leaves inside the block.

Configuration and read-back
---------------------------

Configuration travels in-band. A descriptor of kind 1 writes and one of kind
2 reads one table entry or register, named by a target, an address and, for a
bank target, a bank. Its result leaves 16 cycles later like any other, with
the read data in the result's data field and the configuration-error bit set
for an unknown target or a reserved kind. An operation on a bank also
returns the bank's status in slot 0. Every descriptor takes effect in arrival
order, so a write is seen by a lookup in the next cycle. For bring-up, a read
of top register 0 returns 0x52465531.

The interface specification gives the layouts in its sections Descriptor,
Configuration payload and Result, the registers in Registers, and the cases
where requests meet in Where requests meet.

SRAM views
----------

The SRAM macros have typical-only timing views. Their arcs carry 10% of
derate at each corner and their setup and hold checks 10% more, so any
timing figure on a path through a macro is an estimate. This includes the
partitions' slow and fast views, by which the top is timed everywhere except
in the flat check, and the partition arrivals in the clock table above.

Static power takes 3 mW for each single-port macro and 5 mW for each 1R1W
macro at full rate. These are estimates too, so the block's power and all
IR drop figures rest on them.

The kit's simulation models of the three macros do not match their LEF and
merge new data into old, so gate-level simulation of the block needs the
project's own memory models in ``rtl/models``.

Timing and sign-off
-------------------

Release 1.6.1 (runs release-1.6 and clock-pin-1) gives SIGNOFF PASS at every
level of both parts with the release bars. The worst slacks were:

===========  ======================  ======================
Level        1.0 GHz, setup / hold   1.1 GHz, setup / hold
===========  ======================  ======================
top          +45.0 / +13.3 ps        +65.2 / +10.2 ps
bank         +80.2 / +13.4 ps        +29.8 / +10.3 ps
front end    +80.0 / +14.5 ps        +41.5 / +14.7 ps
===========  ======================  ======================

Setup is at SS and hold at FF. Flat timing of the three levels together, on
sign-off's netlists and parasitics, reads setup +45.1 ps (+24.6 ps) at SS
and hold +35.9 ps (+27.0 ps) at SS and +12.0 ps (+10.3 ps) at FF, the
1.1 GHz part in brackets. The flat check fails in the 1.1 GHz part on the
port registers of banks 0 and 2, which clock up to +46.1 ps from the mean of
the port registers at SS against 45.5 ps. The figures of earlier releases are in the
release notes.

Estimated or not checked
------------------------

Some figures rest on models or samples, and some checks could not be run in
full:

- Every timing figure through an SRAM is an estimate, because the macros
  have typical-only views (see SRAM views).
- The power and IR figures rest on the specification's SRAM power figures
  and on the modelled feed described under Supply.
- DRC ran on a sample of windows, 131 of 651 at the top, 36 of 96 in the
  bank and 36 of 140 in the front end (run top-4). Markers in rules that
  stock blocks break too are not judged.
- The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
- Three of 30 mutants over the whole design and two of 20 in control logic
  survive the testbench. Run record mutants-2 reads each of them and finds
  none that changes anything at the ports or registers. Release 1.1 draws the
  same mutants (run record mutants-3). An extra draw found that the top's
  bench cannot see a bank's ``rsp_valid`` held high between responses; the
  bank-port bench of the changed bank's sign-off catches it, but an extra
  bench does not count at the release bars.

Release 1.0
-----------

Release 1.0 is commit 168f0c9. Run release-1.0 rebuilt every level from a
clean checkout of it with ``make signoff`` and gave SIGNOFF PASS for
``rfu_bank``, ``rfu_frontend`` and ``rfu_top``, with every own check passing
(flat timing, scan shift, X after reset, floorplan targets, the levels' IR
sum), and every level passed the release bars (``signoff run --release``).
``make handoff`` in the same folder wrote the views that chip
integration receives: the merged GDS, the LEF of each partition and of the
whole block, slow and fast Liberty of every level (typical for the
partitions), the final netlists, SPEF at SS, TT and FF, the sign-off SDC of
every level and mode with the partitions' port budgets, the flat timing
reports and the workload log, with a manifest that gives each file's SHA-256.
Nothing is open. What rests on estimates or samples is listed above, and the
"Release 1.0" run record gives the release bars and the rest. Where that
record and these notes differ, the record holds.

Release 1.1
-----------

Release 1.1 is commit 35aadbf. It adds one bank register, the error index
at address 11 (interface specification, Error index), which gives software
that scrubs the buckets the index of the first bucket that returned
``ecc_error`` since the last clear. In release 1.0 that address reads 0. It was made as an ECO on
the routed 1.0 bank (run record eco-1), so the front end and the top's own
layout are those of 1.0. For the chip this means:

- The block's pins, outline and LEF do not change, and neither do the
  partitions' LEF files: the bank's is the 1.0 file byte for byte. The
  floorplan, pin assignment and routing to the block stay as they are.
- The bank holds 69 more cells (12 scan flops and 57 gates and buffers) by
  its register block, and all four copies are the same changed bank. The
  block's GDS is merged again with the changed bank, and the bank's final
  netlist and SPEF are new.
- The bank's slow, fast and typical Liberty are new files. Their port arcs
  moved by at most 0.33 ps. The block's own Liberty is written again with
  them, and its LEF is the 1.0 file.
- Chain 0 of each bank is twelve cells longer (see Scan), and the chain
  still returns the pattern inverted.
- Timing, power and IR drop are those of 1.0 within the figures' last digit
  (the bank draws 51.0 mW, with setup +32.5 ps and hold +9.8 ps).

``make handoff`` writes the views of release 1.1 to ``build/handoff/1.1``,
with a manifest that names the release and the sign-off run of each file.
The 1.0 views are still written with ``OWN_RELEASE=1.0``. Run release-1.1,
``make signoff`` with the release bars from a clean checkout, gave SIGNOFF
PASS for the changed bank, the front end and the top, every own check passed
on the 1.1 layouts, and nothing is open. The "Release 1.1" run record gives
the verdicts, the hand-off and what was not run. Where that record and these
notes differ, the record holds.


Release 1.2
-----------

Release 1.2 adds spare cells to the base layers of every level, so that a
later fix can be made in metal and vias alone. Nothing else changes, and no
cell of release 1.1 moved. For the chip this means:

- The block's pins, outline and LEF do not change, and the partitions' LEF
  files are those of 1.1 byte for byte. The floorplan, pin assignment and
  routing to the block stay as they are.
- Each level holds clusters of 12 spare cells and one tie cell: two scan
  flops (``SDFHx1``), two inverters, two NAND2, two NOR2, an AOI21, an OAI21,
  an XNOR2 and a buffer, all RVT x1 or x2, and a ``TIELOx1``. The bank has 33
  clusters (each of the four copies), the front end 16 and the top 18, in the
  corridor. Every input, the flops' clock, scan enable and scan input
  included, is on the cluster's tie net, every output is open, and no spare
  flop is on the clock tree or in a scan chain.
- The block's GDS, every level's final netlist and SPEF, and the partitions'
  slow, fast and typical Liberty are new files. Timing, power and IR drop are
  those of 1.1 within the figures' last digit. Leakage rose by about 50 nW
  a bank.

``make handoff`` writes ``spares/spare_cells_LEVEL.csv`` for each level with
the other views of release 1.2. Each row gives the cell's name, master,
cluster and centre in the level's own coordinates (um) and its orientation.
The names follow one pattern, ``spare_LEVEL_cNN_KIND_N`` with the level
``bank``, ``frontend`` or ``top``, so a fix finds the free spares of a kind
near a point by a name match. A bank's spares appear in each of the four
copies at the bank's own coordinates, placed as the top places the copy.

A metal-only fix that uses a spare takes the spare's inputs off the tie net
and onto its new drivers, and connects its output, all on the routing layers
above the cells. A spare flop taken into use also gets its clock pin on the
nearest leaf of the clock tree and its scan pins into the nearest chain link,
with ``SE`` on the nearest copy of ``scan_en``. Within a partition the
largest distance from any register to a cluster with a free spare flop is
15.0 um in run spares-2 (target 20 um), and at the top 24.6 um (target
30 um). The base layers, the LEF and the pins stay as they are.

Release 1.2 is commit 919d1d5. ``make handoff`` writes its views to
``build/handoff/1.2``, and the 1.1 and 1.0 views are still written with
``OWN_RELEASE=1.1`` or ``1.0``. Run release-1.2, ``make signoff`` with the
release bars from a clean checkout, gave SIGNOFF PASS for the bank, the front
end and the top of release 1.2, every own check passed on the 1.2 layouts,
and nothing is open. The "Release 1.2" run record gives the verdicts, the
hand-off and what was not run. Where that record and these notes differ, the
record holds.


Release 1.3
-----------

Release 1.3 adds the lookup bit (bit 29) to the bank's error index register
(interface specification, Error index), made from the bank's spare cells with
metal and vias only. For the chip this means:

- The base layers of every level are those of release 1.2: the same cells in
  the same places, fillers and decaps included. The bank's GDS differs from
  1.2's on ten masks only, V1 to V5 and M2 to M6 (see below), and the top's
  GDS differs from 1.2's only inside the four bank copies.
- The block's pins, outline and LEF do not change, and the bank's LEF is that
  of 1.2 byte for byte, so the floorplan, pin assignment and routing to the
  block stay as they are. The front end and the top's own layout are those of
  1.2.
- The bank's final netlist, SPEF and slow, fast and typical Liberty are new
  files, and so are the top's. Top scan chains 6, 8, 10 and 12 are one cell
  longer and no longer inverted (see Scan).
- Software that reads bit 29 sees 0 in releases 1.0 to 1.2.

``make handoff`` writes the views of release 1.3 to ``build/handoff/1.3``,
with the spare lists, in which each spare is marked ``free`` or ``used`` and
a used one names the net that it drives. Releases 1.2, 1.1 and 1.0 are still
written with ``OWN_RELEASE=1.2``, ``1.1`` or ``1.0``.

Making a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

A later fix of the block, or one that the chip team makes on its copy, can
follow release 1.3 step by step.

1. Write the change as gates of the spare kinds (inverter, NAND2, NOR2,
   AOI21, OAI21, XNOR2, buffer and the scan flop, whose only output is QN),
   on nets that already carry what the RTL means in the right cycle. Release
   1.3 needed no decode of its own: every signal but one existed in the error
   index logic, and the operation code was one flop's QN, because only three
   operations can return an error.
2. Find free spares of each kind near the nets by name. With ``CSV`` the spare
   list of the release::

      grep ',free,' CSV | grep '_nand2_' | sort -t, -k4,4n

   gives the free NAND2 cells with their centres; a database query for
   ``spare_bank_c*_nand2_*`` whose output is on no net gives the same. Take
   gates of one or two clusters next to the tapped nets. A flop that joins
   the design takes its clock from the leaf of its neighbours, its ``SE``
   from the nearest copy of ``scan_en`` and its ``SI`` and ``QN`` into the
   chain link beside it.
3. Clear the do-not-touch mark of the used spares and of their clusters' tie
   nets, move each used input off the tie net, connect the outputs, and set
   the mark again. Leave the names: an instance's name is part of the base
   layers' netlist, and a renamed spare counts as a removed and an added
   cell.
4. Destroy the wires of every net whose pins changed and route them and the
   new nets by incremental global routing and detailed routing, with no
   placement and no filler step. Check that the LEF is unchanged and that the
   GDS differs only on routing layers and vias.
5. Judge the result with the frozen check (base layers, placement and pins
   kept, no cell added, moved, resized or removed), the sign-off checks and
   the own spare-cell check with the release's list of used spares
   (``eco/error_source/used_spares.csv`` for 1.3). Its rule for a used spare
   is that its output drives a net and no input is left on a tie net, unless
   the list names that input as a constant.

A constant comes from the cluster's tie cell, which gives 0 only (a NOR2
with one input listed as a constant is an inverter). A 1 takes one more
spare, such as an inverter on a listed constant input. The check does not
look for a second driver on a used spare's output; sign-off's netlist check
does.

In release 1.3 seven spares serve: ``spare_bank_c14_nand2_0``,
``spare_bank_c14_nand2_1`` and ``spare_bank_c14_oai21_0`` make the new flop's
next state beside the register block, and ``spare_bank_c08_sdff_0`` holds the
bit, with ``spare_bank_c08_inv_0``, ``spare_bank_c08_aoi21_0`` and
``spare_bank_c08_inv_1`` joining it to the register read. Eleven existing
nets got new pins and seven nets are new, 18 rerouted in all, with no other
wire moved. The masks that changed are V1, M2, V2, M3, V3, M4, V4, M5, V5
and M6; a fix that touches only low-level nets may need fewer.

Release 1.3 is commit 70e6e65. Run release-1.3, ``make signoff`` with the
release bars from a clean checkout, gave SIGNOFF PASS for the bank, the front
end and the top of release 1.3, every own check passed on the 1.3 layouts,
and nothing is open. The "Release 1.3" run record gives the verdicts, the
hand-off and what was not run. Where that record and these notes differ, the
record holds.

Release 1.4: the 1.1 GHz grade
------------------------------

Release 1.4 is the same unit for the chip's faster bin: the function of
release 1.3 laid out again at every level for a 909 ps clock, at SS, 0.63 V,
100 C. It drops in where the 1.0 GHz part sits:

- The outline, the pins (name, layer, shape and place), the port sides and
  the monitor keep-out are those of release 1.3. Sign-off's frozen check
  holds each level's ports, pins, pin order and outline to 1.3's final DEF,
  and the partitions' LEF files equal 1.3's in outline and pins.
- The chip's side of every port keeps the budgets of the table under Port
  budgets: 400 ps at the descriptor and 500 ps at the result, 2,000 ps in
  shift. Inside, the top keeps 120 ps for the descriptor's port buffers and
  the front end 359 ps.
- Latency stays 16 cycles on every bank, one descriptor and four lookups a
  cycle, so the block takes 1.1 G descriptors a second.
- Every level has new base layers, netlists, SPEF and views, and the spare
  clusters were placed again by the rule of release 1.2, every spare free
  (31 in each bank, 15 in the front end, 14 at the top).
- Bit 29 of the bank's error index register is a register of the synthesized
  netlist, no longer a spare flop, so the scan chains differ from 1.3's:

==============  =====================================  =====  ===========
Top chains      Cells from                             Cells  Output
==============  =====================================  =====  ===========
0, 1            the top's corridor                     1,169  inverted
2 to 5          ``u_frontend`` chains 0 to 3           376    as shifted in
6, 8, 10, 12    chain 0 of ``u_bank0`` to ``u_bank3``  1,703  inverted
7, 9, 11, 13    chain 1 of ``u_bank0`` to ``u_bank3``  1,704  as shifted in
==============  =====================================  =====  ===========

The tick prescaler and the drain intervals count cycles, so the same
software settings give idle times 9.1% shorter than on the 1.0 GHz part.
Software that wants the same times scales each drain interval by 1.1
(interface specification, Ticks and epochs).

``make handoff`` writes the views of release 1.4 to ``build/handoff/1.4``,
with the 909 ps SDC files of every level, and ``OWN_RELEASE=1.3`` still
writes the 1.0 GHz part's. Both parts build from one checkout: ``make
signoff`` signs off release 1.4 and ``make signoff SIGNOFF_RELEASE=1.3`` the
1.0 GHz part.

Release 1.5: SRAM clock gating
------------------------------

Release 1.5 is the unit of both parts with the clock pin of every SRAM macro
behind a clock gate of its own, opened by the macro's own enable. It drops
in where releases 1.3 and 1.4 sit: the outline, the pins (name, layer, shape
and place), the port sides, the keep-out, the port budgets, the latency of
16 cycles on every bank and one descriptor and four lookups a cycle are
those of the part it replaces. Sign-off's frozen check holds each level's
ports, pins, pin order and outline to release 1.3's final DEF, and the
partitions' LEF files equal 1.3's in outline and pins.

Nothing changes at the ports. Inside, each SRAM clock pin now toggles only
in the cycles in which its macro is read or written, or while ``scan_en`` is
high. In shift the gates are open and the macros' enables are held low, as
before, so shift never reads or writes a memory. Every level has new base
layers, netlists, SPEF and views, and new spare clusters placed by the rule
of release 1.2, every spare free. The scan chains have the lengths of
release 1.4 (see Release 1.4) in both parts, bank chains 0 and 1 with 1,703
and 1,704 cells, so the 1.0 GHz part's bank patterns differ from 1.3's, and
the order of cells in a chain must be read from the final netlist of each
part.

In the 1.0 GHz part of release 1.5 the ``shift`` constraints leave
``scan_en`` free, as the grade's do, so its paths into scan enables, clock
gates and SRAM enables are timed at 10 ns with the budgets of the table under
Port budgets. The part's other constraints are those of release 1.3.

=============================  ===================  ===================
Level (workload, TT)           1.0 GHz part         1.1 GHz part
=============================  ===================  ===================
bank                           31.5 mW (51.0)       34.5 mW (56.1)
front end                      20.4 mW (29.7)       22.4 mW (32.6)
=============================  ===================  ===================

The figures in brackets are those of releases 1.3 and 1.4. The run record
release-1.5 gives the top's figures, the IR drop of every level and the
scan chains.

``make handoff`` writes release 1.5's views of the 1.0 GHz part to
``build/handoff/1.5`` and those of the 1.1 GHz part to
``build/handoff/1.5-1100mhz``, each with its own SDC files, netlists, SPEF,
spare-cell lists and manifest. ``make signoff`` signs off both parts of
release 1.5, and ``SIGNOFF_RELEASE=1.4`` and ``1.3`` still build and sign off
the earlier parts.
