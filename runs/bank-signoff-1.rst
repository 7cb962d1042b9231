Bank sign-off on the routed layout (bank-signoff-1, bank-signoff-2)
===================================================================

The bank went through a whole sign-off run, modes ``func`` and ``shift`` at
the SS and FF corners, on the final layout of the partition flow (DEF and GDS
of the final stage). The first run failed three checks. All three were fixed
in the flow or the sign-off configuration, and the second run, on the rebuilt
layout, passed every check. The RTL was not changed.

First run
---------

::

   FAIL  structure    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": rsp_status[2]
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  ir           fail drop/VDD: 1.2707 % (at most 1), 8.89 mV at u_bucket_ram.g_macro[2].g_large.u_regfile (83.219, 54.624)
                      fail drop/VSS: 1.2684 % (at most 1), 8.88 mV at u_bucket_ram.g_macro[2].g_large.u_regfile (83.219, 54.24)

Every other check passed, among them slack at both corners and modes, clocks,
DRC, LVS, gate simulation, equivalence and mutants.

**Constant status bit.** The slot statuses are 0 to 3 (ok, member_down,
ecc_error, conflict), so bit 2 of the 3-bit ``rsp_status`` port is always 0.
This follows the interface specification, so the bit is listed under
``[[allow]]`` with that reason.

**Scan output without a buffer.** Synthesis drives ``rsp_status[2]`` and both
``scan_out`` bits from one tie cell through three port buffers. The placer's
timing-driven mode removes those buffers before it buffers the ports, and it
does not buffer a tied output. The scan stitch then found no buffer behind
``scan_out[0]`` and joined the pin straight to the tail flop's output, which
also drives functional logic. The stitch now adds a buffer of its own
whenever the walk back from a ``scan_out`` pin reaches the pin itself. Both
chains of the bank, and all four of the front end, now end in such a buffer.

**Static drop at the bucket memories.** Each register file is 8.4 um wide,
and the core's M5 straps run at a 5.4 um pitch for each net, so a macro got a
single M5 strap of each net. Its whole current (about 7 mA at 5 mW) went down
one column of M5 to M6 vias (2.4 mA at each, the highest in the grid). The
standard cells dropped at most 3.7 mV. The macro grid now has its own M5
straps at 2.16 um (0.12 um wide), joined to the M4 pin bars below and to the
M6 straps above, which gives every register file four straps of each net.
The floorplan and every later stage were rerun.

Results
-------

======================  ==================  ==================
Figure                  bank-signoff-1      bank-signoff-2
======================  ==================  ==================
Verdict                 FAIL (3 checks)     PASS
Setup slack (func, SS)  +30.8 ps            +70.0 ps
Hold slack (func, FF)   +10.9 ps            +11.1 ps
Static drop VDD / VSS   1.27% / 1.27%       0.57% / 0.55%
Router violations       0                   0
DRC (judged rules)      0                   0
Cell area               2,808.9 um2         2,786.9 um2
Power (workload)        51.0 mW             51.0 mW
Run time, peak memory   13 min 17 s, 5 GB   11 min 45 s, 9.5 GB
======================  ==================  ==================

The peak memory of the first run is that of its largest process, and of the
second the sum over all of its processes. Paths and power that touch the
SRAMs rest on typical-only views and are estimates. The second run recorded
its figures in ``runs/signoff.csv``.

Not checked
-----------

The DRC deck ran on 36 of the 96 windows of the die, and 13,346 markers in
rules that stock blocks also break were not judged. The ``rtl`` check left 6
of 10,879 compare points to random simulation. Four mutants survived (an
error-injection parity term and three in the age array) and are noted by the
mutants check, which passed. Flat timing with the top and the scan shift
simulation are run at the top.

After the second run, a change to the make include made the flow rebuild the
bank from its floorplan. The rebuilt final DEF has the same components and
nets as the one signed off, and its views were written from it.

The overflow of 5 tracks in the runs table is the global router's final
overflow against the capacity left after its 25% adjustment on M2 to M6, on
five gcell edges of one track each. Every such edge had free tracks in the
full capacity (GRT-9010), and detailed routing finished with no violation, so
it does not mean an unrouted net.
