The top's clock port (hold-recovery-3)
======================================

Release 1.6 holds every pin of the clock tree to 60 ps at every corner and
mode. In the 1.0 GHz part of 1.5 the top's ``clk`` port read 67.6 ps at SS and
the root buffer's input 71.0 ps (sign-off's parasitics). The limits put a
BUFx2 on every port of the top, clocks too, the pin stands in the 3 um
channel between the south banks, and the nearest row is the corridor's, 75 um
to the north, where the root buffer sits. The BUFx2 reaches 60 ps at SS at
about 7.7 fF, and the port's wire alone is 7.3 fF.

Three attempts at the port's wire, on the 1.0 GHz top, each timed at SS by
the own clock-transition check on the layout flow's parasitics:

==========================================  =========  ==========  =========
Layout                                      Port net   ``clk``     Root input
==========================================  =========  ==========  =========
1.5 (M5, twice the spacing)                 7.28 fF    66.1 ps     68.0 ps
1.6, clock nets on M6 and M7                10.04 fF   86.6 ps     87.9 ps
1.6, port net at four times the spacing     9.43 fF    81.7 ps     82.8 ps
1.6, as 1.5                                 (as 1.5)   68.7 ps     70.7 ps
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

So the port net routes as in 1.5, and the port and the root input stay over
60 ps at SS: 68.7 and 70.7 ps in the 1.0 GHz part, 66.9 and 68.8 ps in the
1.1 GHz part (flow parasitics; FF reads under 42 ps). Every other pin of
the tree is under 60 ps. A buffer at the pin would need a row stub with taps
and a supply in the channel, which has no power strap below the corridor and
no free M5 track for one; it is not tried. The miss stands in
``signoff/pending``.

With a chip clock at the pin in place of the BUFx2, the same layout reads at
the root input, at SS: 44.4 ps for 30 ps at the pin, 54.4 ps for 40 ps,
59.4 ps for 45 ps and 64.4 ps for 50 ps. The integration notes ask for at
most 40 ps at the pin.

Sign-off's electrical check of the layout of attempt 2, with
``set_max_transition 60 -clock_path`` in the constraints, passed its slew
items at SS with "0 pins over" although the root input read 96.9 ps there:
its slew report does not judge these pins against the clock-path limit. The
own check is the one that fails on them.
