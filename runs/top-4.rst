Port buffer strip, top grid and clock (top-4)
=============================================

Run top-4 is the first whole sign-off of every level after the changes of the
run records ir-1 (grid), port-buffers-1 (strip) and flat-timing-1 (clock and
input margin). Every level was rebuilt from synthesis, the partitions first,
and had a whole sign-off run without ``--record``, then the own checks ran.

Sign-off
--------

=============  ==========  =========  ==================  ========
Level          Setup (SS)  Hold (FF)  IR drop             Power
=============  ==========  =========  ==================  ========
rfu_bank       +32.5 ps    +9.8 ps    0.54%               51.0 mW
rfu_frontend   +68.5 ps    +9.6 ps    0.54%               29.7 mW
rfu_top        +123.8 ps   +9.3 ps    1.56% VDD, 0.79%    239.3 mW
                                      VSS
=============  ==========  =========  ==================  ========

Every check of every level passed. The verdicts were still FAIL, for reasons
that the run itself clears: the ``record`` check of each level compares with
the figures that runs/signoff.csv held from run top-3 (the bank's setup
slack moved from +70.0 to +32.5 ps, the front end's from +6.1 to +68.5 ps),
the top's ``levels`` check reads those partition verdicts, and the top still
listed the two pending rows (IR drop and port buffers) under which nothing
failed any more:

::

   FAIL  ir           fail pending/drop/*: nothing fails under the pending row rfu_top:ir:drop/*: remove the row
   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row rfu_top:electrical:port_buffers: remove the row
   FAIL  levels       fail rfu_frontend: build/signoff/rfu_frontend/report.json says FAIL
   FAIL  record       fail setup_slack_ns: 0.12381, recorded as 0.08802 (within 0.02)

The pending list is now empty, and the release run records the new figures.

The bank's worst setup path is now ``b1_data[35]`` into
``b2_inject_flip[31]`` (the SEC-DED check), at +32.5 ps where run top-3 had
+70.0 ps. The wider M6 supply pins take about a tenth of the bank's M6
tracks, and placement and routing moved with them. The front end got back
most of the setup slack that the -60 ps descriptor margin had taken (+6.1 to
+68.5 ps), and its cell area fell from 1,457 to 1,404 um2 with fewer hold
buffers.

Own checks
----------

=================  =====================================================  ======
Check              Result                                                 Status
=================  =====================================================  ======
flat-timing        func and shift: hold +23.7 ps (SS), +9.3 ps (FF),      pass
                   setup +32.6 ps (SS)
scan-shift         every chain of every level traced and flushed          pass
x-after-reset      no control output unknown after reset, every level     pass
floorplan-targets  channels, keep-out, pin sides, the top's strip         pass
ir-share           VDD 1.561% + 0.537% = 2.098%, VSS 1.331% (at most 3%)  pass
=================  =====================================================  ======

Not checked
-----------

DRC at the top ran on 131 of the die's 651 windows (the command's sampling),
and 297,836 markers in 13 rules that stock blocks break too were not judged.
The IR figures rest on the specification's SRAM power estimates and the
modelled feed. The modelled VDD pads leave the east 30 um of the die without
a pad of their own (VSS the west 30 um), which is why VDD reads worse; a
chip whose bumps sit 25 um further east would move that gap to VSS. The
mutants at the top survived as in run record mutants-2.
