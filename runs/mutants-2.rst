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
