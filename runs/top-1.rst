Top level on the partitions' views (top-1)
===========================================

The top was run again from the floorplan, this time on the views that the
partitions write from their final databases (LEF, and Liberty at SS and FF,
one corner a session). The whole flow of the top, floorplan to merged GDS,
takes under a minute on four threads. Figures are at SS for setup and FF for
hold, with 5% OCV. The partitions are timed by their views, so every figure
here that crosses a partition boundary rests on an abstract and on
typical-only SRAM views inside it, and is an estimate.

Floorplan and global route
--------------------------

The floorplan check (``make pnr-rfu_top-check``) passes every row on the real
views: the keep-out holds no cell and no supply wire below M6, the corridor is
52.92 um tall on the centre line, and the channels are 4.48 um. The front end
is now 66.42 um wide, so it ends 9.9 um west of the keep-out.

Global route has no overflow around the keep-out. Across the column at its
centre, inside the corridor:

=====  ======================  ===================
Layer  Beside the keep-out     Over the keep-out
=====  ======================  ===================
M2     83 of 702 tracks        blocked
M4     105 of 570 tracks       blocked
M6     65 of 427 tracks        79 of 392 tracks
=====  ======================  ===================

The busiest spot is at the result registers on the east edge, at 87% of
what detailed routing can fill, and no gcell edge is over its capacity.

Front end pins off the track grid
---------------------------------

The first detailed route stopped at 12 M6 spacing violations, all at
x = 67.61 um, just east of the front end. Its pins sit on its own M6 tracks,
and at y = 1.08 um they fell 56 nm off ours, so every wire to them jogged
into the block's M6 blockage::

    violation type: Fixed Spacing
        srcs: net:_02372_ net:
        bbox = (67.6080, 87.9360) - (67.6190, 87.9680) on Layer M6

Placing the front end on a whole number of M6 pitches (y = 1.024 um) brought
the pins onto our tracks. The violations then moved to the ends of our own
VSS M6 straps, which started 0.1 um from the pins at the same heights. The
grid now keeps M6 out of the rowless strip between the front end and the
keep-out, as it already did over the keep-out, and detailed routing ends with
0 violations.

Clock tree against the partitions
---------------------------------

The tree builder puts the partitions' clock pins on their own branches and
balances them with the insertion delay in their views. Our registers then sat
between the partitions' earliest (SRAM) and latest (flop) arrivals, about
20 ps ahead of the flops. That left hold into the front end's descriptor pins
25.5 ps short at FF::

    Iteration | Resized | Buffers | ... |   WNS   |   TNS     | Endpoint
        final |       0 |      99 | ... | -25.500 | -3665.838 | u_frontend/desc_data[267]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Those nets join the west pins to the front end a micron away, are
don't-touch, and have no row for a buffer, so repair could not touch them.
We delay our own branch of the tree instead, by three BUFx2 cells after the
tree is built (``flow/rfu_top/cts.tcl``). This moves the reference of the
descriptor's input delay later and leaves paths between our own registers
alone. The hold that it costs on the corridor's side of the partition pins
is repaired with ordinary hold buffers. Arrivals on the final layout, with
the partitions' registers taken from their views' clock tree paths
(``flow/rfu_top/clock_arrivals.tcl``, one corner a session):

======  ===========================  ===============================
Corner  Top registers (min to max)   Partition registers (views)
======  ===========================  ===============================
SS      507 to 528 ps                317 to 482 ps
FF      261 to 275 ps                176 to 266 ps
======  ===========================  ===============================

Scan enable in the flow constraints
-----------------------------------

In the trial the worst path ran from ``scan_en`` into the partitions, because
the flow SDC gave it the 400 ps input budget of a functional port at 1 GHz.
``scan_en`` only switches at the shift rate, so the flow SDC now gives it the
shift mode's 2000 ps and ten cycles of ``clk``, with hold kept at the
launching edge. The sign-off modes are unchanged (``scan_en`` held by case
analysis in each).

Results by stage
----------------

=======  ==========  =========  ===============================================
Stage    Setup (SS)  Hold (FF)  Note
=======  ==========  =========  ===============================================
place    +12.5 ps    +10.0 ps   ideal clocks
cts      +57.5 ps    +2.4 ps    clock offset and repair, 48 hold buffers
grt      +63.6 ps    +2.2 ps    426 hold buffers, 2,752 buffers for slew
final    +108.1 ps   +2.4 ps    extracted, 0 router violations
=======  ==========  =========  ===============================================

TNS is 0 at every stage. The top holds 10,300 placed cells of 1,470 um2
(taps and fill aside), on a die of 59,880 um2.

Sign-off
--------

The first sign-off runs (``--only`` groups, then a whole run on the same
layout) found four kinds of failure besides the IR drop below:

- ``structure:constant_output``: result bits 47:45 and 255:248, which the
  result layout reserves as 0. They are now listed under ``[[allow]]``.
- ``constrained:endpoints/*`` and ``crossings:unlisted/*``: five top registers
  (``u_response0`` to ``3`` ``status[2]`` and ``u_metadata.data[7]``) take
  ``rsp_status[2]`` and ``meta_conflict[0]``, which the partitions drive from
  tie cells. Their views carry no arc for these pins, so the registers look
  unconstrained and their inputs asynchronous. The fix is in the RTL, and the
  items are in the pending list.
- ``electrical:port_buffers``: the 385 ``desc_*`` ports meet the front end's
  pins with no cell between. Every bit that the front end reads meets a BUFx2
  or BUFx4 first inside it (bits 383:300 are unread), and no row fits between
  the west edge and the front end. It is listed as a limit of the check.
- ``levels``: the bank's own run passed on an earlier build of its GDS, and
  the bank was rebuilt after it, so the top finds no run on the GDS that it
  merges. That run must be repeated.

The partitions' views were rebuilt twice during this work (the bank at
02:27, the front end at 02:34), and the top was rerun from the floorplan on
each, which the new view dependencies in the layout make include do by
themselves.

IR drop
-------

The first IR check read 2.09% on VSS with the banks' power left out. Counting
each bank at its own run's 50.95 mW (239 mW in all, about 4 W/mm2), the drop
from the bumps to the partitions' pins was far over the top's 2.0%:

=========================================================  =======  =======
Grid and feed points                                       VDD      VSS
=========================================================  =======  =======
M8 and M9 1.6 um on 10.8 um, M7 0.544 um on 10.8 um,       7.85%    6.21%
one point a strap under each pad
M8 and M9 2.0 um on 6.0 um, M7 0.96 um on 5.4 um           2.72%    2.97%
as above, points at the pad's centre and 7 um either side  2.41%    2.38%
as above, M7 on 3.6 um (trial, not kept)                   2.14%    under 2%
as the third row, M7 0.544 um on 5.4 um (M7.W.2 kept)      2.69%    2.48%
=========================================================  =======  =======

2.0 um is the widest that M8 and M9 allow (PDN-0107). The bump model also
changed between the first two rows: VSS had only 20 pads there, and both
rails now have 24, VSS 25 um east of VDD. The trial with M7 straps on a
3.6 um pitch left the router with 14 violations among the remaining M7
tracks, so it was not kept. The third row stands, and the miss is in the
pending list with its figure. The last row is the layout as it stands, after
the width fix below.

Whole run
---------

``signoff run signoff/rfu_top.toml -j 6`` ran for 29.5 minutes in 7.5 GB at
most and ended ``SIGNOFF FAIL``. Bench, gate simulation, coverage, mutants,
equivalence, timing, clocks, routing, grid, LVS and goals passed. Its
figures:

=================================  =================
Figure                             Value
=================================  =================
Setup slack (func, SS)             +110.8 ps
Hold slack (func, FF)              +3.5 ps
Clock skew, port skew              17.6 ps, 5.2 ps
Power (workload, partitions in)    238.8 mW
IR drop                            2.41% (VDD)
Top cells, area                    10,069, 1,448 um2
Router violations                  0
=================================  =================

It failed on two items besides those in the pending list. The deck found
107 markers of M7.W.2 (``Max. horizontal width of M7 : 640nm``), all on the
0.96 um M7 straps that the IR work had added. The grid now draws those straps
0.544 um wide on the same 5.4 um pitch, and the top was routed again with no
router violation. On that layout ``--only power,ir,routing,slack,grid``
read +91.4 ps of setup, +6.1 ps of hold, 0 router violations and the IR drop
in the table above. The check ``record`` failed because the run was made
without ``--record``.

Not checked
-----------

The deck has not run on the corrected M7 straps, and no whole run has been
made on that layout, so the figures above belong to the run before it. The
deck checks 120 of the 600 windows of 10 um. Flat timing across the levels
and the IR drop inside the partitions were not run here.
