Descriptor port buffers (port-buffers-1)
========================================

Sign-off's electrical check at the top failed on every descriptor bit in runs
top-2 and top-3:

::

   OPEN  electrical   fail port_buffers: 385 ports meet logic with no buffer or pad between: desc_data[0], ...

The descriptor pins sat on the west edge and the front end's pins 1 um east
of them, with nothing of the top's own between. The flow had
``DONT_BUFFER_PORTS`` set and the nets marked do-not-touch, because a buffer
could only have stood in the corridor, 70 um away. The front end buffers each
bit it reads, but that buffer belongs to the partition.

Fix
---

The front end moves 5.4 um east, and the strip between it and the west edge
gets rows over the core's height (62 sites, 3.35 um, after the 2 um row halo
of the front end) with a tap in each. ``DONT_BUFFER_PORTS`` and the
do-not-touch marks are gone, so the flow's port buffering gives each chip
port a buffer, and placement puts the 385 descriptor buffers in the strip,
between their pins and the front end's. The descriptor pins moved to M4, which
carries no strap, and the strip's rails reach the grid through M6 straps that
run level with the front end's own supply pins, so no strap crosses a
descriptor track on M6 (run record ir-1).

The die grows from 299.70 x 199.80 to 302.13 x 201.42 um (60,855 um2, under
the goal of 61,200 um2), still 3:2. The channels shrink from 4.48 to about
3 um, and the front end still ends 5.24 um west of the keep-out. The reserved
bits 383:300 are buffered like the rest (the plan, section Port buffer
strip, gives the reason).

The first layout of the strip stopped in pin placement: the 31 clock, reset
and scan pins had only 20 places in the 3 um channel at every second M5
track. They now take every track.

Checks
------

``make pnr-rfu_top-check`` runs the top's floorplan rows and
``flow/check_floorplan.py --level rfu_top``, which now holds the strip:

::

   pass  die 302.130 x 201.420 um, ratio 1.5000 (target 3:2)
   pass  front end ends 5.24 um west of the keep-out (at least 2.0)
   pass  port buffer strip 5.400 um wide, PORT_BUFFER_STRIP 5.4
   pass  385 of 385 descriptor ports drive one buffer in the strip and nothing else
   pass  738 rows in the strip, 738 with a tap

=====================================  ===============  ===============
Figure                                 top-3            top-4
=====================================  ===============  ===============
Descriptor ports with a top buffer     0 of 385         385 of 385
Cells in the strip (buffers)           none             479
Die                                    299.70 x 199.80  302.13 x 201.42
Channels                               4.48 um          3.04, 2.97 um
Front end to keep-out                  9.91 um          5.24 um
Electrical check at the top            OPEN             passes
=====================================  ===============  ===============

The 479 buffers in the strip are the 385 port buffers and 94 that repair
added for the descriptor's hold into the front end. The strip check was seen
to fail on a bad input: on the routed top of run top-3, which has no strip,
it gives

::

   FAIL  port buffer strip -68.472 um wide, PORT_BUFFER_STRIP 5.4
   FAIL  0 of 385 descriptor ports drive one buffer in the strip and nothing else, not ['desc_data[0]', ...]
   FAIL  0 rows in the strip, 0 with a tap

(the width is negative there because that layout's rows start in the
corridor).
