First full pass of every level (top-2)
======================================

After the RTL change of the commit "Top RTL: leave the partitions' tied
status bit 2 and slot-0 conflict flag out of the top's registers", every level
was rebuilt from synthesis: both partitions to their final databases and
views, then the top to a merged GDS. Each level then had a whole sign-off run
(modes ``func`` and ``shift``, SS and FF corners, ``--record``), followed by
the project's own checks (``make own-checks``).

Sign-off
--------

=============  ==========  =========  ===========  ========  ================
Level          Setup (SS)  Hold (FF)  IR drop      Power     Verdict
=============  ==========  =========  ===========  ========  ================
rfu_bank       +70.0 ps    +11.1 ps   0.57%        51.0 mW   PASS
rfu_frontend   +124.3 ps   +10.2 ps   0.45%        29.6 mW   PASS
rfu_top        +109.7 ps   +9.6 ps    2.69% VDD    238.8 mW  FAIL (see below)
=============  ==========  =========  ===========  ========  ================

Both partitions passed every check on the rebuilt GDS, with the same figures
as their earlier runs. The top's run failed only on pending rows under which
nothing failed any more, which is what we wanted to see:

::

   FAIL  crossings    fail pending/unlisted/*: nothing fails under the pending row rfu_top:crossings:unlisted/*: remove the row
   FAIL  constrained  fail pending/endpoints/*: nothing fails under the pending row rfu_top:constrained:endpoints/*: remove the row
   FAIL  drc          fail pending/rule/M7.W.2: nothing fails under the pending row rfu_top:drc:rule/M7.W.2: remove the row
   FAIL  levels       fail pending/*: nothing fails under the pending row rfu_top:levels: remove the row
   OPEN  ir           fail drop/VDD: 2.6871 % (at most 2), 18.8 mV at u_bank1 (243.123, 162.54)
   OPEN  electrical   fail port_buffers: 385 ports meet logic with no buffer or pad between: desc_data[0], ...

So the RTL change cleared the five registers fed by tied partition outputs
(constrained and crossings), the narrower M7 straps cleared M7.W.2 (DRC ran on
120 of the die's 600 windows), and both partitions' runs now cover the GDS
that the top merges (levels). Those four rows were removed. What stays open:

- **IR drop at the top**, 2.69% on VDD and 2.48% on VSS against the top's
  2.0%. The partitions draw 234 of the 239 mW, about 4 W/mm2, and the M8 and
  M9 straps are already at their widest. Three attempts were made: M8 and M9
  at 2 um (7.85% to 2.41%), M7 straps at 0.96 um (2.41%, but M7.W.2 broken),
  and M7 on a 3.6 um pitch (2.14%, with 14 router violations). None met 2.0%
  on a clean layout, so the row stays with the best clean figure.
- **Port buffers on the descriptor.** The 385 ``desc_*`` ports reach the
  front end's pins 1 um inside the die. The front end buffers every bit it
  reads, but the top has no buffer of its own there, which the check counts
  as a miss. The planned fix is a strip of port buffers, with taps, between
  the west edge and the front end.

Own checks
----------

=================  ======================================================  ======
Check              Result                                                  Status
=================  ======================================================  ======
flat-timing        func SS: setup +69.9 ps, hold +27.5 ps                  pass
                   func FF: setup +263.2 ps, hold -1.1 ps                  fail
                   shift SS and FF: hold +27.5 and +9.8 ps                 pass
scan-shift         14 chains at the top (2 x 1,169, 4 x 376, 8 x 1,697),   pass
                   every partition's chains alone too
x-after-reset      no control output unknown from f + 3, every level       pass
floorplan-targets  SLVT 2.6% bank, 4.9% front end, 3.8% top; channels      pass
                   4.50 to 4.51 um; keep-out free below M6
ir-share           VDD 2.687% + 0.574% = 3.26%, VSS 3.03% (at most 3%)     fail
=================  ======================================================  ======

The flat hold miss is on the descriptor, ``desc_data[288]`` into
``u_frontend/f0_handle[22]``. Flat, the input delay counts from the clock's
mean arrival over every register of the chip, which a bank register sets at
229 ps at FF, while the front end's registers are clocked at 271 ps. The top's
own run times the front end by its view, whose input budget counts from the
front end's own mean arrival, so it does not see the 42 ps between them. The
fix is in the front end's budget: its ``desc_*`` ports now have a minimum
input delay of -60 ps, so that its flow adds the hold margin itself (run
top-3).

The IR share fails because the top's own drop is over its 2.0%; the bank's
0.57% is inside its 1.0%.

Excerpts of the reports are in ``runs/excerpts`` (``*.top-2.txt`` and the
partitions' ``*.signoff.txt``).
