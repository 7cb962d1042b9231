Descriptor hold budget in the front end (top-3)
===============================================

Flat timing in run top-2 missed hold by 1.1 ps at FF on the descriptor
(``desc_data[288]`` into ``u_frontend/f0_handle[22]``). Flat, the descriptor's
input delay counts from the mean clock arrival over every register of the
chip, and the front end's registers are clocked about 42 ps after that mean.
The front end's flow SDC and its ``func`` SDC now give ``desc_*`` a minimum
input delay of -60 ps, so that its own repair adds the margin, since the top
has no room for hold buffers between the west edge and the front end.

The layout make include hashed the level's constraints only into the
floorplan stage, whose database did not change, so the first attempt left
placement and repair as they were. Every stage now hashes the level's
constraints. That change of the make include rebuilt every level, and every
level had a whole sign-off run again.

=============  ===================  ===================  =================
Level          top-2                top-3                Verdict (top-3)
=============  ===================  ===================  =================
rfu_bank       +70.0 / +11.1 ps     +70.0 / +11.1 ps     PASS
rfu_frontend   +124.3 / +10.2 ps    +6.1 / +6.1 ps       PASS
rfu_top        +109.7 / +9.6 ps     +88.0 / +10.4 ps     OPEN (ir, electrical)
=============  ===================  ===================  =================

Figures are setup at SS and hold at FF. The front end's cell area grew from
1,359 to 1,457 um2 with the hold buffers on the descriptor, and its setup
slack fell to +6.1 ps, because the same inputs have a 600 ps maximum budget.

The top's run is now SIGNOFF OPEN: every check passes but IR drop and the
descriptor port buffers, both listed in ``signoff/pending``.

Own checks
----------

The descriptor no longer misses flat hold, but flat timing still fails:
hold -3.7 ps at FF and -0.9 ps at SS, now from ``scan_in[0]`` into
``u_request3.req_data[35]``, a scan input of the top's own chain. It is the
same offset as before: flat, the port delay counts from the chip's mean
arrival, about 40 ps ahead of the top's registers, while the top's own run
counts from its registers and passes hold at +10.4 ps. The fix planned is the
same kind of margin at the top's inputs. IR share stays at 3.26% on VDD.
Scan shift, X after reset and the floorplan targets pass. Excerpts:
``runs/excerpts/*.top-3.txt``.
