First synthesis of each level
=============================

The three levels were synthesized from the RTL of the commits "Bank partition
RTL" and "Front end and top RTL", at SS with RVT and LVT cells, registers kept
by name and polarity, ``DFFHQNx1_ASAP7_75t_R`` as the only flop, and the
flow's constraints of each level (``make synth``). The top holds the front end
and the four banks as black boxes, so its figures cover the top logic alone.
Equivalence with the RTL passed at all three levels (``make equiv``), and
sign-off's early run passed its lock, sdc, constrained and exceptions checks
on each netlist.

Size
----

Area includes the SRAM macros (4 x 275.2 um2 and 687.97 um2 in a bank,
4 x 1,375.9 um2 in the front end). Cells count every instance, macros,
clock gates and the inverter that stands behind each flop's QN.

================  ======  =========  ==========  ===============  =============
Level             Cells   Registers  Area (um2)  Cell area (um2)  Planned cells
================  ======  =========  ==========  ===============  =============
``rfu_bank``      17,496  3,394      4,126.7     2,338.0          about 20,000
``rfu_frontend``  6,208   1,504      6,528.0     1,024.2          about 20,000
``rfu_top``       5,470   2,352      883.0       883.0            about 12,000
================  ======  =========  ==========  ===============  =============

The whole unit is 17,496 x 4 + 6,208 + 5,470 = 81,662 cells before scan
and repair, against about 112,000 in the plan. The bank is near its estimate.
The front end and the top are far below theirs: the front end's logic is
mostly its registers and the two CRC trees, and the top's is its registers
(crossbar, request repeat, metadata delay line and result) with little logic
between them. Nothing was added to close the gap, and the floorplan is sized
from these areas (54% gives a bank core of 7,642 um2, 52% a front-end core of
12,554 um2).

Timing
------

Two figures are given. Synthesis's own estimate of the layout counts
wires by a rough placement and port buffers, and takes the port budgets from
the mean clock arrival, as sign-off does. The report of the netlist takes ideal
clocks and wires by fan-out alone, with no buffering of large nets, so it is
pessimistic where one register drives many loads.

================  ====================  ===========  ==============
Level             Estimate of layout    Worst slack  Total negative
================  ====================  ===========  ==============
``rfu_bank``      met by 8 ps           -40.3 ps     -443.3 ps
``rfu_frontend``  met by 5 ps           -22.6 ps     -108.9 ps
``rfu_top``       met by 9 ps           -16.6 ps     -39.2 ps
================  ====================  ===========  ==============

The ten worst endpoints of each level (``build/LEVEL/synth/paths.txt``):

- Bank: nine are the bucket-age read word (``u_ages.read_word``), the
  1,024-way select of 2-bit ages that starts at ``b0_index`` in B0 (-40.3 to
  -17.7 ps), and one is the 32-bit lookup counter ``u_regs.lookups[31]``
  (-19.2 ps). The estimate's latest path is the epoch step into the ages
  (``u_regs.epoch_step`` to ``u_ages.age_q``), which fans out to all 2,048 age
  flops. The B3 update loop is not among the ten.
- Front end: all ten are the first CRC half (``f0_key`` to ``u_crc32.low_q``
  and ``u_crc32c.low_q``), from -22.6 to +1.2 ps.
- Top: all ten are the conflict and drop counters (``u_metadata.valid[9]`` to
  ``u_registers.conflicts`` and ``u_registers.drops``), which add up to four
  slots a cycle into 32 bits, from -16.6 to +47.0 ps.

SLVT was not needed by the estimate, so synthesis leaves it out.

Not checked
-----------

Hold is not timed at synthesis. The SRAM arcs rest on typical-only views with
a 10% derate, so the figures of the bank and front end are estimates. The top's
paths into and out of the partitions were timed against black boxes with no
Liberty yet, so they are not judged until the partitions' views exist.
