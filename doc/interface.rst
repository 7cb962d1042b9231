Sharda-RFU interface
====================

Sharda-RFU takes one 384-bit descriptor a cycle and gives one 256-bit result
for it exactly 16 cycles later. A lookup descriptor names a multicast group;
the unit reads the group's replication list, looks up each listed LAG in its
bank and returns the cascade port and E-CID of the chosen member for each of
up to four destinations. A configuration descriptor writes or reads one
table or register and returns an acknowledgement or the data read.

This document gives what is seen at the ports and registers. The
implementation's stages are in the plan; they appear here only where they fix
when an effect becomes visible.

Timing conventions
------------------

All ports are sampled and driven on the rising edge of ``clk``. Cycle ``c``
is the clock period in which a descriptor's ``desc_valid`` is high. Its
result has ``result_valid`` high in cycle ``c + 16``, for every kind of
descriptor and whichever banks it uses. No descriptor is ever refused or
stalled: the unit accepts one in every cycle.

The unit behaves as if the descriptors were executed one at a time, in the
order in which they arrived, each effect at a fixed cycle after its arrival
(table below). The cycle given is the one in which the effect is computed;
it is seen from the next cycle on. So a configuration write followed by a lookup in the next
cycle always sees the write, and two lookups of one bucket in adjacent cycles
see each other's update, as if they were executed in order.

=============================================  =====================
Effect                                         Cycle
=============================================  =====================
Replication-list read or write, front-end
registers, lookup counting in the front end    ``c + 1``
Bucket read-modify-write, bank registers,
bank counters, tick value used                 ``c + 10``
Member table and liveness read or write        ``c + 11``
Top registers and top counters                 ``c + 15``
Result valid                                   ``c + 16``
=============================================  =====================

Ports
-----

Top level (``rfu_top``)
~~~~~~~~~~~~~~~~~~~~~~~

====================  =========  =====  ==========================================
Port                  Direction  Bits   Meaning
====================  =========  =====  ==========================================
``clk``               in         1      core clock, 1.0 GHz (1.1 GHz in the
                                          faster grade)
``rst_n``             in         1      synchronous reset, active low
``desc_valid``        in         1      a descriptor is present this cycle
``desc_data``         in         384    descriptor (layout below)
``result_valid``      out        1      a result is present this cycle
``result_data``       out        256    result (layout below)
``scan_en``           in         1      scan shift enable, low in functional mode
``scan_in``           in         14     scan chain inputs
``scan_out``          out        14     scan chain outputs
====================  =========  =====  ==========================================

The scan chains at the top ports are numbered as follows: 1 to 0 are the
top's own, 5 to 2 the front end's, and bank ``b`` has chains ``7 + 2b`` and
``6 + 2b``.

Front end (``rfu_frontend``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =========  =====  ========================================
Port                    Direction  Bits   Meaning
======================  =========  =====  ========================================
``clk``, ``rst_n``      in         1, 1   clock and reset (from the top's reset register)
``desc_valid``          in         1      as at the top
``desc_data``           in         384    as at the top
``slot_valid``          out        4      slot ``s`` carries a bank request
``slot_bank``           out        8      bank of slot ``s`` at bits ``2s+1:2s``
``slot_index``          out        40     index of slot ``s`` at bits ``10s+9:10s``
``slot_op``             out        4      operation of slot 0 (slots 1 to 3 are always lookups)
``slot_data``           out        64     configuration data of slot 0
``meta_valid``          out        1      a descriptor's metadata is present
``meta_handle``         out        32     descriptor handle
``meta_kind``           out        2      descriptor kind
``meta_group``          out        10     descriptor group
``meta_data``           out        64     both hashes, or the front end's read data
``meta_slot_valid``     out        4      slot ``s`` of the result is valid
``meta_conflict``       out        4      slot ``s`` returns ``conflict``
``meta_config_error``   out        1      unknown target or kind
``meta_top_op``         out        1      the descriptor addresses a top register
``meta_top_write``      out        1      that access is a write
``meta_top_address``    out        4      top register address
``scan_en``             in         1
``scan_in``             in         4
``scan_out``            out        4
======================  =========  =====  ========================================

All ``slot_*`` and ``meta_*`` outputs come straight from registers and are
valid in cycle ``c + 5``.

Bank (``rfu_bank``)
~~~~~~~~~~~~~~~~~~~

===================  =========  =====  ==============================================
Port                 Direction  Bits   Meaning
===================  =========  =====  ==============================================
``clk``, ``rst_n``   in         1, 1   clock and reset (from the top's reset register)
``req_valid``        in         1      a request is present
``req_op``           in         4      operation (table below)
``req_slot``         in         2      slot of the result that the response fills
``req_index``        in         10     bucket index, member, liveness word or register
``req_data``         in         64     configuration data
``rsp_valid``        out        1      a response is present
``rsp_slot``         out        2      copy of ``req_slot``
``rsp_status``       out        3      slot status
``rsp_data``         out        32     member entry or read data
``scan_en``          in         1
``scan_in``          in         2
``scan_out``         out        2
===================  =========  =====  ==============================================

A request is at the ``req_*`` ports in cycle ``c + 7`` and its response at
the ``rsp_*`` ports, from a register, in cycle ``c + 14``: seven cycles
later. Both sides of every bank port are registers. Every bank has the same
latency, so the result never depends on which bank answered. Between
responses every ``rsp_*`` output is 0.

===  =====================  ==================================================
Op   Name                   Action
===  =====================  ==================================================
0    lookup                 bucket read-modify-write, member and liveness read
1    bucket write           full write of a bucket, with an error-injection mask
2    set pending            merge pending member, pending valid and force
3    bucket read            read a bucket, its age and its ECC status
4    member write           write a member-table entry
5    member read            read a member-table entry
6    liveness write         write one 32-bit word of the liveness bitmap
7    liveness read          read one 32-bit word of the liveness bitmap
8    register write         write a bank register
9    register read          read a bank register
===  =====================  ==================================================

Operations 10 to 15 have no effect and return ``ok`` with data 0. The front
end never issues them.

Bank reset
^^^^^^^^^^

The bank registers ``rst_n`` twice before its own logic sees it, as every
partition does (see Reset). Take the bank's ``rst_n`` low in cycles ``f`` to
``f + L - 1`` and high again from cycle ``r = f + L``. The bank's logic is
then in reset in cycles ``f + 2`` to ``r + 1``. The minimum ``L`` at the bank
is the unit's, 3 cycles.

======================  =====================================================================
Request in cycle        Outcome
======================  =====================================================================
``f - 5`` or earlier    normal, with its response 7 cycles later
``f - 4`` to ``f + 1``  no response, and the state that it touches must be treated as unknown
``f + 2`` to ``r + 1``  ignored, with no response and no effect
``r + 2`` or later      accepted, with its response 7 cycles later
======================  =====================================================================

So up to three responses leave after ``rst_n`` falls, in cycles ``f`` to
``f + 2``. From cycle ``f + 3`` every ``rsp_*`` output is 0 until the
response of the first request after the reset, in cycle ``r + 9`` at the
earliest. After power-up the ``rsp_*`` outputs are unknown up to cycle
``f + 2``. Note that requests in cycles ``r`` and ``r + 1`` are still
ignored, although ``rst_n`` is already high.

In the unit the bank's ``rst_n`` comes from the top's reset register, so its
``f`` and ``r`` are the top's ``f + 2`` and ``r + 2`` and ``L`` is the same at
both levels. The bank's logic is in reset from the top's ``f + 4``, the
partition cycle given under Reset. Its last responses, in the top's cycles
``f + 2`` to ``f + 4``, belong to descriptors that give no result, and they
are dropped because the top's response registers are held in reset in the
top's cycles ``f + 2`` to ``r + 1``. That covers all three only when ``L`` is
at least 3. The bank accepts requests again from the top's ``r + 4``, the
cycle of the first descriptor accepted at the top, whose request reaches the
bank in ``r + 11``.

Descriptor
----------

===========  =========  =========================================================
Bits         Field      Meaning
===========  =========  =========================================================
255:0        key        flow key of a lookup, or the configuration payload
265:256      group      multicast group of a lookup (1,024 groups)
297:266      handle     returned unchanged in the result
299:298      kind       0 lookup, 1 configuration write, 2 configuration read, 3 reserved
383:300      reserved   ignored
===========  =========  =========================================================

A descriptor of kind 3 does nothing and returns a result with the
configuration-error bit set.

Configuration payload
~~~~~~~~~~~~~~~~~~~~~

For kinds 1 and 2 the key field carries one operation:

=========  ========  ===============================================================
Bits       Field     Meaning
=========  ========  ===============================================================
127:0      data      write data (unused by reads)
143:128    address   entry or register address; bits above those a target uses are ignored
147:144    target    table or register file (table below)
149:148    bank      bank of a bank target
255:150    reserved  ignored
=========  ========  ===============================================================

======  ====================  =====  ==========  =======================================
Target  Name                  Where  Address     Data
======  ====================  =====  ==========  =======================================
0       top register          top    3:0         32 bits, see top registers
1       front-end register    front  3:0         32 bits, see front-end registers
2       replication list      front  9:0 group;  write: 128 bits (the whole entry);
                                     10 half     read: 64 bits, half 0 is bits 63:0
3       bucket                bank   9:0 index   write: bucket fields 17:0, flip mask 63:32;
                                                 read: bucket read word
4       set pending           bank   9:0 index   write: bits 15:8, 16 and 17; read is a
                                                 configuration error that reaches no bank,
                                                 so no slot is valid
5       member                bank   7:0 entry   write and read: bits 29:0
6       liveness              bank   2:0 word    write and read: bits 31:0
7       bank register         bank   3:0         32 bits, see bank registers
8-15    none                  front  none        configuration error
======  ====================  =====  ==========  =======================================

A bucket index has ``BUCKETS_PER_BANK`` values; with 512 buckets address bit
9 is ignored. An operation on a bank travels in slot 0 to the bank that the
payload names.

Replication-list entry
~~~~~~~~~~~~~~~~~~~~~~

A list entry is 128 bits: destination ``s`` is at bits ``32s+31:32s``.

=======  ===========  ===========================================================
Bits     Field        Meaning
=======  ===========  ===========================================================
0        valid        the destination is used
6:1      LAG          global LAG number; bits 6:5 (LAG bits 5:4) name the bank
7        hash select  0 CRC-32, 1 CRC-32C
31:8     spare        ignored
=======  ===========  ===========================================================

Result
------

=========  ==============  ======================================================
Bits       Field           Meaning
=========  ==============  ======================================================
31:0       handle          the descriptor's handle
33:32      kind            the descriptor's kind
43:34      group           the descriptor's group field
44         config error    unknown target, read of target 4, or kind 3
47:45      reserved        0
111:48     data            lookup: CRC-32 at 79:48 and CRC-32C at 111:80;
                           read: the data read, zero-extended; otherwise 0
247:112    slots           slot ``s`` at bits ``112 + 34s + 33 : 112 + 34s``
255:248    reserved        0
=========  ==============  ======================================================

Each 34-bit slot field:

======  =============  ============================================================
Bits    Field          Meaning
======  =============  ============================================================
0       valid          the slot holds a result
3:1     status         0 ok, 1 member_down, 2 ecc_error, 3 conflict
11:4    cascade port   of the selected member (ok and member_down), else 0
33:12   E-CID          of the selected member (ok and member_down), else 0
======  =============  ============================================================

For a lookup, slot ``s`` is valid when destination ``s`` of the group is
valid. For an operation on a bank, slot 0 is valid and gives the bank's
status (ok, or ecc_error for a bucket operation that found an uncorrectable
word), with port and E-CID 0. For every other configuration operation no slot
is valid. Reserved bits and unused fields are 0.

Lookup
------

Hashes and destinations
~~~~~~~~~~~~~~~~~~~~~~~

Both hashes are taken over the 256-bit key as 32 bytes, byte ``i`` being key
bits ``8i+7:8i``, byte 0 first. CRC-32 uses the polynomial 0x04C11DB7 and
CRC-32C 0x1EDC6F41, both reflected, with an initial value and a final XOR of
0xFFFFFFFF. So CRC-32 is the Ethernet and zlib CRC, and the check value of
the ASCII string "123456789" is 0xCBF43926 for CRC-32 and 0xE3069283 for
CRC-32C.

The group field selects a list entry. For each valid destination the bank
is LAG bits 5:4 and the bucket index within the bank holds LAG bits 3:0 in
its top four bits and, below them, the low ``log2(BUCKETS_PER_BANK) - 4``
bits of the selected hash. So with 1,024 buckets a LAG owns 64 buckets.

Software places the LAGs of one group in different banks. If two valid
destinations still name one bank, the lowest such slot is looked up and each
higher one returns ``conflict`` without reaching the bank.

Buckets
~~~~~~~

A bucket holds 26 data bits:

=======  ===============  =======================================================
Bits     Field            Meaning
=======  ===============  =======================================================
7:0      current member   member-table entry used by lookups
15:8     pending member   member that a move will select
16       pending valid    a move is pending
17       force            commit the move at the next lookup, idle or not
25:18    last-hit tick    tick value of the bucket's last hit
=======  ===============  =======================================================

Beside each bucket the bank keeps a 2-bit age: 0 (hit in this epoch), 1 (hit
in the previous epoch), 2 (older) and 3 (not hit since reset).

Ticks and epochs
~~~~~~~~~~~~~~~~

Each bank has an 8-bit tick counter, a 16-bit prescaler and a count of epochs
since reset that stops at 2. While the control register's run bit is 0 all
three hold. While it is 1 the prescaler counts every cycle and the tick
advances in each cycle in which the prescaler's low ``p`` bits are all ones
(``p`` is the prescale field; with ``p`` = 0 the tick advances every cycle).

The tick and the drain intervals therefore count clock cycles, not time. On
the 1.1 GHz grade the same ``p`` and drain interval give an idle time 9.1%
shorter than on the 1.0 GHz part (with ``p`` = 10 and a drain interval of 100
ticks, 93.1 us in place of 102.4 us), so software that wants the same time
scales the drain interval by 1.1, or, where that would pass 127 ticks, takes
``p + 1`` and 0.55 times the interval.

An epoch boundary is a cycle in which the tick advances from a value whose
low 7 bits are all ones (127 to 128, or 255 to 0). At the end of that cycle
every age of 0 becomes 1, every age of 1 becomes 2, and the epoch count
advances. Ages 2 and 3 are kept. A bucket updated in that cycle takes its new
age and then steps with the others, so a bucket hit at tick 127 has age 1
from tick 128 on.

Reset clears the tick, the prescaler and the epoch count, sets the run bit
to 0 and every age to 3.

Lookup update
~~~~~~~~~~~~~

In cycle ``c + 10`` the bank takes the bucket's value, ECC status and age,
with every earlier update applied. Call the tick value in that cycle ``now``
and the drain interval of the bucket's LAG ``D`` (0 to 127).

- If the word is uncorrectable, the lookup returns ``ecc_error``, leaves
  the bucket and its age unchanged, and counts an uncorrectable error.
- Otherwise the bucket is idle when its age is 2, when its age is 3 and the
  epoch count is 2, or when its age is 0 or 1 and ``(now - last-hit tick)``
  modulo 256 is greater than ``D``.
- The pending move commits when pending valid is 1 and the bucket is idle or
  force is 1. Committing copies the pending member to the current member and
  clears pending valid and force. The pending member field keeps its value.
- The lookup writes the bucket back with last-hit tick ``now`` and sets its
  age to 0. A corrected word is written back clean and counted.
- The member is the (new) current member. In cycle ``c + 11`` the bank reads
  its member-table entry and its liveness bit. The slot's status is ``ok``
  if the bit is 1 and ``member_down`` if it is 0; either way the slot
  carries the entry's cascade port (bits 7:0) and E-CID (bits 29:8).

A lookup to ``member_down`` still records the hit and may commit a move,
because the move decision comes before the liveness check.

Set pending
~~~~~~~~~~~

A write to target 4 merges pending member, pending valid and force from data
bits 15:8, 16 and 17 into the bucket. The current member, the last-hit tick
and the age are kept, so set-pending never changes whether the bucket is
idle. On an uncorrectable word it returns ``ecc_error`` in slot 0, writes
nothing and counts an uncorrectable error. A corrected word is written back
clean with the merge, and counted.

Full bucket write and error injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to target 3 writes current member, pending member, pending valid and
force from data bits 17:0, sets the last-hit tick to ``now`` and the age to
0, and ignores the old word and its check bits entirely. So software can
always initialize or repair a bucket, whatever the memory held. Data bits
63:32 are a flip mask: the stored 32-bit code word is the fresh code word
XOR the mask. A mask of 0 writes a clean word; one bit gives a correctable
error and two bits an uncorrectable one. A later access sees exactly what a
read of that stored word gives.

Bucket read
~~~~~~~~~~~

A read of target 3 returns, in result data bits 31:0:

=======  =============================================================
Bits     Meaning
=======  =============================================================
25:0     bucket fields, corrected where correctable
27:26    age in cycle ``c + 10``, before that cycle's epoch step
29:28    ECC status: 0 clean, 1 corrected, 2 uncorrectable
31:30    0
=======  =============================================================

A read writes nothing, so a corrected word stays in memory as it was; each
such read counts a corrected error. An uncorrectable word returns its raw
data bits and ``ecc_error`` in slot 0, and counts.

Code word
~~~~~~~~~

The stored word holds the data in bits 25:0, five Hamming check bits in bits
30:26 and an overall parity bit in bit 31. Data bit ``i`` takes the ``i``-th
position, counting from 1 and skipping powers of two, among positions 1 to
31 (data bit 0 at position 3, bit 1 at 5, bit 25 at 31). Check bit ``j``
(stored at bit ``26 + j``) is the XOR of the data bits whose position has
bit ``j`` set. Bit 31 makes the XOR of all 32 stored bits 0.

On a read the syndrome is the recomputed check bits XOR the stored ones and
the parity is the XOR of all 32 stored bits. Syndrome 0 and parity 0 is clean.
Parity 1 is a single error: with syndrome 0 it is bit 31, with a power of two
it is a check bit, otherwise it is the data bit at that position, which is
flipped. Parity 0 with a syndrome other than 0 is uncorrectable.

Member table and liveness
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has 256 member entries of 30 bits (cascade port 7:0, E-CID 29:8)
and a liveness bitmap of 256 bits, bit ``j`` of word ``w`` being member
``32w + j``, 1 for up. Lookups, reads and writes of both happen in cycle
``c + 11``.

Registers
---------

Bank registers (target 7)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ======  =================================================
Address  Name             Access  Contents
=======  ===============  ======  =================================================
0        control          RW      3:0 prescale ``p``; 8 run. Reset 0
1 to 4   drain            RW      drain intervals of the bank's LAGs ``4(a-1)`` to
                                  ``4(a-1)+3``, 7 bits each at bits 6:0, 14:8, 22:16
                                  and 30:24. Reset 127
5        tick             RO      7:0 tick; 9:8 epochs since reset (0 to 2)
6        lookups          RC      lookups that reached the bank
7        corrected        RC      correctable errors found
8        uncorrectable    RC      accesses that returned ``ecc_error``
9        commits          RC      moves committed by lookups
10       size             RO      ``BUCKETS_PER_BANK``
11       error index      RO      31 valid; 30 more; 29 lookup; 9:0 index (below).
                                  Reset 0
12-15    none             RO      read 0
=======  ===============  ======  =================================================

Bits that hold no field read 0.

RC counters are 32 bits, wrap, and are cleared by any write, never by a
read. A bank's LAG within the bank is LAG bits 3:0. Register accesses happen
in cycle ``c + 10``, with the lookups, so a read counts every lookup that
arrived before it. Writes to read-only registers are ignored.

Error index
^^^^^^^^^^^

The error index register is part of release 1.1 and later, and its lookup
bit of release 1.3 and later. In release 1.0 address 11 reads 0, and in
releases 1.1 and 1.2 bit 29 reads 0. It lets software that scrubs the
buckets find the bucket behind an uncorrectable error without reading all of
them, and tell whether traffic met that error.

======  ======  ==============================================================
Bits    Field   Meaning
======  ======  ==============================================================
31      valid   an access returned ``ecc_error`` since the last clear
30      more    a further access returned ``ecc_error`` after the captured one
29      lookup  the captured access was a lookup
9:0     index   bucket index of the first such access since the last clear
other           0
======  ======  ==============================================================

Every bank access that returns ``ecc_error`` (lookup, set pending and bucket
read) is captured in cycle ``c + 10``, the cycle in which the uncorrectable
counter counts it. If valid is 0, the access sets valid, loads its bucket
index and loads lookup, 1 for a lookup and 0 for a set pending or a bucket
read. If valid is already 1, it sets more and leaves the index and lookup.
A corrected word captures nothing, and neither does a full bucket write,
whatever mask it carries.

Lookup tells software whether to account for lost traffic: when it is 1, a
packet's member came back with ``ecc_error`` and the packet lost that
destination. When it is 0, the error was found by software's own bucket
read or set pending, and no packet met it first. Errors after the captured
one are counted by more and the uncorrectable counter but not classified.

Reset and every write to register 8 (uncorrectable) clear the whole register
to 0, together with that counter. Writes to register 11 are ignored. The
index is the bucket index that the access used, the low
``log2(BUCKETS_PER_BANK)`` bits of ``req_index``, so with
``BUCKETS_PER_BANK`` = 512 bit 9 reads 0.

For example, after a clear, a lookup of bucket 0x2c5 that finds a double
error and then a bucket read of bucket 0x013 that finds another give
``0xe00002c5`` in release 1.3 (``0xc00002c5`` in 1.1 and 1.2), and the
uncorrectable counter reads 2. A write of any value to register 8 then makes
both read 0. Had the bucket read come first, the register would read
``0xc0000013``, with lookup 0, whatever followed.

Front-end registers (target 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =============  ======  ===========================================
Address  Name           Access  Contents
=======  =============  ======  ===========================================
0        lookups        RC      lookup descriptors accepted
1        configs        RC      configuration descriptors accepted (kinds 1 to 3)
2-15     none           RO      read 0
=======  =============  ======  ===========================================

A write of the configs counter clears it and is not counted. Every other
configuration descriptor is counted after its own access, so a read of the
configs counter returns the count of earlier configuration descriptors.

Top registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===========  ======  ================================================
Address  Name         Access  Contents
=======  ===========  ======  ================================================
0        id           RO      0x52465531
1        conflicts    RC      lookup slots returned with ``conflict``
2        drops        RC      lookup slots returned with ``member_down`` or ``ecc_error``
3-15     none         RO      read 0
=======  ===========  ======  ================================================

Where requests meet
-------------------

Every case below follows from the rule that descriptors take effect in
arrival order. The table lists the cases that the hardware must arrange.

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Two lookups of one bucket 1 to 4       The later one sees the earlier update
cycles apart                           (forwarded inside the bank), including its
                                       age and a committed move.
Configuration write and lookup of a    In arrival order, in any adjacent cycles.
bucket
Lookup after an uncorrectable lookup   The errored lookup writes nothing, so the
of the same bucket                     later one finds the same uncorrectable word.
Lookup after a full write              The later one sees the written word, its
                                       injected error included; an earlier
                                       uncorrectable word in memory is ignored.
Member entry or liveness word written  A lookup in the next cycle uses the new
then used                              value.
List entry written then used           A lookup in the next cycle reads the new
                                       entry.
Drain interval or control written      A lookup in the next cycle uses the new
                                       value.
Two destinations of one group in one   The lowest slot is looked up, the others
bank                                   return ``conflict``.
Counter read after events              Counts every event of earlier descriptors.
Error index read after an              Sees the capture of every earlier
uncorrectable access                   descriptor, including one in the previous
                                       cycle, and of none that arrived later.
Clear of the uncorrectable counter     In arrival order. An access that
and an uncorrectable access            arrived before the clear is cleared with
                                       it, one that arrived after it is the
                                       first captured. The two never fall in
                                       one cycle of a bank.
List or member write whose cycle is a  The write never happens (see Scan).
shift cycle
=====================================  ==========================================

Reset
-----

``rst_n`` is synchronous and active low. The top registers it twice and drives
each partition's ``rst_n`` from that register; each partition registers it
twice again. Its minimum assertion is 3 cycles, which lets every stage of
every level be cleared while the next level's output is already clear.

Take ``rst_n`` low in cycles ``f`` to ``f + L - 1`` (``L`` at least 3) and
high again from cycle ``r = f + L``.

- ``result_valid`` can still be high in cycles ``f``, ``f + 1`` and
  ``f + 2``, with the results of descriptors that arrived in cycles up to
  ``f - 14``. It is low from cycle ``f + 3`` until the first result after
  reset, so up to three results leave after ``rst_n`` falls.
- Descriptors that arrived in cycles ``f - 13`` to ``f + 3`` give no result.
  Each of their effects happens if its cycle (timing table above) comes before
  the reset reaches that level (cycle ``f + 2`` at the top and ``f + 4`` in
  the partitions), and may not happen otherwise. Software must treat the state
  that they touch as unknown.
- ``desc_valid`` is ignored in cycles ``f + 4`` to ``r + 3``. The first
  descriptor accepted arrives in cycle ``r + 4`` or later, and its result
  leaves in cycle ``r + 20``.

Reset clears the pipelines, every counter, the bank registers (prescale 0,
run 0, drain intervals 127), the tick, prescaler and epoch count, sets every
bucket age to 3 and every liveness bit to 0 (member down). It does not clear
the replication list, the buckets or the member table.

After a reset software must restore:

1. the drain intervals and the prescale field of each bank, with run 0;
2. the liveness bitmap of each bank;
3. any bucket, member entry or list entry that a discarded descriptor may have
   written;
4. the run bit of each bank, last.

While run is 0 the tick and the epoch count hold, so no unforced move can
commit: a bucket of age 3 needs two epochs, and a bucket hit since reset has
``now - last-hit tick`` of 0. Once run is set, an untouched bucket waits two
whole epochs (256 ticks) at the restored prescale before it can move, which
is longer than any drain interval. Forced moves commit at once.

Scan
----

``scan_en`` high selects scan shift. Every flip-flop is on a chain. While
``scan_en`` is high every memory's enables are held low, so shift never
writes or reads a memory, and the clock gates are open. The chains invert
(each scan cell gives its complement), so a pattern comes out inverted for an
odd number of cells.

A shift leaves every flip-flop holding part of the shifted pattern, so the
unit must be reset before it is used again. ``rst_n`` goes low in the cycle
after ``scan_en`` falls and stays low for at least 3 cycles, and
``desc_valid`` stays low from the first shift cycle until then. The reset
rules above apply from there, with ``f`` the first cycle after the shift.
``result_valid`` and ``result_data`` are not defined from the first shift
cycle up to cycle ``f + 2``.

Descriptors in flight when ``scan_en`` rises give no result. A write to the
replication list or the member table among them takes effect if its cycle
(timing table) comes before the shift, and never happens if its cycle is a
shift cycle, because the memory is not enabled then. Anything else that they
would have written must be treated as unknown, as after a reset.

Note that the shifted pattern itself acts in each level until the reset
reaches it, and it can write any memory there. After a shift through the
chains, software must therefore treat every memory as unknown and restore it
as after power-up. Before the chains are stitched (in the RTL and the
synthesized netlist) the flip-flops keep their own values through a shift, so
there the replication list and the member table keep every entry that the
descriptors in flight did not write. A lookup whose list read falls in a
shift cycle uses the entry of the last list read, so after such a shift every
bucket must be treated as unknown there too.
