Spare cells, first placement rule (spares-1)
============================================

Release 1.2 adds clusters of spare cells to the routed 1.1 layout of every
level (plan, Release 1.2: spare cells). The first runs of
``eco/spare_cells/spare_cells.tcl`` used the plan's first placement rule: the
cells of a cluster started side by side at its k-medians centre and the
legalizer put them into the nearest free sites, with every 1.1 cell locked.
This record keeps what those runs showed. The rule that replaced it is in
run record spares-2.

What failed on the way
----------------------

The first front-end run stopped in the script's own check:

::

   Error: spare_cells.tcl, 334 SPARE: spare_frontend_c11_tielo_0 was legalized into a kept area

The cluster's centre lay in the 8.4 um channel between the replication-list
macros, and the legalizer placed a cell inside the 3 um macro halo. The kept
areas became placement blockages for the duration of the legalization, and
were removed after it. The next run placed every cell outside them.

The first top run met every check of the script, but the spare-cell check
failed it on distance:

::

   spare-cells top  largest distance 48.22 um at u_request0.req_op\[0\]$_DFF_P_ (target 30 um)
   spare-cells top: FAIL (distance 1)

The script had counted the placement blockages around the partitions as the
keep-out, with a 2 um margin, and held centres 3.5 um clear of every kept
area. Between the keep-out and the request fence of bank 0 no point was
that clear, so the centre of the registers there moved far east. The
partitions' blockages were then taken as they are, the monitor keep-out kept
its margin, and centres were held 1 um clear. The top's largest distance
fell to 25.49 um.

Results
-------

With these fixes the three levels were rebuilt and the partitions signed off
(``signoff run`` of ``rfu_bank_spare_cells`` and
``rfu_frontend_spare_cells``). Every check passed but three:

::

   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 66 changes: spare_bank_c00_sdff_0 (added), ...
   FAIL  goals        5 of 6 items passed        (front end)
           fail nets_rerouted: 67 (at most 48)
   ERROR record       0 of 1 items passed

The frozen check counts every added flop as a change of the clock tree,
whatever its clock. The spare flops have their clock on the tie net and are
no sinks of the tree, so the configurations now list them under the frozen
table's ``except`` with that reason, as the check allows. The record had no
rows yet.

====================  ==========  ==========  ==========
Figure                Bank        Front end   Top
====================  ==========  ==========  ==========
Cells added           429         208         234
Nets rerouted         93 (33 new  67 (16 new  not signed
                      tie nets)   tie nets)   off
Goal                  99          48          54
Largest distance      12.10 um    13.47 um    25.49 um
Target                20 um       20 um       30 um
====================  ==========  ==========  ==========

The rerouted nets were counted by the frozen check and agree with a diff of
the DEFs' wiring. In the front end, 51 1.1 nets besides the 16 tie nets lost
their wires: the legalizer had spread each cluster over six to ten rows of
crowded sites, so each tie net reached 27 pins among the 1.1 cells and the
router moved the wires around them. In the bank six of the moved nets were
clock leaves.

The goal of 48 was written in the plan before this run and stays. The miss
is the first of the attempts that the plan's targets allow, and the rule was
changed so that a cluster stands in open room (run spares-2).
