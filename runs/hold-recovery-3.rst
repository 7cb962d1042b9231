The top's clock port (hold-recovery-3)
======================================

Release 1.6 holds every pin of the clock tree to 60 ps at every corner and
mode. In the 1.0 GHz part of 1.5 the top's ``clk`` port read 67.6 ps at SS and
the root buffer's input 71.0 ps (sign-off's parasitics). The limits put a
BUFx2 on every port of the top, clocks too, the pin stands in the 3 um
channel between the south banks, and the nearest row is the corridor's, 75 um
to the north, where the root buffer sits. The BUFx2 reaches 60 ps at SS at
about 7.7 fF, and the port's wire alone is 7.3 fF.

Attempts at the port's wire on the 1.0 GHz top, each timed at SS by the own
clock-transition check on the layout flow's parasitics:

==========================================  =========  ==========  =========
Layout                                      Port net   ``clk``     Root input
==========================================  =========  ==========  =========
1.5 (M5, twice the spacing)                 7.28 fF    66.1 ps     68.0 ps
1.6, clock nets on M6 and M7                10.04 fF   86.6 ps     87.9 ps
1.6, port net at four times the spacing     9.43 fF    81.7 ps     82.8 ps
1.6, stock layers, before the scan change   on M5      68.7 ps     70.7 ps
1.6, clock nets on M4 to M6                 7.43 fF    67.2 ps     69.2 ps
1.6, no M7 in the channel                   9.17 fF    79.9 ps     81.0 ps
1.6, stock layers, release layout           9.96 fF    85.9 ps     87.1 ps
==========================================  =========  ==========  =========

1. The repair after the tree cannot place a buffer at the pin: legalized, it
   stands in the corridor and adds its pin to the wire (80.7 ps at the port
   by the review's estimate). The port net is left to routing.
2. With the top's clock nets on M6 and M7 the port net ran on M7, whose wire
   carries more capacitance here than the M5 of 1.5 (10.0 against 7.3 fF).
   Sign-off's own parasitics of that layout gave 94.2 ps at the port and
   96.9 ps at the root input.
3. Four times the spacing on the port net kept its neighbours away, but the
   channel's M5 tracks, which carry the other 30 clock, reset and scan pins,
   had no room for it, and the router took M7 again.

Two more layouts tried to keep the port net on M5 without changing its
spacing. With the top's clock nets kept to M4 to M6, whose only vertical
layer is M5, the port net ran on M5 again (7.43 fF, 67.2 ps at the port and
69.2 ps at the root input), but the top's tree changed with it, and the
strip took 648 hold buffers on the descriptor pins against 340 with the
stock layers. A global-routing adjustment that took M7 out of the channel
(``set_global_routing_region_adjustment``, 1.0) did not move the port net:
it stayed on M7 (9.17 fF, 79.9 and 81.0 ps). Neither is kept.

The release layouts therefore route the port net as the router takes it, on
M7: the port and the root input read 85.9 and 87.1 ps at SS in the 1.0 GHz
part (9.96 fF) and 80.5 and 81.6 ps in the 1.1 GHz part (9.24 fF; flow
parasitics; FF reads
under 41 ps), against 66.1 and 68.0 ps on 1.5's M5 route. Every other pin of
the tree is under 60 ps at every corner and mode. A buffer at the pin would
need a row stub with taps and a supply in the channel, which has no power
strap below the corridor and no free M5 track for one; it is not tried. The
miss stands in ``signoff/pending``.

With a chip clock at the pin in place of the BUFx2, the release layout of
the 1.0 GHz part reads at the root input, at SS: 47.7 ps for 35 ps at the
pin, 52.7 ps for 40 ps and 57.7 ps for 45 ps (an earlier layout, with the
port net on M5: 54.4 ps for 40 ps and 59.4 ps for 45 ps). The integration
notes ask for at most 40 ps at the pin.

Sign-off's electrical check of the layout of attempt 2, with
``set_max_transition 60 -clock_path`` in the constraints, passed its slew
items at SS with "0 pins over" although the root input read 96.9 ps there:
its slew report does not judge these pins against the clock-path limit. The
own check is the one that fails on them.
