Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below has a failing case, its severity,
the fix that the plan or the specification now carries, and the bench run or
flow run that covers it. Bench runs are named by their ``+test`` argument
(``signoff run --only bench``). A second review of the plan added R-1 to R-3;
the rest of our own findings follow from writing the specification.

Cases worked and found sound: the 16-cycle latency on every bank, the
four-deep forwarding window (hits 1 to 3 cycles apart forwarded from B3 to B5,
4 apart forwarded from B6 on the same edge as the write, 5 apart read from
memory), writes followed by lookups in the next cycle, the sustained access
rate of the single-port and 1R1W macros, the die derivation and the
SRAM-launched stages at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With an 8-bit timestamp alone, D = 100 and hits at ticks 10 and 300
       give (300 - 10) mod 256 = 34, so a bucket idle for 290 ticks looks
       busy and its move never commits.
     - serious
     - A 2-bit age per bucket in flops, epochs of 128 ticks, D at most 127.
       The idle test is then exact.
     - ``drain_interval`` (gaps of 127, 128, 255, 256, 300 and 1,000 ticks at
       D of 0, 1 and 127)
   * - DR-2
     - Memories power up random and about half of all words decode as a
       double error. A configuration write that honours the old word's check
       can never initialize such a bucket.
     - serious
     - A full bucket write ignores the old word and its check bits and writes
       a fresh code word. It is not counted as an error.
     - ``ecc_inject`` (repair of a double-error bucket, read back clean);
       gate simulation from random memories
   * - DR-3
     - A lookup that found a double error is forwarded to the next lookup of
       the bucket, which returns ``ok`` with a wrong member and writes it
       back with valid check bits.
     - serious
     - Each in-flight update carries a will-write bit and only such stages
       are matched. A full write's injected status travels with it.
     - ``ecc_inject`` (lookups 1 to 5 cycles after a double-error injection
       all return ``ecc_error``, bucket unchanged)
   * - DR-4
     - A mid-traffic reset clears the tick but keeps old last-hit ticks, so
       (0 - 179) mod 256 = 77 > D = 20 commits a move while older packets are
       still queued.
     - serious
     - Reset sets every age to 3 (idle only two epochs after reset) and
       every member down. The specification lists what software restores.
     - ``reset_mid_traffic``, ``set_pending_age``
   * - DR-5
     - With square banks the corridor is the remainder, 29 um, and about 480
       wires must pass the 25 um keep-out in 2 um on each side.
     - serious
     - The corridor height comes from the wire count, at least 50 um, and
       the banks are wider than tall.
     - top global route with no overflow around the keep-out (runs/)
   * - DR-6
     - A 128-bit list entry can't be read back through a 64-bit field.
     - medium
     - List reads return the half that address bit 10 selects.
     - ``config_tables`` (both halves in every list macro)
   * - DR-7
     - The kit's macro models are single port (register file) and OR new
       data into old, so 0x03 overwritten by 0x04 reads 0x07.
     - medium
     - A model of our own for each macro, overwriting.
     - ``config_tables`` (overwrites that clear bits); sign-off's macros check
   * - DR-8
     - Error injection on "the next bucket write" hits an arbitrary lookup at
       full rate.
     - medium
     - The flip mask travels with a full bucket write.
     - ``ecc_inject``
   * - DR-9
     - Every SRAM input needs 55 ps of hold (derated), more than a flop's
       clock-to-output at FF.
     - medium
     - Room for hold buffers at each macro's pin side and a hold margin in
       the flow.
     - FF hold and hold-buffer count after the clock tree (runs/)
   * - DR-10
     - 2048 buckets a bank needs eight register files and a die taller than
       the keep-out allows.
     - minor
     - The plan states that 2048 is not planned, and why.
     - none needed
   * - DR-11
     - The top's M8 runs parallel to the partitions' M6 supply pins, and MX
       moves them.
     - medium
     - M7 straps join M8 to the partitions' M6 pins, whose straps are
       symmetric about the partition's horizontal centre line.
     - sign-off grid and macros checks at the top; the floorplan check
   * - DR-12
     - Results keep leaving for a few cycles after ``rst_n`` falls, because
       reset is registered on entry.
     - minor
     - The specification gives the number: up to three, in the cycle in
       which ``rst_n`` falls and the two after.
     - ``reset_mid_traffic``
   * - DR-13
     - A flow SDC that holds ``scan_en`` at 1 leaves gated shift paths
       without hold repair, since OpenSTA passes no edge through such a gate.
     - minor
     - The flow's SDC leaves ``scan_en`` free; sign-off's modes hold it.
     - sign-off hold in mode ``shift`` at FF
   * - DR-14
     - Sign-off refuses a parameter override on a hardened instance, and the
       front end and top need the bucket count.
     - minor
     - ``BUCKETS_PER_BANK`` lives in the package.
     - sign-off design check
   * - R-1
     - Set-pending writes the bucket, and a bucket write sets age 0. With
       D = 50, last hit at tick 10 and the age at 2, a set-pending makes the
       next lookup compute 21 - 10 = 11 and keep the old member. After a reset
       the opposite happens: a stale tick of 100 gives (5 - 100) mod 256 = 161
       and a move commits at once.
     - serious
     - Set-pending keeps the age and the last-hit tick, and the forwarded
       update carries the age. Only lookups and full writes set age 0, and
       both store the current tick.
     - ``set_pending_age``
   * - R-2
     - The two-epoch protection after reset is timed by the prescaler's reset
       value. With p = 10 and D = 100 software expects about 102 us, but at
       p = 0 two epochs last 256 cycles, and a lookup 1 us after reset commits
       a pending move.
     - serious
     - A run bit in each bank's control register, 0 after reset. While it is
       0 the tick and the epoch count hold, so no unforced move can commit.
       Software sets it after restoring the prescale and drain intervals, and
       the two epochs count from there.
     - ``set_pending_age``, ``reset_mid_traffic``
   * - R-3
     - A lookup up to four cycles behind a full write of a bucket that holds
       an uncorrectable word reads the old word, reports ``ecc_error`` and
       drops the packet, although the good value is in flight.
     - serious
     - When a forward is taken, the ECC result of the word read from memory
       is ignored, with its status, write inhibit and counts. The forwarded
       value carries the status of the word that memory will hold.
     - ``ecc_inject``
   * - R-4
     - A full write with a flip mask of three or more bits is miscorrected on
       a later read, but a forward of the clean value would hide that, so the
       same lookup would give two answers depending on its distance.
     - minor
     - The in-flight value of a full write is the decode of the injected
       word, so a forwarded access sees what a memory read gives.
     - ``ecc_inject``, ``random_mixed``
   * - R-5
     - The top leaves reset two cycles before the partitions. With a reset of
       two cycles, the front end's last slot request (still valid in the
       cycle before its own reset acts) enters the top after the top's reset
       and produces a stray result.
     - medium
     - The minimum reset length is 3 cycles, so every partition output is
       clear before the top leaves reset.
     - ``reset_mid_traffic`` (reset at exactly 3 cycles)
   * - R-6
     - Counters and drain intervals read or written at different stages from
       the lookups that use them would make their order depend on distance.
     - minor
     - Every bank register access happens in B3 with the lookups, member and
       liveness accesses in B4, list and front-end registers in F1, top
       registers in R1, so every effect is in arrival order.
     - ``config_tables``, ``random_mixed``
   * - R-7
     - The first layout joined the 385 descriptor pins to the front end's
       pins a micron away with no cell of the top between them, so the chip's
       wire drove a partition pin directly and sign-off's port rule failed on
       every descriptor bit. The top could not repair the descriptor's hold
       either, so it delayed its own clock branch by three buffers, which put
       its registers about 40 ps after the chip's mean clock arrival, and
       flat timing then missed hold by 3.7 ps from ``scan_in[0]``.
     - serious
     - A 5.4 um strip of port buffers, with rows and taps, between the west
       edge and the front end, which moves 5.4 um east. The die grows to
       302.13 x 201.42 um (3:2, under the outline goal), the channels shrink
       to 3 um and the front end still ends 5.24 um west of the keep-out. The
       top's delayed clock branch is removed, the strip's repair carries the
       descriptor's hold, and the front end keeps 20 ps of it (minimum input
       delay -20 ps instead of -60).
     - Run top-4: the top's floorplan check (strip, taps, one buffer a
       descriptor port), sign-off's electrical check at the top, flat timing

Review of the error index ECO
-----------------------------

The plan of the release 1.1 ECO (plan, Release 1.1: error index ECO) was
reviewed before its layout script was written, with timing measured on the
routed 1.0 bank and a probe of the patch logic connected to its nets. Cases
worked and found sound: the capture enable's setup (the D net of
``b3_ecc_error`` has about 390 ps at SS, off the update loop), hold on the new
D pins (about 40 ps at FF), a clear and a capture never in one cycle and in
arrival order in adjacent cycles, the read decode without ``b2_valid`` (as in
the RTL), the unchanged names of the 1.0 registers in the patched synthesis,
room for the new cells by the register block, the bank's LEF blocking M1 to
M6 over the whole outline, and the index width at 512 buckets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - With every new cell by the register block, the twelve gates that OR
       the register into ``b3_payload`` stand 26 to 34 um from their flops,
       and the 1.0 D nets run out to them and back. A probe gave
       ``b3_payload[6]`` +47 ps at SS instead of +259.
     - medium
     - The gate that drives a ``b3_payload`` D pin starts beside that flop.
       The plan's timing paragraph now counts the OR behind the 1.0 D net.
     - Run eco-1: slack of ``b3_payload`` bits 31, 30 and 9:0 before and
       after; sign-off slack of the changed bank
   * - E-2
     - The targets table estimated about 40 gates; the patch logic is 56
       gates and 12 flops, 69 cells with the buffer on ``uncorrectable``.
       Chain inverters, as step 4 first read, would have made 81, over the
       goal of 80. The scan enable leaf was missing from the rerouted nets.
     - medium
     - The estimate is corrected in the plan and no inverter is added. The
       goals, written before the first run, stay.
     - The changed bank's frozen and goals checks
   * - E-3
     - The plan said twelve inverting cells keep the chain's polarity. Every
       scan flop inverts, so twelve more flops already keep it, and an added
       inverter would stop the floorplan check's chain trace.
     - minor
     - The flops are stitched QN to SI with no other cell.
     - Own check scan-shift on release 1.1 (bank chains 12 cells longer,
       same inversion)
   * - E-4
     - The first 1.1 top configuration and the own checks still read the
       1.0 bank's GDS, views, netlist and parasitics. Writing the ECO's views
       over the 1.0 ones would make the 1.0 top read 1.1 views unseen.
     - medium
     - The changed bank is the layout variant ``error_index`` with views of
       its own; the 1.1 configurations and the own checks' release switch
       name them, and the 1.0 files stay as released.
     - Whole sign-off of ``rfu_top_error_index``; own checks of release 1.1;
       the release 1.0 hashes checked before and after the ECO
   * - E-5
     - All twelve flops on one clock leaf of the counter make its other sinks
       about 4 ps later at FF; ``u_regs.lookups[29]`` SI hold fell from
       +15.5 to +9.5 ps in the probe, below the flow's 10 ps margin.
     - minor
     - Each new flop takes the leaf of the counter flop nearest to it, and
       the chain link is taken between flops on those leaves. The new flops
       landed by one counter flop, so they share its leaf; the figure is
       reported.
     - Run eco-1: worst hold of the changed bank at FF
   * - E-6
     - ``more`` is set only while ``valid`` is 1 and both clear together, so
       a mutant that drops ``error_more ||`` or swaps the clear and capture
       priority changes nothing that a port can show.
     - minor
     - None in the design. Such a mutant, if drawn, is listed as equivalent
       with this reason.
     - Mutants of the patched copy

Review of the spare cells
-------------------------

The spare-cell plan of release 1.2 (plan, Release 1.2: spare cells) was
reviewed before its first sign-off run, with the clusters placed and measured
on the routed 1.1 layouts by a script of the review's own. Cases worked and
found sound: the cluster's width and area and its 27 tied pins, the cluster
counts and added cells, leakage (1.6 nW a cluster at TT, 22.5 nW at SS), no
fanout or capacitance limit on the tie cell in the library or the SDC, the
k-medians (settled in 15 to 21 rounds), the distance estimates (12.0, 15.5
and 24.5 um after legalization against 20, 20 and 30), free room (7,942,
12,787 and 28,541 um of free row against 207, 100 and 113 um needed), every
top cluster at least 4.3 um outside the keep-out's margin, the partitions'
abstracts blocking M1 to M6 over the whole outline, the names (no brackets,
``_nor2_`` never matching ``_xnor2_``), and X after reset and the floorplan
check with spares.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The scan shift check fails on every flop that is on no chain, so the
       66 spare flops of the bank (32 in the front end, 332 in the flattened
       top) fail it and no level of release 1.2 could sign off.
     - serious
     - The check accepts a spare flop off the chains only when its D, SI, SE
       and CLK pins are all on its own cluster's tie net; any other flop off
       the chains still fails. The plan says so.
     - Own check scan-shift on release 1.2
   * - S-2
     - The plan said no wire of the clock tree moves. The error index ECO
       moved two clock leaves as neighbours, and the router may move any wire
       over a cluster; a clock wire runs over most bank clusters.
     - medium
     - The plan claims only the tree's cells, places and sinks. Clock nets
       whose wires changed are counted in the run record, and sign-off's
       hold at FF judges them.
     - Frozen clock_tree of each 1.2 level; sign-off slack at FF; run
       spares-2 (clock nets rerouted)
   * - S-3
     - The rerouted-net goals allow two neighbours a cluster; the ECO of 1.1
       moved about 2.4 for each 13 cells, which would give 114, 55 and 62
       against 99, 48 and 54.
     - medium
     - The goals stay as written before the first run. The first run missed
       the front end's (67); the placement rule was refined (plan, Placement)
       so that a cluster's tie net stays in open room.
     - Goals of each 1.2 configuration; runs spares-1 and spares-2
   * - S-4
     - The plan routed the tie nets on M1 to M3, but every level routes from
       M2 up and the flow cannot lower the top layer on a routed database.
     - medium
     - The tie nets use the level's own layers, in practice M2 and M3.
     - Sign-off routing check of each 1.2 level
   * - S-5
     - 40 um of new wire on an ``SDFHx1`` output adds about 50 ps at SS, not
       20 ps.
     - minor
     - Figure corrected; a longer run is driven through the cluster's buffer.
     - None in release 1.2 (no spare is wired)
   * - S-6
     - A NAND2 with one input tied low gives a constant 1, not an inverter.
     - minor
     - The plan says "with its inputs joined".
     - None in release 1.2
   * - S-7
     - The error index ECO, built from the cluster's cells, needs about 130
       gates, about 13 clusters' worth, not five.
     - minor
     - The sizing paragraph is restated; the counts stay.
     - None
   * - S-8
     - Three figures of the count table were off: the front end has 9,314
       placed cells, the top's utilization rises 0.2 point, and the figure is
       placed cells, not sign-off's logic cells.
     - minor
     - Table corrected.
     - Run spares-2 (cells and area)
   * - S-9
     - The tie net carries 25 to 28 fF with its wire, not about 24 fF.
     - minor
     - Figure corrected; no limit applies.
     - Sign-off electrical check
   * - S-10
     - The spare check fails on a spare whose output drives a net, so the
       first metal fix that uses a spare would fail it.
     - minor
     - For release 1.2 every spare must be free. The next ECO changes the
       rule so that a spare with its output on a net counts as used and must
       have no input left on the tie net; the plan says so.
     - Own check spare-cells, and its bad-input cases
   * - S-11
     - With no do-not-touch mark, a later repair step could resize or remove
       an unloaded spare and change the base layers.
     - minor
     - Every spare cell and tie net is marked do-not-touch in the database.
     - Frozen check of the next ECO

Review of the error source ECO
------------------------------

The metal-only ECO of release 1.3 (plan, Release 1.3: error source, a
metal-only ECO) was reviewed before its script, by building the change as
planned on a copy of the routed 1.2 bank in memory, routing it and timing it
at SS and FF, with a SAT proof on the 1.2 netlist for the operation code.
Cases worked and found sound: the next-state and read equations against the
RTL; ``uncorrectable`` can be 1 only for operations 0, 2 and 3 (every other
value, the bucket write included, proved impossible), so ``b2_op[1]`` QN alone
is the lookup under load; setup into the new flop (+156 ps) and through
``b2_op[1]`` QN (+77 ps) and the read of bit 29 (+430 ps and more); hold at
FF into the new flop (+48 ps) and on the leaf's other sinks (worst +13.9 ps);
the leaf's arrival moving 1.3 to 2.1 ps; the chain link rule (11 candidate
links on the leaf, the nearest in chain 0, none across leaves) and shift hold
into ``error_index[9]`` (+31.7 to +39.1 ps); X after reset (``keep`` is the
bank reset through buffers and inverters, so in reset D is 0 whatever the
flop and ``uncorrectable`` hold); the clusters' composition and the distance
target with one flop used (14.96 um); 18 nets rerouted with no neighbour
moved; the interface text and its example. The bank's worst paths use no
tapped net and not the new flop's leaf. One risk was named but not shown as a
fault: equivalence must match a register named ``spare_bank_c08_sdff_0`` to
the RTL's ``u_regs.error_lookup``, which no earlier release needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The used spares and their tie nets are do-not-touch in the 1.2
       database (S-11), which refuses the first disconnect (ODB-0370 on the
       instance, then ODB-0372 on the tie net). The plan did not say so, and
       its script would stop there.
     - serious
     - The script clears the mark on the seven used spares and the two tie
       nets for the edit and sets it again after it.
     - ECO run log (run error-source-1); own spare-cell check on 1.3
   * - M-2
     - The used-spare rule fails a used spare with any input on a tie net,
       so the constant 1 that release 1.2 offered (an inverter or NAND2 with
       its input on the tie net), or an ``AOI21`` used as a NAND2 with B tied,
       would fail a later fix.
     - medium
     - None for release 1.3, whose ten used inputs are all on functional
       nets. The rule stays as the check's plan states it, and the plan and
       the integration notes say that a fix that needs a constant changes the
       rule first. Release 1.4 changed it: an input that the release's list
       of used spares names as a constant may stay on the tie net.
     - Own check spare-cells-bad, cases (f), (i) and (j)
   * - M-3
     - The plan expected changes on about M2 to M5 and their vias. Three of
       the rerouted nets already run on M6, and every moved pin changes a V1
       cut.
     - medium
     - The plan allows V1 to V5 and M2 to M6, and a difference below V1
       would mean a changed cell.
     - Layer comparison of the 1.2 and 1.3 bank GDS (make error-source-masks)
   * - M-4
     - The test team was to be told only the new length and polarity. The new
       flop becomes cell 1,652 of bank chain 0, so the 58 cells after it move,
       and top chains 6, 8, 10 and 12 change, which the integration notes'
       scan table gives as 1,709 and inverting.
     - medium
     - The plan and the integration notes give the chains, lengths,
       polarity and the new position, and say that the patterns of those
       four chains are generated again.
     - Own check scan-shift on the 1.3 bank and top
   * - M-5
     - Timing estimates off: into ``b3_payload[29]`` about +109 ps against
       +110 to +140 ps, because the tap on ``b2_op[1]`` QN, the heavier
       ``INVxp33`` and the new gates lie on one path; hold into that flop
       falls to +74.5 ps instead of rising; the shortest hold into the new
       flop comes from ``b2_op[1]`` (+47.9 ps), not its own loop (+55.1 ps).
     - medium
     - The plan's table is corrected. No path misses.
     - Run record error-source-1 (changed endpoints before and after);
       sign-off slack
   * - M-6
     - The new flop's leaf already has the bank's slowest clock edge (47.4 ps
       at the typical corner); the new sink at its far end reads 52.9 ps with
       the flow's parasitics, against 60 ps.
     - minor
     - The plan states the figure and the margin.
     - Sign-off clocks check of rfu_bank_error_source
   * - M-7
     - Counts in the plan: seven gates of each cluster stay free, not five,
       and the flop's QN net routes to 18 um, not under 15 um.
     - minor
     - Text corrected.
     - None needed
   * - M-8
     - "Spares used 7" is written as a goal of the frozen check, which has no
       such figure.
     - minor
     - The own spare-cell check takes each level's planned count of used
       spares and fails on any other.
     - Own check spare-cells on 1.3
   * - M-9
     - The 1.2 plan says the flow keeps ``xp`` cells out of the design; the
       1.2 bank holds 466, and the driver of the tapped bit 29 net is an
       ``INVxp33`` that a layout repair step chose.
     - minor
     - Text corrected.
     - None needed
   * - M-10
     - No four-state run reads bit 29 after reset. The X-after-reset check
       sends one operation that needs no memory and watches only
       ``rsp_valid``.
     - minor
     - The bank's run reads register 11 as its transaction and requires a
       known, zero ``rsp_data`` with the response.
     - Own check x-after-reset on every release

Review of the 1.1 GHz grade
---------------------------

The plan for release 1.4 (plan, Release 1.4: the 1.1 GHz grade) was reviewed
after its first run and before the flow changes, by recomputing its budgets
and working the named cases through the first run's layouts: the grade's flow
parasitics at every level, the partitions' sign-off timing, power and IR, and
a flat timing of the three final netlists with the grade's constraints.
Cases worked and found sound: the descriptor from the chip's pin through the
strip (93.7 ps of its 120 ps) into F0 (+48.6 ps at sign-off in the front end,
+92.5 ps flat) and its hold (+44.3 ps flat); the result path (+143.2 ps at
the top); X1 to X2 (+374 ps); the far bank's requests (+474 ps flat) and
responses (+432 ps); the SRAM read with error correction into B2 (+232 ps)
and the B3 update (+64 to +80 ps); hold at FF (+10.0 ps in the bank, no
endpoint both under +60 ps of setup and +25 ps of hold); IR drop (0.61% in
each partition, the top scaled to 1.71%, 2.31% in sum); the SLVT share (4.1%,
2.3% and 1.2%); shift at 100 MHz at every level; and every sum of the budget
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The plan's cause A says sign-off times ``scan_en`` at 10 ns in
       ``shift``, but the shift constraints hold it at 1, as ``func`` holds
       it at 0. No sign-off run of the first run has an endpoint that starts
       at ``scan_en``, so its paths into the scan enables, the 45 clock gates
       and the SRAM enables are checked by no mode.
     - medium
     - The grade's shift constraints leave ``scan_en`` free, so ``shift``
       times it at 10 ns with 2,500 ps outside a partition and 2,000 ps at
       the chip. The 1.0 GHz part's released constraints stay as they are.
     - Sign-off timing of every 1.4 level in ``shift``
   * - G-2
     - The setup margin of cause B works mostly on ``scan_en``: 65 of the
       bank's 66 flow endpoints under +20 ps start there, the worst already
       in SLVT and behind the SRAMs' early clock. A run with the margin alone
       (grade-2) left the bank at -3.0 ps in the flow.
     - medium
     - The partitions' flow constraints take ``scan_en`` to arrive with the
       clock, which no timing exception needs, since ``shift`` now times it.
       The margin stays for cause B.
     - Runs grade-2 and grade-3; sign-off of rfu_bank_1100mhz
   * - G-3
     - The scan ports run from a partition's chain end to a chip pin through
       the top's buffers only, but got the boundary budget (550 ps outside).
       That leaves the top 50 ps out and 150 ps in, where its buffers take
       84 to 101 and 194 to 209 ps, so a front end that meets its own goal
       gives about -29 ps at ``scan_out[2]``.
     - medium
     - The partitions give the top 620 ps of a scan input and 610 ps of a
       scan output, counted from the chip's 400 and 500 ps, and the budget
       table lists both.
     - Sign-off of every 1.4 level; own check flat-timing
   * - G-4
     - Skipping the global-route repair at the top (cause D) removes about
       2,650 buffers, so the top has 8,086 placed cells, 28% under the goal
       of 1.3 within 10%, and 13 spare clusters in place of 18 (largest
       distance 28.08 um against 30).
     - minor
     - The top's goal is restated without those buffers (about 8,100), and
       its spare clusters follow the 1.2 rule of 2% of placed cells.
     - Own checks spare-cells and floorplan-targets on 1.4
   * - G-5
     - Cause E's text says the front end's hold repair overshot its margin.
       It fell short: +12.2 ps on the global routes, +5.2 ps once routed.
       Flat timing reads the same hold inside a block as the block alone.
     - minor
     - Text corrected. The 20 ps margin covers the estimate's error.
     - Sign-off hold of rfu_frontend_1100mhz at FF
   * - G-6
     - "The top's share shrinks by 91 ps" holds for the result path only. Of
       the descriptor's budget the strip loses 80 ps and the front end 11.
     - minor
     - Text corrected.
     - None needed
   * - G-7
     - The tick prescaler counts cycles, so the same software gives drain
       intervals 9.1% shorter in time on the grade (93.1 us in place of
       102.4 us at ``p`` = 10 and 100 ticks), and the interface gave the
       clock as 1.0 GHz only.
     - minor
     - The interface specification gives both clocks and says how software
       scales the drain interval, and the integration notes repeat it.
     - None; the bench's drain interval cases count ticks, which the grade
       does not change

Three weaknesses were named without a failing case. The flow's Vt plan caps
SLVT at 30% only after placement and the clock tree, so later repairs are
bounded by the own floorplan check at 32% alone. Repairs give some registers
LVT or SLVT, although the Vt plan's text says that they stay RVT (80 LVT and 9
SLVT scan flops in the grade's bank, 62 and 8 in 1.3). Flat timing takes the
mean arrival over all the chip's registers as the reference, about 21 ps
later than the top's own at SS, so flat reads outputs more kindly and input
hold more harshly than the top alone.

Release 1.5: SRAM clock gating
------------------------------

The plan for release 1.5 (plan, Release 1.5: SRAM clock gating) was reviewed
before the flow changes, with the patched wrappers, by working the named cases
through the RTL in the four-state simulator (every top run, the bank-port
runs, a two-state random start and copies with broken gates), through the
kit's Liberty, through timing runs on the 1.3 and 1.4 sign-off layouts with
the SRAM clock pins moved, and through one run of the tree builder on a gate
that drives a register file. Cases worked and found sound: a read and a
write-back to one register file in one cycle, on the same row (the read is
forwarded) and on different rows (399 such cycles on bank 0 in the workload);
hits 1 to 5 cycles apart; configuration writes and read-backs of a list
memory, the member table and a bucket; error injection and the error index's
capture; the first access after reset; scan shift, in which every SRAM is
clocked with its enables low; the gate's enable hold at FF (over +100 ps);
glitches, which the gate's latch rules out; hold at the SRAM inputs at FF
(70 to 220 more hold buffers a level estimated); the power of the gates (0.1
mW a level at most); and IR drop, which falls with the power.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - The plan put each gate's clock pin at the registers' level with its
       SRAM one gate delay later. The tree builder puts a BUFx12 under every
       gate (ICG 36.8 ps and buffer 50.9 ps at SS in a trial), so the gate
       leads its SRAM pin by about 88 ps, and the plan's fallback (moving a
       read gate to the 1.4 SRAM branch, 170 ps) would put the SRAM back at
       the registers' median (258 ps against 256 ps). With the SRAM pins at
       the median the grade's bucket read path falls from +170.2 to +43.6 ps
       at 909 ps.
     - medium
     - The plan describes the gate and its buffer, drops the fallback, and
       takes the SRAM arrivals from the first layout. The gate check allows
       clock buffers that serve one SRAM pin alone.
     - Run sram-gating-1 (clock arrivals at each gate, buffer and SRAM pin);
       sign-off setup into B2 at 909 ps
   * - CG-2
     - The enable budget used FF figures at SS (55 ps clock to output and
       30 ps gate setup, where SS gives 112 and 64 to 71 ps) and left out the
       gate's early clock. The list memories' enable runs through the
       high-fanout ``f0_active`` and had +153 ps at its ``ce_in`` in 1.4.
     - minor
     - Budget table corrected at SS, with the gate's lead on the registers.
     - Sign-off setup at every gate's enable in ``func`` at SS, at 1,000 and
       909 ps
   * - CG-3
     - The power goals assumed one read, one write and one member read every
       cycle. Sign-off's activity covers the whole workload run with its
       prologue, where the gated pins add up to 1.79 pin-equivalents in a bank
       and 0.58 in the front end, so the goals sat 11 to 17% over the
       estimate, and a bank could waste about two SRAM pins and still meet
       its goal.
     - minor
     - Estimates from the enables' duties (31.7, 20.6 and 153.0 mW at
       1.0 GHz, 34.8, 22.6 and 167.6 mW at 1.1 GHz) and goals about 5% over
       them.
     - Sign-off power at TT at every level, with each macro's power in run
       release-1.5
   * - CG-4
     - The equivalence put each gate's enable on its SRAM's enable pin before
       the proof, so a netlist with a register file's ``ren_in`` tied to 0
       gave the same proof input and passed, and 13 pins a part went
       uncompared.
     - minor
     - The netlist copy is refused unless the gate's enable and the SRAM's
       enable pin are one net, and only the clock pin is moved. The tied
       copy now stops the proof.
     - ``make sram-gating-equiv-1.3`` and ``sram-gating-equiv-bad``
   * - CG-5
     - The assertion checked only that an enabled edge passes. A copy whose
       write gates open on every bucket write passed the forwarding,
       workload and random cases. The select was sampled at the falling
       edge, when the bench changes ``scan_en``, and the plan said the
       assertions are live in netlist runs, which have no wrappers.
     - minor
     - Each gate has a passed and a blocked check, both sampled at the rising
       edge and judged at the next falling edge. The open-gate copy joins the
       missed-access copy as a bad input. The plan says where the assertions
       are live. No case has an access in the cycle in which ``scan_en``
       falls, and the bench stays locked, so that edge is left to the gate's
       design and to the timing of ``scan_en`` in ``shift``.
     - ``make sram-gating-assert-check``; ``make sram-gating-sim``

Release 1.6: hold and clock tree
--------------------------------

The plan for release 1.6 (plan, Release 1.6: hold and clock tree) was
reviewed before the flow changes were committed, by working the named cases
through the sign-off netlists and parasitics of both parts of release 1.5 in
short timing sessions: the front end alone and flat, per descriptor bit, the
top's clock port and root, the tree's nets at SS, the scan ports and the
power figures. Cases worked and found sound: the port registers' window at
SS and FF (at most 20.2 and 26.2 ps from the mean against 50 and 45.5 ps,
and no capture register moves); setup of the descriptor into F0 at SS
(+89.2 and +83.5 ps in the front end alone, +214.6 and +103.7 ps flat) and
out of F0 (+86.9 and +57.8 ps), which the budget cannot lower; the plan's
example bit ``f0_key[0]``; chain polarity, ports and lengths under the new
order, with capture independent of it; a chain across a gate's branch, no
worse than a pair on two leaves today; IR drop (1.38% and 1.65% on VDD
against 3%); the hold-buffer goals against the counts by class.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - The budget of 0 ps rested on ``f0_key[0]``. Per bit, flat timing
       needs from 2 ps less to 9 ps more than the front end's own timing
       (up to 10.3 ps in the 1.1 GHz part), the repair's 20 ps margin ended
       as low as +13.1 ps at the front end's sign-off, and the 26 strip
       buffers of the 1.0 GHz part go too. ``desc_data[298]`` into
       ``f0_kind[0]`` would end at +4.3 ps flat, five bits under +8 ps.
     - serious
     - The budget is -10 ps (10.3 + 6.9 + 8 = 25.2 ps over the front end's
       own need, against 30 ps), and the front end's goal is revised to
       1,350 buffers.
     - ``make hold-report`` on the 1.6 layouts (the capture registers'
       flat hold at FF); flat timing with the +8 ps target (H-3)
   * - H-2
     - The top's ``clk`` port cannot meet 60 ps at SS by the plan's rule. The
       pin stands in the 3 um channel between the south banks, 75 um from
       the corridor's first row, where the root BUFx3 sits, and the port's
       wire is 7.38 fF, where the limits' BUFx2 reaches 60 ps at 7.7 fF. A
       BUFx12f "beside the port" is legalized into the corridor and reads
       80.7 ps at the port.
     - serious
     - The repair leaves the port net alone. Attempts at the wire itself
       (clock nets on M6 and M7, four times the spacing) put it on M7 and
       made it worse (run hold-recovery-3), so the port and the root input
       stay the one miss of the clock transition, pending with their figures.
       A buffer at the pin needs a row, taps and a supply in the channel,
       whose M5 tracks carry the other 30 pins' wires. The partitions'
       limits name no port driver; the plan says so. Release 1.6.1 puts that
       buffer in a row of its own (CP-1 to CP-5).
     - The own clock-transition check of the top at SS; ``signoff/pending``
   * - H-3
     - Flat timing passed at hold 0 ps, so a 1.6 layout at +4 ps would pass
       the +8 ps target that the descriptor's budget rests on. Release 1.5
       passed at +7.3 ps (1.1 GHz part).
     - medium
     - The flat check takes the release's hold target (8 ps for 1.6).
     - Flat timing of 1.5's 1.1 GHz part with the target fails at FF
       (+7.3 ps); flat timing of 1.6
   * - H-4
     - "Next size of its kind" has nothing past BUFx16f, which drives the
       front end's ``clknet_leaf_0_clk`` at 52.6 and 56.5 ps at SS, of which
       about 40 ps is wire.
     - minor
     - Buffers of BUFx12f and up, and gates, get a repeater halfway to their
       loads over the target.
     - The repair's log; the own clock-transition check of every level
   * - H-5
     - The plan's list of 1.5 pins over 60 ps missed the 1.1 GHz top's
       ``clkbuf_7_11__f_clk/A`` and ``clkbuf_7_12__f_clk/A`` and the 1.0 GHz
       bank's ``clkbuf_0__03766_/Y`` and ``clkbuf_leaf_3__03765_/A``.
     - minor
     - Listed in full.
     - The own clock-transition check on 1.5 and 1.6
   * - H-6
     - The case against an early capture branch said a 40 ps move at SS
       leaves the 1.1 GHz part about 10 ps inside the window; it leaves 21
       ps (-24.2 to -7.7 ps about the new mean).
     - minor
     - Figure corrected; the reason that stands is the hold of the F1
       registers that F0 feeds, shown by a one-stage trial.
     - Run hold-recovery-2 (the trial)
   * - H-7
     - The power goal "at most 1.5's" had no allowance or estimate.
     - minor
     - Estimate given (under 0.2 mW of hold buffers a part, against larger
       tree buffers) and 1% allowed.
     - Sign-off's power at TT of every 1.6 level
   * - H-8
     - The bank goals cited a run record that was not in the checkout.
     - minor
     - Run record hold-recovery-2 lands with the flow.
     - Run record hold-recovery-2
   * - H-9
     - The integration notes say the chains follow a serpentine of bands
       and are of equal length. After 1.6 they follow the clock nets, and a
       bank's are 1,703 and 1,704.
     - minor
     - Integration notes updated; the hand-off lists each level's chains
       cell by cell from its final netlist.
     - Scan shift check through the reordered chains; ``make handoff``

Not shown and left open by the review: whether the reordered chains' first
and last flops stand far from the scan pins (the partitions' scan ports keep
+47 ps or more of setup at SS in the 1.1 GHz part), and whether the
placement's parasitics match the routed ones on the top's long nets.

Release 1.6.1: clock pin buffer
-------------------------------

The plan's clock pin (plan, Release 1.6: Clock pin) was reviewed twice, by
working cases through the requirements, the plan, the flow's scripts and the
layouts of both parts with sign-off's extraction: first the layout that put
the row into the floorplan, then the one that adds it after the tree. Cases
worked and found sound: the row, its taps, the buffer and the M5 pair
against the banks' edges and the channel's 31 pins (the VSS strap stands
0.084 um from the nearest pin, where the wide-metal rule asks 0.072 um), the
supply of the row's three cells and their drop (about 1.1 mV), the grid
outside the south channel shape for shape as the floorplan built it, no cell
moved or overlapping the row after the step, the clock transition at every
pin of the tree at SS, TT and FF in both modes, flat hold at FF (+12.0 and
+10.3 ps), and pins, outline, channels, keep-out and routing layers as in
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CP-1
     - With the row in the floorplan, placement and tree move. The top's
       port registers clock about 16 ps earlier against the banks', and
       flat timing's port register window reads +51.9 ps at SS against
       50 ps in the 1.0 GHz part (+49.9 ps against 45.5 ps at 1.1 GHz).
     - serious
     - The row, taps, buffer and supply are added after the tree, so
       floorplan, placement and tree stay those of release 1.6.
     - Flat timing of both parts (+43.0 ps in the 1.0 GHz part); the placed
       DEFs equal the rebuild of release 1.6 byte for byte
   * - CP-2
     - The top's floorplan check counts the row's taps as cells outside the
       corridor and strip, so ``floorplan-targets`` fails on the final DEF.
     - serious
     - The check accepts exactly the row's two taps and buffer, and needs the
       buffer as the ``clk`` pin's one load.
     - ``floorplan-targets`` of both parts; three bad copies of the DEF fail
   * - CP-3
     - The 1.1 GHz part's port register window still fails (+46.1 ps against
       45.5 ps), since the buffer leaves the tree's balance as it was, and
       the plan did not say so.
     - medium
     - The plan says that the pending row of 1.6 stands for 1.6.1, with its
       new figure.
     - ``signoff/pending``; flat timing of the 1.1 GHz part
   * - CP-4
     - The integration notes and ``signoff/pending`` still describe the
       75 um port wire, the 85 and 87 ps miss and a request for at most
       40 ps at the pin.
     - medium
     - The notes give the pin's load and ask for at most 60 ps, and the
       clock transition row leaves the pending list.
     - Integration notes, Clock; own clock-transition check of both parts
   * - CP-5
     - The plan's table had the pair end at the corridor's edge and left out
       the channel's new M7 VSS strap, which takes about 11 M7 tracks there.
     - minor
     - The table gives the pair's last vias (y = 68.4 and 71.1 um) and the
       new strap.
     - Run record clock-pin-1 (grid compared shape for shape)

Not shown and left open by the review: the cause of the lower setup margin
at the tops (flat +45.1 and +24.6 ps at SS against +79.4 and +51.3 ps in
release 1.6, above the plan's +20 ps), and DRC outside sign-off's sampled
windows.
