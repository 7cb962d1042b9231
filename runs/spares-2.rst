Spare cells in free row segments (spares-2)
===========================================

The first placement rule (run record spares-1) spread each cluster over six
to ten rows, and the front end's tie nets moved 51 1.1 wires, 67 rerouted
nets against the goal of 48. This run uses the refined rule of the plan
(Release 1.2: spare cells, Placement). The free room is listed as row
segments, each cluster's two flops stand abutted in the segment nearest its
k-medians centre, its gates and tie cell stand abutted in the segment nearest
the flops, and a cluster moves to the room nearest the farthest register
where that lowers the largest distance below the target. Three trials on the
front end led there, each judged by its rerouted nets and largest distance:

=====================================================  =========  ========
Trial (front end)                                      Rerouted   Distance
=====================================================  =========  ========
spares-1: legalizer spread at the centre               67         13.47 um
whole cluster in one row segment (6.3 um)              31         21.11 um
halves in two adjacent rows (3.1 um each)              29         24.54 um
one flop a run, gates in four short runs               94         15.53 um
flops together, gates together, with the move rule     42         15.01 um
=====================================================  =========  ========

Long runs in open room move few 1.1 wires, and short runs squeezed between
1.1 cells move many. The last row is the rule. The script logged:

::

   SPARE: frontend has 9314 logic cells and 1504 registers, so 16 clusters
   SPARE: 4941 free row segments
   SPARE: largest distance 23.193 um from the k-medians, target 20.0 um
   SPARE: cluster 0 moved, largest distance now 15.687 um
   SPARE: 208 cells added in 16 clusters of 13

The bank and the top needed no move (15.6 and 25.3 um from the k-medians).
Detailed routing of the tie nets ended with no violation at every level
(78, 65 and 74 violations in the first pass, 0 after three or four).

Sign-off
--------

``signoff run --record`` of each 1.2 configuration on the work tree's
layouts gave SIGNOFF PASS at every level (29, 29 and 30 checks passed). The
frozen check compared each final layout with the 1.1 final DEF and found
ports, pins, pin order, outline, placement and clock tree unchanged, with the
spare flops listed under the frozen table's ``except``:

::

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 66 changes      (bank; 32 front end, 36 top)
   PASS  equiv        6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  goals        6 of 6 items passed                         (top 10 of 10)

No check needed an entry for the unloaded spare outputs or the tied inputs:
structure, equivalence, the RTL check, gate simulation, crossings, LVS and
the electrical check passed as they were.

================  ===========  ==========  ===============  ================
Level             Cells added  Moved,      Nets rerouted    Largest distance
                  (goal)       removed,    (goal)           (target)
                               resized
================  ===========  ==========  ===============  ================
``rfu_bank``      429 (429)    0, 0, 0     63 (99)          14.96 um (20)
``rfu_frontend``  208 (208)    0, 0, 0     42 (48)          15.01 um (20)
``rfu_top``       234 (234)    0, 0, 0     38 (54)          24.62 um (30)
================  ===========  ==========  ===============  ================

The rerouted nets are the tie nets (33, 16 and 18) and 30, 26 and 20 1.1
nets that the router moved. One clock leaf moved in each level
(``clknet_leaf_22_clk`` in the bank), and hold at FF is unchanged at its
printed resolution. The distances come from ``make spare-cells`` (own
check), which also wrote the lists of the hand-off.

What the spares cost
--------------------

From the sign-off reports of release 1.1 (run release-1.1) and of this run:

=================  ==============  ==============  ==============
Figure             Bank            Front end       Top
=================  ==============  ==============  ==============
Placed cells       19,602, 20,031  9,314, 9,522    10,989, 11,223
Cell area, um2     2,794.5,        1,403.5,        1,516.5,
                   2,850.3         1,430.6         1,547.0
Utilization        60.92%, 61.65%  56.55%, 56.76%  78.42%, 78.47%
Leakage, uW        655.59, 655.64  522.24, 522.26  9.493, 9.520
Total power, mW    50.987, 50.987  29.706, 29.707  239.338, 239.341
Setup at SS, ps    +32.5, +32.6    +68.5, +68.3    +123.8, +123.9
Hold at FF, ps     +9.8, +9.8      +9.6, +9.7      +9.3, +9.3
IR drop            0.54%, 0.54%    0.54%, 0.54%    1.56%, 1.56%
=================  ==============  ==============  ==============

Each pair is 1.1 first, then 1.2. Utilization is sign-off's figure for the
level. The leakage grew by 51, 25 and 28 nW, as the plan estimated (1.6 nW a
cluster at the typical corner). The top's power counts its own cells only,
and the banks' and front end's come from their own runs.

Own checks on the 1.2 layouts
-----------------------------

``make own-checks OWN_RELEASE=1.2`` passed. Flat timing read the 1.2
netlists and sign-off parasitics of all three levels (setup +32.6 ps at SS,
hold +23.7 ps at SS and +9.3 ps at FF). It reports 3,460 unannotated drivers
against 1,468 in 1.1, none of them loaded: the 1,992 more are the open
outputs of the spares of four banks, the front end and the top. Scan shift
traced and shifted every chain with the lengths of 1.1 and reported the
spare flops off the chains (66 in the bank, 32 in the front end, 332 in the
whole top). X after reset, the floorplan targets and the IR sum (2.098% VDD,
1.332% VSS) passed as in 1.1.

Checks seen failing
-------------------

``make spare-cells-bad`` wrote five bad copies of each level's final DEF and
the spare-cell check failed every one for its reason (an input off its tie
net, an output joined to a register's D net, a tie cell removed, the spare
flops of one half removed, a cluster one cell short). Scan shift failed on a
copy of the bank's final netlist with one spare flop's SI moved to another
cluster's tie net:

::

   scan-shift rfu_bank: 65 spare flops off the chains, each tied to its cluster's tie cell
   scan-shift rfu_bank: FAIL (1 of 3472 scan flops on no chain, such as spare_bank_c05_sdff_1)

Not checked
-----------

No spare is wired, so no run shows a metal-only fix with them. The distance
is measured between cell centres and ignores blockages, so a spare flop
across an SRAM counts as near. In one bank cluster the gates stand 20.8 um
from the flops, so its tie net is that long. The frozen check does not
compare clock wires; the moved clock leaves were found by a diff of the
DEFs' wiring.
