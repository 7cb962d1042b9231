Mutants of release 1.1, error index ECO (mutants-3)
===================================================

Release 1.1 adds the error index register to ``rfu_bank_regs`` (valid, more
and a 10-bit index, their clear and capture, and one arm of the read mux) and
one port of ``rfu_bank`` that carries the access's bucket index. ``make
eco-mutants`` runs the command's draw on the patched copy with the top's
bench: 30 mutants over all modules and 20 more in control logic. Because the
change is inside the bank, we also ran the bank configuration's own draw,
with its default seed and with ``--seed 2``::

   PASS  mutants      2 of 2 items passed, 562 s      (top, default seed)
           all: 27 of 30 caught; control: 18 of 20 caught
   PASS  mutants      2 of 2 items passed, 474 s      (bank, default seed)
           all: 28 of 30 caught (1 proved equivalent); control: 20 of 20 caught (2 proved equivalent)
   PASS  mutants      2 of 2 items passed, 558 s      (bank, --seed 2)
           all: 29 of 30 caught (5 proved equivalent); control: 20 of 20 caught (1 set aside)
           note: survivor 3 (all): rtl/rfu_bank.sv:390: '!bank_rst_n || !b5_valid' stuck at 0 in
                 'if (!bank_rst_n || !b5_valid) begin', in the logic of rsp_valid

The draw comes from each expression's own text, so the default draws are
those of release 1.0, with the same survivors (14, 17, 25, 94 and 108 at the
top, 17 and 19 in the bank). Neither placed a mutant in the new logic. The
draw with seed 2 placed two there, and both were caught:

- 28, ``error_valid`` stuck at 0, by ``random_mixed``;
- 102, a constant inverted in ``if (!rst_n || error_clear)``, in the logic of
  ``error_valid``, by ``reset_random_start``.

Survivors
---------

The survivors of the default draws are in release 1.0 logic and are
unchanged by the ECO. We read them again against the interface
specification and the reasons of the 1.0 record still hold.

===============  ==================================  ==================================================
Survivor         Change                              Why no port or register shows it
===============  ==================================  ==================================================
top 14           Every list macro is enabled         The extra cycles are reads, and the front end
                 whenever the group bits select it.  never uses read data without a read of its own.
top 17           The clock gate of age group 3 in    With the enable low the group's next state is its
                 bank 1 is open in every cycle.      present state, so the extra edges load the same
                                                     ages.
top 25           Bank 1's member macro sees its      ``ce_in`` is still held low during shift.
                 write enable during shift.
top 94           The reset branch of one bucket's    The write and hold branches are assigned after it
                 age is taken in every clock.        and win in every cycle with ``rst_n`` high.
top 108          The model of list macro 3 loads     A list write is never followed by a use of the
                 its read register on writes too.    read data without a new read. The change is in
                                                     the simulation model of a kit macro.
bank 17          Bit 6 of the age select offset is   The simulator wraps a part-select index to the
                 set.                                word's width, so it selects the same two bits.
bank 19          The age write of bucket 840 also    The bank's reset lasts at least 3 cycles, and the
                 acts in the first reset cycle.      second one sets the age to 3.
bank 3, seed 2   The bank's ``rsp_valid`` register   The bank's own port shows it, and only that port.
                 loads 1 in every cycle, reset       The top's result logic ORs every response whose
                 included. The other ``rsp_*``       valid is set into the slot that it names, and a
                 registers still clear.              response of zeros adds nothing, so no top port or
                                                     register changes.
===============  ==================================  ==================================================

Survivor 3 breaks a rule of the specification: at the bank's ports, every
``rsp_*`` output is 0 between responses (Ports, Bank). The top's bench cannot
see a bank port, because a bench may not reach inside the design. We checked
the reading with a local copy (monitor not kept). With ``rsp_valid`` held
high outside responses, bank 0 showed ``rsp_valid`` high in 2,112 idle cycles
of ``ecc_inject`` with the other outputs at 0, and all twelve runs passed. The
logic is from release 1.0.

The better test is a bench at the bank's own ports, ``tb/rfu_bank_tb.sv``,
which the changed bank's configuration runs as an extra bench. It drives
every bank operation with gaps from a fixed seed, with two 3-cycle resets,
against a reference written from the interface specification, and compares
all of ``rsp_*`` in every cycle. On the patched RTL it passes. With the
mutant's change made by hand in a copy, its run fails at the first idle
cycle:

::

   run seed=1 of rfu_bank_tb does not pass: BENCH FAIL, after: MISMATCH cycle 3: valid 1 slot 0 status 0 data 00000000, expected valid 0 ...

The bank's seed-2 draw with the extra bench then caught all 30 mutants and
all 20 in control logic, survivor 3 by ``rfu_bank_tb.seed=1``. An extra bench
counts only in the coverage and mutants checks, and not at the release bars,
which judge the top's bench alone, so at a release survivor 3 would still
survive there.

Test added
----------

The error index needed cases of its own. The bench already has twelve runs,
the most that the command takes, so the new sequences extend ``ecc_inject``
instead of adding a run. In every bank, with a different bucket index each
time so that every index bit is captured as 0 and as 1, ``ecc_inject`` now
does the following:

- clears the register by a write of 0, all ones, 1 or a random value to
  register 8;
- writes buckets with two-bit masks, and looks up, sets pending on and reads
  corrected words, with no capture;
- looks up a bucket with a double error through a conflicting slot, so that
  the bank is never reached, with no capture;
- captures by a lookup, a set-pending and a bucket read, each alone after a
  clear, and reads the register in the next cycle;
- sets more by later errors and keeps the first index;
- writes registers 11, 5, 6, 7, 9, 10, 12 and 15, which leave it alone, and
  reads 12 to 15 as 0 while it holds a value;
- puts a clear and a capture in adjacent cycles in both orders, and a clear
  between two captures.

After that, one lookup errs in all four banks at once, a clear of bank 0
leaves the others, and erroring lookups are in flight when a 3-cycle reset
begins. Every register reads 0 after the reset, and the first descriptor
accepted after it captures again. The closing reads of every run now include
register 11, and ``reset_mid_traffic`` reads it after its reset.

Because the default draws left the new logic out, we checked 13 changes of
it by hand, in local copies of the patched RTL (not kept). Each copy ran all
twelve runs twice, with the release 1.0 stimulus under the new model
(before) and with the 1.1 cases (after). The table gives the runs that
failed and the first failing cycle.

======  ==========================================  ======================  ===========================
Change  What it does                                Before                  After
======  ==========================================  ======================  ===========================
1       more is never set                           random_mixed 607        ecc_inject 3355,
                                                                            random_mixed 607
2       the index loads at every capture            random_mixed 607        ecc_inject 3355,
                                                                            random_mixed 607
3       reset does not clear                        none                    ecc_inject 3711,
                                                                            reset_random_start 295
4       a write to register 9 clears, not 8         none                    ecc_inject 3359
5       bit 30 reads valid instead of more          none                    ecc_inject 3382
6       index bit 9 inverted at the bank's port     random_mixed 607        ecc_inject 3355,
                                                                            random_mixed 607
7       corrected words capture too                 ecc_inject 3343,        ecc_inject 3343,
                                                    random_mixed 815        random_mixed 815
8       the register sits at address 12             random_mixed 607        ecc_inject 3355,
                                                                            random_mixed 607
9       every register write clears                 random_mixed 607        ecc_inject 3393,
                                                                            random_mixed 607
10      writes to addresses 8 to 15 clear           none                    ecc_inject 3393
11      a clear leaves more set                     none                    ecc_inject 3359
12      the index loads until more is set           none                    ecc_inject 3355,
                                                                            random_mixed 1727
13      more takes valid's old value                none                    none
======  ==========================================  ======================  ===========================

Change 13 is equivalent to the design. More is only ever set while valid is
1, so ``error_more || error_valid`` equals ``error_valid`` in every reachable
state, and no test can catch it.

Results
-------

==================================  ===============  ===============
Figure                              Release 1.0      Release 1.1
==================================  ===============  ===============
Top draw, all modules               27 of 30         27 of 30
Top draw, control                   18 of 20         18 of 20
Bank draw, all modules              28 of 30         28 of 30
Bank draw, control                  20 of 20         20 of 20
Bank draw with seed 2, all          not run          29 of 30
Bank draw with seed 2, control      not run          20 of 20
Hand changes of the new logic       6 of 12          12 of 12
(13 is equivalent)                  (1.0 stimulus)
Coverage, lines                     616 of 616       627 of 627
Coverage, branches                  207 of 207       213 of 213
==================================  ===============  ===============

``make eco-bench`` passes at both levels (design and bench), ``make
eco-coverage`` passes, and all twelve runs pass in the four-state simulator
on the patched RTL.

What stays listed
-----------------

The survivors above stay listed with their reasons. Survivor 3 of the seed 2
draw is caught by the bank-port bench, which counts outside the release bars
only. With ``BUCKETS_PER_BANK`` = 512, index bit 9 must read 0. No run checks
this, because the design is built with 1,024 buckets and the bench may not
override a parameter. The model masks the index to the bucket count, so its
cases would expect it.
