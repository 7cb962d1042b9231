Flat timing across the levels (flat-timing-1)
=============================================

The project's flat check (``make -f tools/checks.mk flat-timing``) times the
top with both partitions' final netlists and sign-off's parasitics of all
three levels. In run top-3 it missed hold in both modes:

::

   flat-timing func slow: worst setup slack 69.9 ps, worst hold slack -0.9 ps: FAIL
   flat-timing func fast: worst setup slack 247.8 ps, worst hold slack -3.7 ps: FAIL

The path ran from ``scan_in[0]`` into ``u_request3.req_data[35]``, a register
of the top's own chain. The top's own sign-off passed hold there at
+10.4 ps.

Cause
-----

Both runs count the port's input delay from the mean clock arrival. At the
top that mean is taken over the top's registers and the partitions' clock
pins with their views' insertion, but flat it is the mean over every register
of the chip, about 40 ps ahead of the top's registers. The offset was of our
own making: the top's flow delayed its own clock branch by three BUFx2
(``TOP_CLOCK_OFFSET_CELLS``), because the descriptor pins met the front end
with no cell of the top between them, and moving the top's reference later
was the only way left to give the front end's descriptor inputs more hold.

Fix
---

With the port buffer strip (run record port-buffers-1) the descriptor's hold
is repaired in the strip, so the delayed branch was removed and the tree
builder balances the top's registers against the partitions' registers
alone. The remaining difference between the references is covered in the
top's flow: its SDC takes every input as arriving 20 ps early
(``set_input_delay -min -20``), so that repair leaves margin both for flat
timing and for the front end's descriptor budget, which counts from the
front end's own registers. The sign-off SDC keeps the specification's 0 ps.

Result
------

Run top-4, all four sessions on sign-off's netlists and parasitics of the
three levels (``runs/excerpts/flat-timing.top-4.txt``):

::

   flat-timing func slow: worst setup slack 32.6 ps, worst hold slack 23.7 ps: PASS
   flat-timing func fast: worst setup slack 267.9 ps, worst hold slack 9.3 ps: PASS
   flat-timing shift slow: worst setup slack 7494.9 ps, worst hold slack 23.7 ps: PASS
   flat-timing shift fast: worst setup slack 7737.3 ps, worst hold slack 9.3 ps: PASS

=======================  ==========  ==========
Flat, worst slack        top-3       top-4
=======================  ==========  ==========
func SS setup            +69.9 ps    +32.6 ps
func SS hold             -0.9 ps     +23.7 ps
func FF hold             -3.7 ps     +9.3 ps
shift FF hold            -3.7 ps     +9.3 ps
=======================  ==========  ==========

The worst flat hold is now a path inside the top (``u_metadata.data[915]``
into ``u_metadata.data[783]`` through the scan input), at the same +9.3 ps as
the top's own sign-off, so no port path is worst any more. The worst flat
setup is inside a bank, whose own sign-off reads +32.5 ps. The flat check
reports no loaded net without parasitics. The check had been seen to fail in
run top-3, on the layout before this fix.
