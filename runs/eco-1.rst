Error index ECO on the routed bank (eco-1)
==========================================

Release 1.1 adds the bank's error index register (interface specification,
Error index) as an ECO on the bank's final 1.0 database. The 1.0 databases
were rebuilt from a clean checkout first, and ``make eco-start-check`` showed
their final netlists, LEF and Liberty equal to the SHA-256 of the release 1.0
hand-off manifest (``runs/excerpts/handoff-manifest.release-1.0.csv``). That
record holds no hash of the final DEFs, so the DEFs of this rebuild were
added to ``eco/error_index/release-1.0.sha256``, and ``make signoff`` checks
all of them before the ECO and again after every run.

What the ECO did
----------------

The script ``eco/error_index/bank_eco.tcl`` (``make eco-layout``) read the
1.0 final database, took out filler and decap cells and started incremental
global routing. It then added the patch logic, synthesized alone from
``eco/error_index/bank_patch.sv``, and connected it to the 1.0 nets it reads:

::

   ECO: 69 cells added, 12 of them flops, 56 new nets inside the patch
   ECO: register block centre 20.691 22.352 um
   ECO: legalization moved a new cell at most 9.339 um
   ECO: u_regs.error_index[0]$_SDFFE_PP0P_ clocked by clknet_leaf_45_clk, the leaf of u_regs.uncorrectable[10]$_SDFFE_PP0P_
   ECO: chain link u_regs.commits[5]$_SDFFE_PP0P_ to u_regs.commits[4]$_SDFFE_PP0P_ over _00917_
   ECO: 33 1.0 nets rerouted

The 69 cells are 12 ``SDFHx1`` flops named as synthesis of the patched RTL
names them (``u_regs.error_valid``, ``u_regs.error_more`` and
``u_regs.error_index[9:0]``), 56 gates and one ``BUFx2`` that isolates the
``uncorrectable`` net. Their origins lie between x = 23.3 and 35.3 um and y = 18.6 and
49.1 um, east of the register block's centre and up to the ``b3_payload``
flops that the twelve OR gates feed. All twelve flops landed by the counter
flop ``u_regs.uncorrectable[10]`` and share its clock leaf. They sit in the
bank's chain 0 between ``u_regs.commits[5]`` and ``u_regs.commits[4]``,
which are on the same leaf. Detailed routing of the new and touched nets
ended with no violation, and filler was placed again. The ECO is repeatable:
its final DEF had the same SHA-256 (``14c7860b...``) in the work tree and in
the clean clones of both release 1.1 runs, at 8, 6 and 5 threads.

Sign-off of the changed bank
----------------------------

``signoff run signoff/rfu_bank_error_index.toml --only
logic,layout,timing,decks,project`` on the ECO's layout:

::

   PASS  frozen       5 of 5 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  rtl          7 of 7 items passed, 425 s
   PASS  slack        36 of 36 items passed, 107 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.032539 hold_slack_ns=0.009791 ...

The frozen check compares the final layout with the 1.0 final DEF and finds
no change to ports, pins, pin order, outline or the placement of any 1.0
cell. Its figures against the ECO's own targets (plan, Targets of the ECO):

=============  =====  ==========  =========================================
Figure         Goal   Measured    Note
=============  =====  ==========  =========================================
cells_added    80     69          12 flops, 56 gates, 1 buffer
cells_removed  0      0           filler and decap are not counted
cells_moved    0      0
cells_resized  0      0
nets_rerouted  150    114         69 new nets, 33 nets of 1.0 whose pins
                                  changed and 12 that detailed routing moved
=============  =====  ==========  =========================================

Slack before and after
----------------------

The bank's worst slack did not move: setup +32.5 ps at SS and hold +9.8 ps
at FF in sign-off, as in release 1.0, both on paths that the ECO does not
touch. The changed endpoints, from the flow's final parasitics with both
corners loaded (``make eco-report``, excerpt
``runs/excerpts/changed-paths.eco-1.txt``):

======================  ======================  ======================
Endpoint                1.0 setup / hold (ps)   1.1 setup / hold (ps)
======================  ======================  ======================
``b3_payload[0]/D``     227.1 / 63.9            185.5 / 66.2
``b3_payload[2]/D``     214.4 / 67.8            176.1 / 59.3
``b3_payload[6]/D``     246.3 / 77.8            178.0 / 79.7
``b3_payload[9]/D``     237.5 / 81.0            173.0 / 68.1
``b3_payload[30]/D``    172.0 / 57.0            126.9 / 69.5
``b3_payload[31]/D``    251.1 / 51.3            213.3 / 61.3
``b3_ecc_error/D``      389.7 / 90.3            378.1 / 98.3
New flops, D            none                    163.3 / 28.8
New flops, SI           none                    795.6 / 26.8
Whole bank              23.8 / 9.6              23.8 / 9.7
======================  ======================  ======================

The twelve payload bits lose 38 to 68 ps through the OR gate behind their
1.0 D nets and keep at least 126.9 ps. No hold buffer was needed.

The bank's views
----------------

The LEF written from the changed bank is the same file as the 1.0 LEF, byte
for byte, and ``eco/error_index/compare_lef.py`` gives

::

   compare_lef: PASS, outline 111.078 BY 72.36 and 128 pins (151 shapes) equal

The same script fails on a copy of the 1.0 LEF with one pin moved by one
track, and on one with the width changed:

::

   compare_lef: pin req_index[3] changed
   compare_lef: FAIL, 1 differences in outline or pins
   compare_lef: SIZE: 111.078 BY 72.36 -> 111.132 BY 72.36
   compare_lef: FAIL, 1 differences in outline or pins

The slow Liberty differs from 1.0's in the area (4,574.5 to 4,583.2 um2) and
in port arcs by at most 0.33 ps (``rsp_data[24]``), so the top's timing sees
the same bank.

What failed on the way
----------------------

- The first chain link that the script chose ran out of
  ``u_update.stage_value[0][22]``, an update-loop register, and put its net up
  for rerouting. Links are now taken between two register-block flops only.
- With the link on another leaf, the shift path into the first new flop had
  7.6 ps of hold in the flow's timing. Links on the new flops' own leaves are
  now preferred, and the worst hold into a new flop is 26.8 ps.
- The OR gates first stood at the centre of their pins, up to 15 um from the
  ``b3_payload`` flops, and the payload bits fell to 107.8 ps. Review item E-1
  found the same; each OR gate now starts beside its flop.
- The first sign-off run listed filler and decap cells under
  ``frozen.except``, and failed because no such change is counted. The list
  was removed.
- The parasitics check then failed on 25 nets, every net of a new flop. The
  script had named the flops without escaping the brackets of the register
  names, so the netlist and the extracted parasitics named them differently.
  The names are now escaped as in the 1.0 database.
- The top's frozen check would not run while its start was the top's final
  DEF itself. Its start is now the flow's own DEF of the 1.0 top's final
  database, whose hash the release 1.0 check holds.

Not checked
-----------

DRC ran on the command's sampled windows (36 of 96). The SRAM views are
typical only, so slack through an SRAM, power and IR drop are estimates. The
rtl check left 4 of 10,915 compare points to random simulation, as in 1.0.
