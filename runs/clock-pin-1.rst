The top's clock pin (clock-pin-1)
=================================

The constraints of every mode limit the transition on clock paths to 60 ps,
and the limits drive every port of the top with a BUFx2, clocks too. In the
release layouts of 1.6 that BUFx2 drives the 75 um of wire from the ``clk``
pin in the south channel to the tree's root in the corridor, and the port and
the root buffer's input read over the limit:

=============================  ============  ============
Pin, sign-off's extraction     1.0 GHz part  1.1 GHz part
=============================  ============  ============
``clk`` port, SS               85.0 ps       94.1 ps
``clkbuf_0_clk/A``, SS         87.2 ps       96.8 ps
``clkbuf_0_clk/A``, TT         57.9 ps       64.2 ps
=============================  ============  ============

These figures come from a clean rebuild of commit b72f0d5 on this machine,
whose flat timing gives exactly the figures of run release-1.6 (setup
+79.4 and +51.3 ps at SS, hold +12.0 and +10.1 ps at FF, port registers
+44.1 and +46.2 ps from the mean), read by the clock-transition check with
its new typical corner. That corner was missing from the check, which is why
the 1.1 GHz part's 64.2 ps at TT had not been listed. The rows above are
also the check seen failing at TT.

Fix
---

A BUFx12f stands at the pin in a row of its own, with a tap at each end, and
takes the pin's one load, the tree's root (plan, Release 1.6: Clock pin).
The port then drives 2.29 fF (2.18 fF of input and 0.12 fF of wire), and the
buffer drives 10.6 fF (11.5 fF at 1.1 GHz). An M5 pair brings the supply up
the channel from the corridor's grid.

The first layout put the row, its taps and the pair into the floorplan and
the buffer in after the tree. The clock transition then passed everywhere
(22.8 ps at the port, at most 48.5 and 53.2 ps at the top's other pins at
SS), but the new floorplan moved placement and tree: the top's port
registers clocked about 16 ps earlier against the banks', and flat timing
of the 1.0 GHz part failed the port registers' window (banks at +51.9 ps
from the mean at SS against 50 ps; 1.1 GHz part +49.9 ps against 45.5 ps).
The top's floorplan check also failed on the new taps, which stood outside
the corridor. These figures come from the flat timing script run on that
layout during its review. It was not kept.

The kept layout adds the row, the taps, the buffer and the supply only after
the tree (``flow/rfu_top/cts_clock_pin.tcl``): the grid is removed and built
again with the pair, which an M5 obstruction keeps out of the corridor. Its
placement is that of the layout without the buffer (the placed DEF equals
the clean rebuild's byte for byte), the tree is the same, and the grid keeps
every one of its 56,218 shapes and vias and adds 107, all in the south
channel. The floorplan check accepts exactly the row's three cells and needs
the buffer to be the ``clk`` pin's one load, and it was seen to fail on three
bad copies of the final DEF (buffer moved out of the row, a second load on
``clk``, no row).

Results
-------

Both tops were laid out with the same partitions (their DEFs equal the clean
rebuild's) and signed off with ``--record`` and then with ``--release`` into
a folder of their own: SIGNOFF PASS, 31 passed, at both. Laid out again from
commit b3e69e4, both tops' DEF, GDS and netlist came out equal byte for
byte. The four partitions were signed off again with ``--release`` (SIGNOFF
PASS, 30 passed each), and the own checks of both parts ran on sign-off's
netlists and extraction. ``make hold-recovery-release-checks`` passed (both tops' LEFs
equal to release 1.3's, the synthesized netlists equal to the 1.5 copy, the
clock-transition check refusing a bad copy of each part's bank), and ``make
handoff OWN_RELEASE=1.6`` wrote 44 files for each part, with latency 16 on
all four banks in the workload log on the final netlists. Excerpts of every
run are in ``runs/excerpts/`` (``*clock-pin-1*``). Sign-off's extraction,
with flat timing on it:

======================================  =================  =================
Figure                                  1.0 GHz, before    1.1 GHz, before
                                        and after          and after
======================================  =================  =================
``clk`` port, SS                        85.0, 22.8 ps      94.1, 22.9 ps
``clkbuf_0_clk/A``, SS                  87.2, 29.0 ps      96.8, 32.3 ps
Worst pin of the top's tree, SS         87.2, 44.4 ps      96.8, 43.8 ps
Worst pin of the top's tree, TT         57.9, 36.1 ps      64.2, 35.1 ps
Top setup, SS (sign-off)                +95.4, +45.0 ps    +79.2, +65.2 ps
Top hold, FF (sign-off)                 +12.8, +13.3 ps    +9.2, +10.2 ps
Flat setup, SS                          +79.4, +45.1 ps    +51.3, +24.6 ps
Flat hold, FF                           +12.0, +12.0 ps    +10.1, +10.3 ps
Port registers from the mean, SS        +44.1, +43.0 ps    +46.2, +46.1 ps
Top hold buffers                        439, 450           266, 281
Top placed cells                        7,962, 7,969       7,720, 7,744
Top power, TT                           151.00, 151.02 mW  165.99, 166.00 mW
Top IR drop, VDD                        0.96%, 0.96%       1.06%, 1.06%
======================================  =================  =================

The own clock-transition check passes at every level, corner and mode of
both parts, and every other own check passes but flat timing's window in the
1.1 GHz part, which stays as in release 1.6 (``signoff/pending``).

The repair after the tree works on the same tree, but with the buffer in
place it takes another course. In the 1.0 GHz part its first setup pass
resized 804 cells where it had resized 698, and the path from
``u_metadata.valid[9]`` to the drop counter ``u_registers.drops[31]`` was
left on RVT cells that the repair had earlier made LVT and SLVT, so the
top's worst setup falls to +45.0 ps (flat +45.1 ps). In the 1.1 GHz part the
repair before detailed routing inserted 275 hold buffers against 260 and
moved 16 cells off sagging rails against 2. One of the new buffers drives the
top's ``scan_en`` tree (398 scan enables), and flat setup at SS falls to
+24.6 ps on ``scan_in[4]`` into the front end's chain head
``u_crc32.low_q[20]``. Every slack stays above the plan's +20 ps at the top.
The 1.1 GHz top's 281 hold buffers miss the plan's goal of 270, which release
1.6 met with 266. The 1.0 GHz top stays above its goal of 360, as before.

Clean checkout
--------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=5`` from a clean checkout
of commit a488af1, with an empty ``build/``, took 160 minutes. It rebuilt
releases 1.0 to 1.3 (their start checks passed) and both parts of 1.6.1, and
both tops' DEFs came out equal byte for byte to those above. Every level gave
SIGNOFF PASS with the release bars (29 or 30 passed, the lock not applicable
in a clone). The release checks passed, as did the own checks of the 1.0 GHz
part. The own checks of the 1.1 GHz part failed on flat timing's port
register window alone (+46.1 ps against 45.5 ps), so the run ended with a
failure (``runs/excerpts/make-signoff.clock-pin-1-clean.txt``).

Not run
-------

DRC ran on sign-off's sample of windows. Releases 1.5 to 1.3 were not signed
off again. The cause of the repair's other course was read from its logs and
not traced further.
