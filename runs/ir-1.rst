Static IR drop at the top (ir-1)
================================

Run top-3 left the top at 2.69% on VDD (18.8 mV at ``u_bank1``) and 2.48% on
VSS, against the top's share of 2.0%. Three grid attempts in run top-2 (wider
M7, M7 on a 3.6 um pitch, M8 and M9 at 2 um) had changed widths without
knowing where the drop sat, so this time we split it first.

Diagnosis
---------

We read sign-off's ``ir/VDD.current.csv`` of run top-3 (every resistor of the
grid with its current) together with ``VDD.voltage.csv`` and the layer
resistances of the ir script (M6 0.38, M7 to M9 0.401 ohm a square, V6
8.2 ohm a cut). The analysis takes a hardened block's current at one node in
the middle of each of its M6 supply pins. At the worst point, the middle of a
VDD pin of ``u_bank1`` (243.123, 167.94 um), 5.9 mA enter that node, and
4.0 mA of it run 1.36 um along the 0.288 um pin to the nearest M7 strap:

::

   M6,241.7680,167.9400,M6,243.1230,167.9400,3.959e-03
   M6,243.1230,167.9400,M6,247.1680,167.9400,1.893e-03
   M6,241.7680,167.9400,M7,241.7680,167.9400,3.431e-03

The M6 segment is 0.38 x 1.355 / 0.288 = 1.79 ohm, the V6 array 3 x 7 cuts.
The rest of the path (M7, V7, M8, V8, M9 to the pads) follows as the
difference:

=================================  ==========  =======
Part of the worst path             Drop (mV)   Share
=================================  ==========  =======
M6 pin, from the sink to its via   7.1         38%
V6 (21 cuts)                       1.3         7%
M7, M8 and M9 with their vias      10.4        55%
Total                              18.8        2.69%
=================================  ==========  =======

So the current did not crowd in the upper mesh alone. Over the banks the M7
straps stood 5.4 um apart, so the middle of a bank's pin was up to 2.7 um
from a via, and a narrow pin carried the strap's whole current over that
distance. The upper mesh was already at its widest (M8 and M9 at 2 um on a
6 um pitch), but over the partitions M7 could also carry current north and
south, in parallel with M9, if it were denser.

Fix
---

- Over every partition the top draws M7 in a grid of its own: 0.544 um straps
  in pairs on a 2.176 um pitch, 2.5 times the corridor's density. The top
  routed no signal on M7 over a partition in top-3 (4.1 mm of M7 wire, none
  of it over a partition), so nothing loses tracks that it used. The gaps
  between the straps still hold eight M7 tracks each, and the new layout
  routes 75 um there. The corridor and
  channels keep M7 at 5.4 um a pair.
- The bank's M6 supply pins go from 0.288 to 0.576 um, on the same pitch.
  The bank's own drop was 0.57% against its 1.0%, and its M6 carries 13% of
  its tracks in signals, so it can spare them. The front end keeps 0.288 um,
  because its descriptor pins use the M6 tracks between its straps.
- The top's M6 straps now run level with the front end's supply pins (VDD and
  VSS 2.7 um apart), for the port buffer strip (run record port-buffers-1),
  and stay 1.5 um clear of the banks' pin edges. The first layout with the
  new pattern put a strap along those edges and left 16 router violations
  (M5 and M6 spacing and shorts at the banks' request pins); the clear band
  removed them.

Result
------

Judged on ``--only power,ir,routing`` runs of the routed top before the whole
sign-off. The same split at the new worst point, the middle of a VDD pin of
``u_bank2`` (131.475, 37.26 um):

=================================  ==============  ================
Part of the worst path             top-3           top-4 (trial)
=================================  ==============  ================
M6 pin, from the sink to its via   7.1 mV          2.4 mV
V6                                 1.3 mV          0.3 mV (49 cuts)
M7, M8 and M9 with their vias      10.4 mV         8.3 mV
VDD drop                           18.8 mV         10.9 mV
VDD / VSS                          2.69% / 2.48%   1.56% / 0.79%
Router violations                  0               0
=================================  ==============  ================

The trial ran before the front end's own sign-off of the rebuilt layout, so
its power left the front end's 30 mW out (209 mW in all). The figures of the
whole sign-off, with every partition's power from its own run, are in the run
record top-4.

The chip's feed was not changed: one 16 um pad a rail every 50 um, as in the
top's sign-off configuration.
