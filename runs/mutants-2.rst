Mutant survivors of the whole design (mutants-2)
================================================

``make mutants`` draws 30 mutants over all modules and 20 more in control
logic, and runs the top's bench on each. Before this run five survived::

   PASS  mutants      2 of 2 items passed, 528 s
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 14 (all): rtl/rfu_list_ram.sv:26: u_frontend.u_list.active stuck at 1 in 'active & (macro == 2'(m))', in the logic of u_frontend.u_list.chip_enable
           note: survivor 17 (all): rtl/rfu_clock_gate.sv:9: u_bank0.u_ages.g_group[0].u_gate.scan_en inverted at pin SE of u_bank1.u_ages.g_group[3].u_gate.u_icg
           note: survivor 25 (all): rtl/rfu_member_ram.sv:18: '!scan_en' stuck at 1 in 'write_enable && !scan_en', in the logic of u_bank1.u_member_ram.u_ram.we_in
           note: survivor 94 (control): rtl/rfu_bank_ages.sv:68: 'age_q[i] <= AGE_NOT_HIT' stuck at 1, in the logic of u_bank2.u_ages.g_group[23].age_q
           note: survivor 108 (control): rtl/models/fakeram_256x128.sv:21: '!we_in' stuck at 1, in the logic of u_frontend.u_list.u_ram3.rd_out

The command could not look for differences that no output uses, so we read
each survivor in the mutated netlist (``mutants/mutated.v``) and in the RTL.
None of them changes anything at the ports or registers.

Survivors
---------

======  ==================================  ==================================================
Number  Change                              Why no port shows it
======  ==================================  ==================================================
14      Every list macro is enabled         Writes still need ``active``, so the extra cycles
        whenever the group bits select it,  are reads. Their data is never used: the front end
        also while idle and during shift.   takes the read data only in the cycle after a
                                            lookup's or list read's own read, and the read
                                            select moves only on those reads.
17      The clock gate of age group 3 in    With the enable low the group's next state is its
        bank 1 is open in every functional  present state (no epoch step, no write into the
        cycle and follows its enable        group, no reset), so the extra edges load the same
        during shift.                       ages, in a shift of the RTL as well.
25      Bank 1's member macro sees its      ``ce_in`` is still held low during shift, and the
        write enable during shift.          macro does nothing without it.
94      The reset branch of one bucket's    The reset value is assigned first, and the write
        age (bank 2, group 23, bucket 3)    and hold branches, which cover every cycle with
        is taken in every clock.            ``rst_n`` high, are assigned after it and win. No
                                            register value changes.
108     The model of list macro 3 loads     A list write is never followed by a use of the
        its read register on writes too.    read data without a new read. The mutant is inside
                                            the simulation model of a kit macro, not in the
                                            design.
======  ==================================  ==================================================

Survivors 14, 25 and 108 are of the kind that the command sets aside on a
smaller design (a RAM's pins while idle, or reads that no output uses). 17
and 94 are equivalent to the design.

Test added
----------

The interface specification said that shift holds every memory enable low,
but no test drove ``scan_en``, and nothing said what a shift does to
descriptors in flight. The Scan section now says that a list or member write
whose cycle falls in a shift never happens, that a reset must follow every
shift, and that after a shift through the chains the memories are unknown.
The table of requests that meet has a row for the shift.

The bench vectors have a second control byte for the test pins, with
``scan_en`` and a flag on results that read a memory after a shift. The run
``reset_mid_traffic`` now ends with four member writes, one per bank, whose
member-table cycles are the first four cycles of a 32-cycle shift, and a list
write whose list cycle is the first one. A reset of 8 cycles follows, and the
entries are read back with their old values.

The run catches a fault that ungates a memory at its wrapper. We checked this
with local copies of the RTL, outside the draw: with ``active = enable`` in
``rfu_list_ram`` the run fails at the list read-back (cycle 1928), and with
both enables of ``rfu_member_ram`` ungated at the member read-back (cycle
1924). It does not catch 25, because the other enable still holds the macro.

On the final netlists a shift moves real data, and the flip-flops act on the
shifted pattern for a few cycles before the reset reaches them. In the gate
simulations of the final bank and front-end netlists, a monitor on the macro
models (not kept) saw the pattern write bucket rows in every bank, and member
entry 0xEA of bank 1, in the first six cycles after the shift. So the bench
judges reads of memory after a shift only while
``scan_out`` stayed 0 through the shift, which holds in the RTL and in the
synthesized netlists, where the chains are not stitched yet. On each final
netlist it prints ``reset_mid_traffic: 6 memory reads after the shift not
judged, scan chains stitched``.

Results
-------

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
Mutants caught, all modules        27 of 30      27 of 30
Mutants caught, control            18 of 20      18 of 20
Survivors                          14, 17, 25,   14, 17, 25,
                                   94, 108       94, 108
Coverage, lines                    616 of 616    616 of 616
Coverage, branches                 207 of 207    207 of 207
=================================  ============  ============

The draw depends on the RTL text alone, so the same 50 mutants were drawn and
the same five survive. ``make bench`` passes at every level (lock, design and
bench), and the gate simulations of every level (``--only gatesim``, on the
synthesized and final netlists of the layouts in the build) pass 24 of 24.
The twelve runs also pass in the four-state simulator on the RTL.

The workload run now prints one line per bank after its figures, for example
``BANK 0 lookups 1000 latency_min 16 latency_max 16``. All four banks give
16 cycles on the RTL and on the final netlists of the three levels together.

What stays listed
-----------------

All five survivors stay listed with the reasons above. The reads after the
shift are not judged on the final netlists, for the reason above. The models
in ``rtl/models`` stand for the kit's macros, so ``[[mutants.keep]]`` could
hold them out of the draw and let 108 be redrawn in design logic. That is a
change of the sign-off configuration and was not made here.

Partition draws
---------------

Each partition draws its own 50 mutants, and the top's bench runs them with
the partition as an instance (``u_frontend``, and ``u_bank0`` for the bank).
The whole sign-off runs of the two partitions passed the bars but left six
survivors::

   note: survivor 7 (all): rtl/rfu_list_ram.sv:69: '!write' stuck at 1, in the logic of u_list.read_macro_q
   note: survivor 12 (all): rtl/rfu_frontend.sv:334: u_output.data_enable stuck at 1
   note: survivor 95 (control): rtl/rfu_frontend.sv:98: f0_read stuck at 1 in 'f0_write | f0_read', in the logic of list_enable
   note: survivor 109 (control): rtl/rfu_frontend_config.sv:84: 'target == TARGET_TOP_REG' stuck at 1, in the logic of u_config.top_write
   note: survivor 17 (all): rtl/rfu_bank_ages.sv:94: bit 6 of a constant inverted in 'read_word[2 * read_bucket +: 2]', in the logic of u_ages.read_age
   note: survivor 19 (all): rtl/rfu_bank_ages.sv:68: u_reset.stage_q[1] stuck at 1 in 'age_q[i] <= AGE_NOT_HIT;', in u_ages.g_group[26].age_q

We read each one in the RTL, and the bank's also in the mutated netlist, and
held it against the interface specification. The bench sees only the top's ports, and none
of the six changes anything there that the specification states. So no
bench case was added and the test vectors are unchanged.

======  ==========================  ====================================================
Number  Change                      Why no port or register shows it
======  ==========================  ====================================================
7       The list's read select      A write leaves every macro's read register as it
        also follows list writes.   was, and the front end uses the read data only in
                                    the cycle after a lookup's or list read's own read.
                                    That read loads the select again, so the select
                                    that a write leaves is never used.
12      ``slot_data`` loads the F3  The F3 data register loads only for writes, so the
        data register in every      two differ only after a shift, or after a write in
        cycle, not only for a       F2 that the reset discards. The top takes
        write in F3.                ``slot_data`` only for a bank operation in slot 0,
                                    and each one that uses the data is a write, which
                                    loads ``slot_data`` in both designs. Bank reads
                                    ignore it.
95      The list macros are also    Writes still need a valid list write, so the extra
        enabled whenever the F0     accesses are reads. Their data goes unused, as
        register's target field     for 7.
        is 2, for any kind and
        while invalid.
109     ``meta_top_write`` is set   The top uses it only together with
        by a write to any target.   ``meta_top_op``, which stays low for other
                                    targets. A counter clear needs both, and the read
                                    data takes the top registers only for an access
                                    that is not a write.
17      Bit 6 of the age select     The offset has six bits, so in the design as
        offset is set, which puts   synthesis reads it every age read is out of range.
        it past the 64-bit group    The simulator that the sign-off command runs wraps
        word.                       a part-select index to the word's width, so it
                                    selects the same two bits as the design, and no
                                    run of any bench can tell them apart.
19      The age write of bucket 8   ``write_group`` is cleared by the same reset, so
        of group 26 (bucket 840)    the age differs only in the first cycle of a bank
        also acts in reset.         reset that follows a hit of that bucket. The
                                    second reset cycle sets it to 3. The bank's reset
                                    is ``rst_n`` delayed by four registers, and its
                                    minimum (Reset section) is 3 cycles.
======  ==========================  ====================================================

Survivors 12 and 109 do change a port of the front end, but only where the
specification gives that port no meaning. ``slot_data`` is the data of a
configuration write in slot 0, and ``meta_top_write`` tells whether a
top-register access is a write. Survivors 7 and 95 are of the kind that
the command sets aside (reads that no output uses), though it did not set
them aside here.

We checked 17 and 19 with small local benches (not kept). The select of 17,
written as in the mutated netlist, gave the same two bits for all 32
buckets with and without bit 6. A copy of ``rfu_bank_ages`` with the change
of 19 gave age 0 for bucket 840 after a one-cycle reset that followed its
write, and age 3 after resets of two and three cycles, as the design does.

===========================  ============  ============
Figure                       Before        After
===========================  ============  ============
Front end, all modules       28 of 30      28 of 30
Front end, control           18 of 20      18 of 20
Front end, survivors         7, 12, 95,    7, 12, 95,
                             109           109
Bank, all modules            28 of 30      28 of 30
Bank, control                20 of 20      20 of 20
Bank, survivors              17, 19        17, 19
Top, all modules             27 of 30      27 of 30
Top, control                 18 of 20      18 of 20
Top, coverage of lines       616 of 616    616 of 616
Top, coverage of branches    207 of 207    207 of 207
===========================  ============  ============

The front end's draw also set aside 8 and 18 (a clock gate's test pin and a
gate that only loads unused data), and the bank's proved 23, 100 and 104
equivalent. No file of the design or the bench changed, so the figures above
are those of the partitions' whole sign-off runs in release-1.0. All six
survivors stay listed with the reasons above.
