Release 1.1 (release-1.1)
=========================

Release 1.1 is release 1.0 with the error index ECO on the bank (run record
eco-1). Release 1.1 is commit 35aadbf. We cloned it into an empty folder,
linked ``build/`` to an empty cache folder, and ran

::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10

which rebuilt every 1.0 level from synthesis, checked the rebuilt 1.0
databases against the release 1.0 hashes, applied the ECO to the routed
bank, wrote the changed bank's views and the top's merged GDS, ran the whole
sign-off of the changed bank, the front end and the top that carries four
changed banks with the release bars, ran the own checks on the 1.1 layouts
and checked the 1.0 hashes again. Its last lines:

::

   release 1.0 start after the ECO: eco-start-check: PASS
   rfu_bank_error_index: SIGNOFF PASS rfu_bank_error_index: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   rfu_frontend: SIGNOFF PASS rfu_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rfu_top_error_index: SIGNOFF PASS rfu_top_error_index: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks: own-checks: PASS

Every level of release 1.1 passes the release bars and every own check
passes, so release 1.1 is signed off at this commit.

Run release-1.1 is the second run of its kind. The first, from a clean
checkout of commit d515b3d, ran ``make signoff SIGNOFF_ARGS=--record``, which
gave the same three SIGNOFF PASS lines and the same figures and wrote the
1.1 rows of ``runs/signoff.csv``, and then ``signoff run --release`` on each
1.1 configuration, which passed (bank 29, front end 28 and top 30 checks).
``make handoff`` in that folder then merged the top's GDS again, and the
merged GDS carries its date, so the hand-off found that the top's sign-off
had read another file, took the flow's parasitics for every level and wrote
31 files instead of 37. The changed bank's views and the top's merged GDS
now keep a stamp of their inputs' content (commit c669cda), and the release
run was repeated on that commit with the release bars in the same run. Only
``tools/eco.mk`` and the record of figures differ between the two commits.
A trial run from commit 9f4c858, before the bank-port bench joined the
changed bank's configuration, had given the same verdicts.

=====================  ==========  =========  ===================  ========  =======
Configuration          Setup (SS)  Hold (FF)  IR drop              Power     Verdict
=====================  ==========  =========  ===================  ========  =======
rfu_bank_error_index   +32.5 ps    +9.8 ps    0.54%                51.0 mW   PASS
rfu_frontend           +68.5 ps    +9.6 ps    0.54%                29.7 mW   PASS
rfu_top_error_index    +123.8 ps   +9.3 ps    1.56% VDD, 0.79%     239.3 mW  PASS
                                              VSS
=====================  ==========  =========  ===================  ========  =======

==================  =========================================================  ======
Own check           Result                                                     Status
==================  =========================================================  ======
flat-timing         func and shift, SS and FF, with the changed bank's         PASS
                    netlist and parasitics in all four banks: setup +32.6 ps,
                    hold +23.7 ps (SS) and +9.3 ps (FF)
scan-shift          14 chains traced and flushed (2 x 1,169, 4 x 376,          PASS
                    4 x 1,709, 4 x 1,697); each bank's chain 0 holds the
                    twelve new flops
x-after-reset       every level                                                PASS
floorplan-targets   SLVT at most 4.3% (bank 406 of 19,602 cells), channels,    PASS
                    keep-out, the top's strip
ir-share            VDD 1.562% + 0.537% = 2.098%, VSS 0.792% + 0.539%          PASS
                    = 1.332%
==================  =========================================================  ======

The frozen checks, against the ECO's own targets (plan, Targets of the ECO):

=============  ===========================  ==============  ===========================
Figure         Bank goal                    Bank            Top (goal 0)
=============  ===========================  ==============  ===========================
cells_added    at most 80                   69              0
cells_removed  0                            0               0
cells_moved    0                            0               0
cells_resized  0                            0               not a goal
nets_rerouted  at most 150                  114             0
=============  ===========================  ==============  ===========================

The bank keeps its ports, pins, pin order, outline and the place of every
1.0 cell; the top keeps its ports, netlist, placement, base layers, pins,
pin order and outline. The changed bank's LEF is the 1.0 LEF byte for byte.

The start of the ECO
--------------------

``make eco-start-check`` ran before the ECO and again after the last run.
Both times the rebuilt final netlists and partition views equalled the
SHA-256 of the release 1.0 hand-off manifest, and the final DEFs equalled the
hashes recorded in ``eco/error_index/release-1.0.sha256`` (the release 1.0
record gives no DEF hash, so run eco-1 added them from its rebuild):

::

   build/rfu_bank/pnr/results/asap7/rfu_bank/base/6_final.def: OK
   build/rfu_frontend/pnr/results/asap7/rfu_frontend/base/6_final.def: OK
   build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.def: OK
   build/rfu_bank/pnr/results/asap7/rfu_bank/base/6_final.v: OK
   ...
   build/rfu_frontend/views/rfu_frontend_fast.lib: OK
   eco-start-check: PASS

The check fails on a bad input: with one comment line added to a copy of the
bank's final DEF, ``sha256sum --strict -c`` printed ``FAILED`` and exited 1.

Release 1.0 by name
-------------------

The 1.0 configurations stay in ``signoff/``. In the work tree, on the same
rebuilt 1.0 layouts (equal to the release 1.0 hashes), each was run by name
with ``signoff run signoff/NAME.toml``:

::

   rfu_bank: SIGNOFF PASS rfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rfu_frontend: SIGNOFF PASS rfu_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rfu_top: SIGNOFF PASS rfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``rfu_frontend`` is also a configuration of release 1.1, unchanged.

Hand-off
--------

``make handoff`` in the same folder wrote ``build/handoff/1.1`` (37 files,
241 MB), with the sign-off runs' parasitics:

::

   handoff: release 1.1 takes the parasitics of its sign-off runs
   handoff: release 1.1, 37 files in build/handoff/1.1, commit 35aadbf8d277, tree clean

The manifest (``runs/excerpts/handoff-manifest.release-1.1.csv``) names for
each file the release and the sign-off run it comes from. Fifteen files have
the SHA-256 of the 1.0 hand-off: the front end's and the top's netlists, the
LEF of the bank, of the front end and of the whole block, the front end's
Liberty and every SDC. The other 22 are the merged GDS, the bank's netlist,
Liberty and SPEF, the top's Liberty (written with the changed bank's views),
the flat timing reports and the workload log, and the front end's and top's
SPEF, which differ from 1.0's in the date of their header.

The flat timing of the hand-off read the sign-off parasitics of all three
levels and passes in every mode and corner (setup +32.6 ps at SS, hold
+23.7 ps at SS and +9.3 ps at FF). The workload on the final netlists gives
the same latency on every bank:

::

   BANK 0 lookups 1000 latency_min 16 latency_max 16
   BANK 1 lookups 1000 latency_min 16 latency_max 16
   BANK 2 lookups 1000 latency_min 16 latency_max 16
   BANK 3 lookups 1000 latency_min 16 latency_max 16

The excerpts of this run are ``runs/excerpts/*.release-1.1.*``. ``.ci/run``
passed on a clean clone of this commit with an empty ``HOME`` in 874 s.

Not run or estimated
--------------------

- DRC ran on the command's sampled windows (bank 36 of 96, front end 36 of
  140, top 131 of 651). The kit has no LVS deck, so LVS traced the GDS's metal
  and vias to the cells' pins and extracted no device.
- The rtl check leaves 4 compare points of the bank and 128 of the front end
  to random simulation.
- The SRAM views are typical only, so every figure that rests on them
  (timing through an SRAM, power, IR drop) is an estimate.
- The ``lock`` check is not applicable in a clean clone, which has no locked
  files beside it. It passes in the work tree.
- The bank-port bench runs in coverage and mutants only; an extra bench
  counts neither in the bench check nor at the release bars.
- With ``BUCKETS_PER_BANK`` = 512, bit 9 of the error index must read 0. No
  run checks it, because the design is built with 1,024 buckets.
