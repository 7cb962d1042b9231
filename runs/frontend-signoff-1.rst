Front-end sign-off on the routed layout (frontend-signoff-1, frontend-signoff-2)
================================================================================

The front end went through a whole sign-off run, modes ``func`` and ``shift``
at the SS and FF corners, on the final layout of the partition flow. It was
built with the two flow fixes that the bank's first run called for (M5 straps
over the macros and a buffer at each ``scan_out`` pin, see the bank's record),
so its first run failed only one check. The RTL was not changed.

First run
---------

::

   FAIL  structure    fail unread_input: 84 unread inputs not listed under [[allow]] what = "unread_input": desc_data[300], desc_data[301], desc_data[302], desc_data[303], desc_data[304] and 79 more

Descriptor bits 383:300 are reserved and ignored by the interface
specification, and the port keeps the full 384-bit bus, so these 84 inputs
are read by nothing. They are listed bit by bit under ``[[allow]]`` with that
reason. The same configuration lists ``meta_conflict[0]`` as a constant
output. Slot 0 is the lowest slot and always wins a same-bank conflict, so
its conflict flag is tied low.

Every other check passed. The static drop was 0.45% on VDD and 0.44% on VSS,
against the 1.0% that the partition is given, and all four ``scan_out`` pins
have their own buffer.

Results
-------

======================  ======================  ======================
Figure                  frontend-signoff-1      frontend-signoff-2
======================  ======================  ======================
Verdict                 FAIL (structure)        PASS
Setup slack (func, SS)  +124.3 ps               +124.3 ps
Hold slack (func, FF)   +10.2 ps                +10.2 ps
Static drop VDD / VSS   0.45% / 0.44%           0.45% / 0.44%
Router violations       0                       0
DRC (judged rules)      0                       0
Cell area               1,359.3 um2             1,359.3 um2
Power (workload)        29.6 mW                 29.6 mW
Run time, peak memory   11 min 31 s, 9.0 GB     11 min 33 s, 9.2 GB
======================  ======================  ======================

The second run passed every check and recorded its figures in
``runs/signoff.csv``. Both runs used the same layout. A change to the make include between them
made the flow rebuild the front end from its floorplan, and the rebuilt final
DEF has the same components and nets. Peak memory is the sum over all of the
run's processes. Paths and power that touch the SRAMs rest on typical-only
views and are estimates.

Not checked
-----------

The DRC deck ran on 36 of the 140 windows of the die, and 16,371 markers in
rules that stock blocks also break were not judged. The ``rtl`` check left
128 of 5,312 compare points (the CRC registers among them) to random
simulation. Four mutants survived and are noted by the mutants check, which
passed. Global routing left an overflow of 82 tracks, which detailed routing
cleared with no violation. That figure, like every entry of the overflow
column in the runs table, is the global router's final overflow against the
capacity left after its 25% adjustment on M2 to M6, summed over gcell edges
(one or two tracks on each). The router reported free tracks on every such
edge in the full capacity (GRT-9010), so the layout was routed, and the
router's own check and sign-off's routing check found no violation. Flat timing with the top and the scan shift
simulation are run at the top.
