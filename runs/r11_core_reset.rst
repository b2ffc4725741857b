================================================
r11: the core_reset case spaced for any period
================================================

Run r11 is a ``make signoff`` of release 2.0 at 833 ps with the bench case
``core_reset`` spaced for any core period. It ran from a fresh clone of
commit 8b52507 with no ``build/`` folder, not under ``--release``, and took
27.7 minutes at eight threads. Before the run, the clone's locked case was
replaced by the new one, as the lock will hold it, and the five items that
the old case had kept open were dropped:

.. code-block:: text

   cp tests/cases/core_reset_spaced/*.hex tests/cases/core_reset/
   head -n 1 tb/pending > tb/pending.new && mv tb/pending.new tb/pending
   head -n 1 tests/known_misses.txt > tests/known_misses.new && mv tests/known_misses.new tests/known_misses.txt

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 4 of 50 locked files are missing or changed: tests/cases/core_reset/reads.hex, tests/cases/core_reset/results.hex, tests/cases/core_reset/stimulus.hex, tests/cases/core_reset/writes.hex
   PASS  frozen       4 of 4 items passed, 198 s
   PASS  slack        45 of 45 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 459 s
   PASS  bench        16 of 16 items passed, 593 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   PASS  mutants      3 of 3 items passed, 1275 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL jet_finder (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

Every check but the lock passed, and ``make checks`` passed. The layout is
r10's (final DEF md5 d5816d34, release 1.3's rebuilt DEF md5 ffc4acd2), and
every recorded figure equals r10's, so ``runs/signoff.csv`` was not renewed.

The lock reads FAIL, not OPEN. The sign-off command refuses a pending row for
the lock ("SIGNOFF ERROR: tb/pending: jet_finder:lock:files: the lock can't
be left open"), and CI runs the lock check, so the new files cannot stand at
``tests/cases/core_reset`` on main until the lock holds them. Main keeps the
locked copy there, and the five items of r10 stay in ``tb/pending``. The new
case is committed beside it as ``tests/cases/core_reset_spaced``, with
``model/make_cases.py``, which writes it. The bench takes at most 12 runs
(``design`` fails "bench/runs: 13 runs (at most 12)"), so the new case cannot
run in main's sign-off beside the old one.

The fix
=======

The commit sweep of ``core_reset`` asserts a core reset, waits, writes
``JET_MIN``, reads STATUS, commits and watches STATUS for 64 reads, 36 times
(``low`` 4 and 9, ``delay`` 12 to 29). It had run as one segment, with its
steps 186 to about 208 core cycles apart, while the bus operations ran on
``clk_fab`` at 2 ns; below 0.86 ns the next core reset fell inside the last
watch (r10). Each step now begins a segment of its own, so that the bench
holds the step's core reset until the bus operations of the last step have
ended. A gap counted in core cycles was the other choice. It would hold only
down to the core period that it was computed for, and it would need an
estimate of the bus queue's timing, which the bench does not fix.

Nothing else changed: the 36 steps keep their ``low`` and ``delay`` values,
the write, the STATUS read before each commit, the commit and the 64-read
watch; the edge check and its failure when no commit lands on the edge stay;
the event after the sweep still checks that the last set is used. The RTL and
``tb/`` did not change. ``model/make_cases.py`` also stopped deleting the
whole of ``tests/cases/`` before it writes, since that deleted
``tests/cases/metal_eco``, which it does not write.

The case's files before (the locked ``core_reset``) and after
(``core_reset_spaced``):

.. code-block:: text

   a437e45c1a0ab0f15dd2dc59a3309200  ->  fe7939570e193428e61c0f1336af4365  reads.hex
   a02e09719e12be726c6e95f70b829251  ->  ed97fbabf7591397ac3449c98be4955b  results.hex
   6ecc1b5e8a75d1bf2fee289532b3161d  ->  3aa4dd0c58b08119e760a8ce1e62c182  stimulus.hex
   18442a1b71a248b4be77db03ff35a9f1  ->  949d77f8832d41d5d75c65a4d57d5d18  writes.hex

Every other case came out of the generator byte for byte as before:

.. code-block:: text

   8a10cce1a67d8cf995fbba0cc207c59a  tests/cases/config_transfer/reads.hex
   300f3634e6a30aa11d38c64bddabf40e  tests/cases/config_transfer/results.hex
   a616dddcc28ba94aaf099a665b982969  tests/cases/config_transfer/stimulus.hex
   8a10cce1a67d8cf995fbba0cc207c59a  tests/cases/config_transfer/writes.hex
   a55eb9ed753b339e4c3cc6821dcc5053  tests/cases/early_hold/reads.hex
   365cb5b30dac0e2aa5d2a7e2641b65bb  tests/cases/early_hold/results.hex
   d7dd044f480c6e00673e14b47b5a6c0b  tests/cases/early_hold/stimulus.hex
   a55eb9ed753b339e4c3cc6821dcc5053  tests/cases/early_hold/writes.hex
   5fd6fcce21ad27e5e570462872e5be76  tests/cases/fabric_reset/reads.hex
   e99c7f2e72a9f111353978eb6253c7f1  tests/cases/fabric_reset/results.hex
   e3e3c29e920ddedd3fcf685fa8de9838  tests/cases/fabric_reset/stimulus.hex
   5fd6fcce21ad27e5e570462872e5be76  tests/cases/fabric_reset/writes.hex
   5725d8f2da170b669682a9af06aa1d8c  tests/cases/hot_bank/reads.hex
   ccbe3ea711042a87b5205a5d082bf46d  tests/cases/hot_bank/results.hex
   3e922a4221bad9f02113939d1ef9f734  tests/cases/hot_bank/stimulus.hex
   5725d8f2da170b669682a9af06aa1d8c  tests/cases/hot_bank/writes.hex
   d393953ffbd933e05877ac4c47a9569e  tests/cases/lane_skew/reads.hex
   513041ef1e53375f5a2ef259bf902e0a  tests/cases/lane_skew/results.hex
   7abdf17866b0f66cf71de71624d8adbf  tests/cases/lane_skew/stimulus.hex
   d393953ffbd933e05877ac4c47a9569e  tests/cases/lane_skew/writes.hex
   18cec9639939b27ba3fccebfb76432ea  tests/cases/merge/reads.hex
   b49ad787e8799e6592818a84e3a154c4  tests/cases/merge/results.hex
   7576bf7432df8deaeb3f246e6c91bb99  tests/cases/merge/stimulus.hex
   18cec9639939b27ba3fccebfb76432ea  tests/cases/merge/writes.hex
   70921b6c327e3d1a9328fa8546ca0fe9  tests/cases/random_configs/reads.hex
   eb80864af6704d5101ef1678737e8964  tests/cases/random_configs/results.hex
   ad5be9d18077ba0e387884a2b972ff12  tests/cases/random_configs/stimulus.hex
   70921b6c327e3d1a9328fa8546ca0fe9  tests/cases/random_configs/writes.hex
   391be96fcb8ec666c47fe67dd59425dd  tests/cases/reset_release/reads.hex
   85ad786a142e8bf45aa1d8a49badbd22  tests/cases/reset_release/results.hex
   0aeb0a6e93a494d41d1e6ede184822b7  tests/cases/reset_release/stimulus.hex
   292b19a7356db0c6fefcad493af102dd  tests/cases/reset_release/writes.hex
   b1852ccea40dd9ad815372c300e4c04f  tests/cases/saturation/reads.hex
   1329c7de49cef86a0cde95db2fc01567  tests/cases/saturation/results.hex
   79f016b12dd750f0100f4b96b582e2ac  tests/cases/saturation/stimulus.hex
   b1852ccea40dd9ad815372c300e4c04f  tests/cases/saturation/writes.hex
   0c5f57c2dbb535cc045ff27c202f1ca1  tests/cases/sparse/reads.hex
   eedba3eb4fffca32216a6dc56f15ae72  tests/cases/sparse/results.hex
   369521e31816fd96abc3865d07ce8364  tests/cases/sparse/stimulus.hex
   0c5f57c2dbb535cc045ff27c202f1ca1  tests/cases/sparse/writes.hex
   10b908068f85467273c88d90dec62409  tests/cases/workload/reads.hex
   4f6fef8cfe138164297f19e19322f7a5  tests/cases/workload/results.hex
   192abfd47928b0e7374a1627c5974076  tests/cases/workload/stimulus.hex
   10b908068f85467273c88d90dec62409  tests/cases/workload/writes.hex

Against r10
===========

==============================  ==============================  ==============================
item                            r10 (locked case)               r11 (spaced case)
==============================  ==============================  ==============================
bench ``core_reset``            FAIL: STATUS reads 10 at the    BENCH PASS
                                end of a watch of 64 reads
gatesim ``core_reset``,         FAIL, same reason               passes from seed1, seed2,
synthesized and final                                           seed3, ones
coverage                        not run                         lines 100%, 778 of 778;
                                                                branches 100%, 313 of 313
mutants, all                    not run                         "96.667 %, 29 of 30 caught
                                                                (2 others proved equivalent)"
mutants, control                not run                         "100 %, 20 of 20 caught
                                                                (3 others proved equivalent)"
edge commits at 833 ps          6 before the failure            6
sign-off verdict                FAIL under ``--release``: 28    FAIL: 30 passed, lock failed
                                passed                          on the new files
==============================  ==============================  ==============================

The project's own count of the mutants, which counts every drawn mutant that
the bench did not catch as a survivor: 29 of 30 in the draw over all modules
(mutant 13 survives, the hold's cycle compare of r08 and r09), 20 of 20 in
control. Sign-off's proof settled mutants 8 and 22, and 104, 105 and 109, as
equivalent. The draw holds the two mutants that the sweep was written for,
``rtl/config_sync.sv:73: '!acknowledge_seen' stuck at 1`` (108) and the same
term at line 70 (112), and ``core_reset`` caught both.

Period sweep
============

``tests/period_sweep.sh`` (commit 13b81df) ran every case on the RTL, in
Verilator, at each core period from 0.750 to 1.000 ns in steps of 5 ps, and
again at 0.75, 0.833, 0.941 and 1.0 ns. ``make period-sweep``, which builds
the bench with the simulator, gave the same verdict and edge count in each
of the 663 runs of the first sweep:

.. code-block:: text

   period_sweep: core_reset         fails at: 0.750 0.755 0.760 0.765 0.770 0.775 0.780 0.785 0.790 0.795 0.800 0.805 0.810 0.815 0.820 0.825 0.830 0.835 0.840 0.845 0.850 0.855
   period_sweep: core_reset_spaced  fails at: none
   period_sweep: core_reset_spaced  edge commits in passing runs: 3 4 5 6 7
   period_sweep: reset_release      fails at: 0.750 0.755 0.760 0.765 0.775 0.780 0.785 0.790 0.795 0.800 0.805

==========  =========================  ==========================
period      ``core_reset_spaced``      ``core_reset`` (locked)
==========  =========================  ==========================
0.75 ns     pass, 6 edge commits       FAIL
0.833 ns    pass, 6                    FAIL
0.941 ns    pass, 6                    pass, 6
1.0 ns      pass, 6                    pass, 6
==========  =========================  ==========================

Every other case passed at every period but ``reset_release``, which fails at
11 of the 12 steps from 0.750 to 0.805 ns. It holds ``rst_fab_n`` low 30 core
cycles after it has queued two writes, five reads and a three-cycle fabric
reset, and below 0.81 ns those can still be running ("rst_fab_n is held low
with a bus operation open"). It is a locked case and was left as it is. With
the new case, the bench therefore holds from 0.81 to 1.0 ns
(*jet_finder design specification*, "Verification").

The mutant
==========

In a scratch copy of ``rtl/``, never committed, ``&& !acknowledge_seen`` was
replaced by ``&& 1'b1`` at ``rtl/config_sync.sv`` line 73, so that the
fabric raises a request before it has seen the last acknowledge fall. The
bench built from it (``BENCH_RTL``), in Verilator and again with the
simulator's Verilator front, gave the same in both builds:

==========  ======================================  ======================================
period      ``core_reset_spaced``                   ``core_reset`` (locked)
==========  ======================================  ======================================
0.75 ns     FAIL, 2 mismatches                      FAIL, 8 (4 of them the spacing)
0.833 ns    FAIL, 1 mismatch                        FAIL, 8 (6 of them the spacing)
0.941 ns    FAIL, 5 mismatches                      FAIL, 5 mismatches
1.0 ns      FAIL, 6 mismatches                      FAIL, 6 mismatches
==========  ======================================  ======================================

.. code-block:: text

   BENCH FAIL core cycle 37690 (segment 20 cycle 50) fabric cycle 31045: STATUS transfer bit set again with no commit since it read clear

That is the new case's failing line at 833 ps; each of its mismatches at every
period is this check.

Not done
========

* No ``--release`` run: the lock does not hold the new files, and the lock
  would fail it as it failed this run.
* At 833 ps the new case catches the mutant in 1 of its 36 steps, against 5
  at 941 ps. It is caught at every period tried, but by one step there.
* ``reset_release`` fails below 0.81 ns, as above.
* The old case's run at 0.85 ns in r10 and the sweep here agree: it fails at
  0.855 ns and passes from 0.860 ns.
