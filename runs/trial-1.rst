Trial netlist and placement (trial-1)
=====================================

The first full-size pass: every unit, all 24 macros and all four banks, from
the RTL through synthesis to a placed layout at each level, at 1.0 GHz from
the start. Figures are at SS with 5% OCV and 30 ps setup uncertainty. SRAM
arcs rest on typical-only views with a 10% derate, so every SRAM figure is an
estimate.

Synthesis
---------

The first synthesis (``runs/cells.rst``) gave 17,496 cells per bank, 6,208 in
the front end and 5,470 in the top, against the plan's 20,000, 20,000 and
12,000. The bank is near its estimate at ``BUCKETS_PER_BANK`` = 1024, and 512
would take it further away, so we kept 1024. The front end and the top are far
below theirs, because their logic is mostly registers, and we added nothing to
reach a size. The floorplan was derived again from these areas.

The first CRC, written as a 256-step loop, missed the clock by about 3 ns,
because synthesis never balanced the XOR chains. Writing each CRC bit as one
wide XOR of key bits, from a constant function, fixed it before placement.

Placement
---------

============  ===========  =========  =========  ===========================  ========
Level         Utilization  Setup WNS  Hold (FF)  Worst endpoint               SLVT
============  ===========  =========  =========  ===========================  ========
rfu_bank      54.5%        +55.3 ps   -1.5 ps    ``b2_inject_flip[31]`` (B2)  2.3%
rfu_frontend  52.9%        +39.2 ps   -12.3 ps   ``u_crc32c.low_q[6]`` (F1)   2.8%
rfu_top       corridor     -38.8 ps   +8.0 ps    ``u_frontend/scan_en``       not read
============  ===========  =========  =========  ===========================  ========

Utilization counts the scan flops at the area of the plain flops they replace
(57.7% in the bank with the scan flops' own area). Hold at placement is with
ideal clocks. Both partitions meet setup at placement with margin, and their
worst paths are ordinary pipeline stages, so no RTL change was needed for
timing. The bank's B3 update loop is not among its worst paths.

The top was placed on abstracts that we made from the partitions' placed
databases, since their real views came later. Its only miss at placement is
``scan_en`` into the front end: the flow SDC gives ``scan_en`` the 400 ps
input budget of a functional port, at 1 GHz, although it only switches in
shift. Without those paths the top's placement slack is +81.2 ps.

Global route of the top
-----------------------

The first global route (grt1) left one gcell edge short of tracks at the die's
top-left edge, because repair had buffered the descriptor nets into the
corridor. Marking those nets don't-touch (they run straight from the west pins
to the front end) cleared it. The second (grt2) had no overflow.

Around the keep-out, 87 nets cross it on M6 (87 of 392 tracks). Beside it, 63
nets use M2, 93 use M4 and 62 use M6, out of 702, 570 and 427 tracks. The
busiest spot was 83% of capacity near the east-edge result registers, not at
the keep-out. The front end sends 244 slot and metadata wires east (120 slot
and 124 metadata bits), about half the plan's 480, because slots 1 to 3 carry
only valid, bank and index.

After global route the top read -77.8 ps setup and -45.6 ps hold. The top's
registers had about 594 ps of clock insertion against 440 ps at the partition
clock pins, because the interim abstracts have no clock tree inside; the
balance is redone on the real views in the next pass.

SRAM hold (DR-9)
----------------

With ideal clocks, one bank SRAM input and eight front-end SRAM inputs have
negative hold, and 176 and 112 are below 25 ps. After the partitions' clock
trees none needed a hold buffer (worst +30.5 ps in the bank, +26.9 ps in the
front end), because the tree clocks the SRAMs ahead of the flops. If sign-off
sees them clocked 25 ps later, we estimate about two buffers an input, 350 in
a bank and 220 in the front end. The macros' pin channels (14.9 to 22.6 um)
have room for that.

Not checked in this pass
------------------------

Hold at the top on real views, detailed routing of the top, power and IR drop,
and the whole sign-off. These belong to the first full pass.
