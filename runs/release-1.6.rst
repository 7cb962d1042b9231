Release 1.6 (release-1.6)
=========================

Both parts of release 1.6 were built from a clean checkout of commit e7499e7
in a folder of its own, with an empty ``build/``: ``make signoff
SIGNOFF_ARGS="--release --record" SIGNOFF_JOBS=8`` rebuilt release 1.0 to
1.3 (their start checks passed against the recorded hashes), laid out both
parts of 1.6 at every level and passed the partitions' floorplan and scan
checks, but sign-off refused the two flags together ("CI and releases
compare figures with the record; write it in a run of your own") at every
level, so each level was then signed off by hand in the same checkout:

- the four partitions with ``--release``, against the records of the work
  tree's ``--record`` runs on the same layouts (the DEF files are equal byte
  for byte);
- both tops with ``--record`` (landed as commit 4512a68), then the 1.0 GHz
  top with ``--release``.

The flat timing of that first build read -10.3 ps of setup at SS in the
1.1 GHz part (run record hold-recovery-4). Its front end and top were laid
out again in the same checkout after two changes of the 1.1 GHz front end's
flow and of the repair after the tree (commits b1f6173 and a21b82f, which
leave every other level's layout equal byte for byte), and signed off with
``--record`` (commit 10e8102 carries those records), then with
``--release``, each into an output folder of its own: both gave SIGNOFF PASS
with the release bars.

Verdicts
--------

==========================================  ======================================
Configuration                               Verdict
==========================================  ======================================
``rfu_bank_hold_recovery``                  SIGNOFF PASS, release bars, 29 passed
``rfu_frontend_hold_recovery``              SIGNOFF PASS, release bars, 29 passed
``rfu_top_hold_recovery``                   SIGNOFF PASS, release bars, 30 passed
``rfu_bank_1100mhz_hold_recovery``          SIGNOFF PASS, release bars, 29 passed
``rfu_frontend_1100mhz_hold_recovery``      SIGNOFF PASS, release bars, 29 passed
``rfu_top_1100mhz_hold_recovery``           SIGNOFF PASS, release bars, 30 passed
==========================================  ======================================

The own checks of the 1.0 GHz part passed but for the clock transition at
the top's ``clk`` port and root buffer input (85.0 and 87.2 ps at SS, in the
level check and in flat timing): flat timing gave setup +79.4 ps at SS and
hold +33.1 ps at SS and +12.0 ps at FF (target +8 ps), the scan shift ran
through all 14 chains, no control output was unknown after reset, and the
floorplan targets, IR shares (1.39% VDD, 0.97% VSS), spare cells and SRAM
gates passed. The own checks of the 1.1 GHz part, on the layouts of a21b82f, passed
but for the clock transition at the top's ``clk`` port and root buffer input
(94.1 and 96.8 ps at SS) and the port register window in flat timing (banks
0 and 2 up to +46.2 ps from the mean at SS, against 45.5 ps); flat setup
was +51.3 ps at SS and flat hold +24.4 ps at SS and +10.1 ps at FF. ``make hold-recovery-release-checks`` passed (top LEFs
equal to 1.3's, synthesized netlists of both parts proved equal to the 1.5
copy, the clock-transition check refusing a bad copy of each part's bank,
hold reports; run at e7499e7). ``make handoff-release OWN_RELEASE=1.6`` wrote 44 files,
with each level's scan chains, and the workload log on the final netlists
shows latency 16 on all four banks. ``make handoff-release OWN_RELEASE=1.6-1100mhz`` wrote the 1.1 GHz part's
44 files, at commit a21b82f, with latency 16 on all four banks in its
workload log. ``make hold-recovery-top-lef`` compared both parts' top LEFs
with release 1.3's again after the 1.1 GHz top's new layout.

Excerpts of every level's sign-off log, of the own checks of both parts, of
the release checks and of both hand-off manifests are in ``runs/excerpts/``
(``*.release-1.6*``). The lock check was not applicable in the clean
checkout.

Not run
-------

Releases 1.5, 1.4 and 1.3 were not signed off again from this release's
checkout. Their configurations and constraints are unchanged, the rebuild of
1.0 to 1.3 in this run matched their recorded hashes (release 1.0 and 1.1
start checks, 1.2 start check) and the 1.3 bank's masks equal 1.2's but for
metal and vias, but the build rules that they share with 1.6 changed, so
they stand on those checks and on reasoning, not on a run.
