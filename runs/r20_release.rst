====================================================================
r20: releases 2.4 and 3.2, three mends at fabric resets, both levels
====================================================================

Run r20 is the release run of releases 2.4 (``jet_finder``) and 3.2
(``jet_finder_eta20``): a clean clone of commit c151400, ``make signoff
SIGNOFF_FLAGS=--release``, started 14:27 and ended 15:38 UTC (71 minutes).
Record run r20a, the same sources in the working tree (commit 88f2404),
wrote ``runs/signoff.csv`` with ``--record`` first, since the layouts
moved the recorded figures by more than 2%. The RTL is that of commit
783d6ce.

The three mends
===============

============================  ==========================================  ==========================================
fault                         cause                                       mend
============================  ==========================================  ==========================================
after a fabric reset the      the reset cleared the request while its     a fabric reset starts no request and drops
fabric takes the acknowledge  acknowledge could still come, and the       none that is up (``counter_sync``,
of the dropped request for    fabric raised the next one before that      ``config_sync``); a commit after the reset
its next one                  acknowledge had passed its synchronizer     waits until that handshake has closed
a pulse of ``rst_fab_n``      the pin set the ready register, and with    a clocked copy of the ready register,
with no fabric edge inside    ``test_mode`` high the logic was in reset   which the pin does not set, decides
completes a waiting COMMIT    at no edge, so the waiting COMMIT           completion; the waiting transfer ends
                              completed with the first request up         with nothing written or committed
``snapshot_settled_check``    it compared with the running ``clk_core``   it compares with 833 ps, the crossing's
bound                         period                                      delay bound
============================  ==========================================  ==========================================

On the RTL of releases 2.3 and 3.1 the new runs fail at both levels, and on
783d6ce they pass (bench of ``tests/run_bench.sh``):

.. code-block:: text

   fabric_reset_snapshot  snapshot_settled_check: copy loaded 75 after its snapshot changed (147 at 20 bins)
   fabric_reset_commit    BENCH FAIL core cycle 5931 (segment 10 cycle 457): result_data expected 3fbf00000002048f seen 3fbf000000020480
   snapshot_bound         snapshot_settled_check: copy loaded 986 after its snapshot changed, within a core period of 1001
   resets                 snapshot_settled_check: copy loaded 153 after its snapshot changed (221 at 20 bins)

``fabric_reset_commit`` also fails on a scratch copy with only the counter
mend, by result words of the lost commit; ``resets`` passes there.
``make check-fabric-pulse`` fails on the old RTL (48 faults: the waiting
COMMIT made a second commit with the handshake in flight in each of the 24
test-mode trials; ``snapshot_settled_check`` fired in the free pulses at 1.7
and 1.8 ns) and passes on 783d6ce.

Results
=======

.. code-block:: text

   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS jet_finder_eta20: 31 passed; not applicable: frozen, antenna, levels
   checks: every check passed (both levels; pulse_sim: PASS, 48 trials, 48 commits)
   final DEF md5 710183b5 (jet_finder), 1fb27e7b (jet_finder_eta20), equal to r20a
   synthesized netlists 4298e4a9, b1127748
   flow after eco, jet_finder: setup +28.7 ps SS, hold +14.5 ps SS, +5.4 ps FF
   power by unit, jet_finder: 38.346 mW against sign-off's 38.053 mW (+0.77%), 1,774 hold cells

Sign-off figures (r20a, equal layouts): ``jet_finder`` setup +28.8 ps, hold
+15.6 ps SS and +6.6 ps FF, 38.05 mW, IR drop 1.27%, 48,552 placed cells,
clock skew 47.8 ps; ``jet_finder_eta20`` setup +13.4 ps, hold +7.6 and
+6.6 ps, 47.18 mW (limit 47.4), IR drop 1.76%, 63,466 placed cells.
Coverage 100% at both; mutants 29 of 30 and 28 of 30: mutant 10
(``u_fab_reset.stage2_q`` never reset) survives at both levels, mutant 13
on the derivative as before. The metal-only trial had not finished when
this record was written. Figures that rest on the SRAM views are estimates.
The layout picture is ``r20_layout.png``.

Rebuild r20b
============

The build folder of r20 and r20a did not survive, so several figures of the
targets tables were not kept (shift hold and removal, hold cells of the
derivative, starting utilization, SLVT share, scan chains, timing views,
equivalence). Run r20b rebuilt both levels in the working tree of commit
07148f1, whose sources are those of c151400, side by side at eight threads
each: ``make signoff-level``, then ``make power-by-unit`` and ``make
equivalence-final``. Its synthesized netlists (4298e4a9, b1127748) and final
DEFs (710183b5, 1fb27e7b) equal r20's, and its sign-off figures equal
r20a's.

.. code-block:: text

   SIGNOFF PASS jet_finder: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS jet_finder_eta20: 30 passed; not applicable: frozen, antenna, levels, faults
   slack removal/shift/FF | 0.010108 ns (at least 0), rst_fab_n to u_fab_reset.stage2_q$_DFF_PN0_/RESETN
   check_layout: pass: SLVT share 10.8 % of 48552 cells, limit 28 %
   check_layout: pass: SLVT share 6.3 % of 63466 cells, limit 28 %
   compare_models: func_ss: ... worst difference -14.9 ps (clk_core insertion); 0 outside the tolerance   (derivative)
   eqcheck: Verdict: EQUIVALENT (exit 0), both final netlists
   Total 47.572 mW against the reference 47.180 mW: +0.83 % (limit 2.0 %)   (derivative)

``make power-by-unit`` counts 1,774 hold cells on ``jet_finder`` (161.5
um2, 0.28 mW) and 2,636 on the derivative (244.6 um2, 0.44 mW), over the
target of 2,454. Neither sign-off nor ``make checks`` enforces that target,
so r20 passed with it. Against release 3.1 the derivative's hold cells grew
in every class but register to register across two units:

==================================  ===========  ===========
class                               release 3.1  release 3.2
==================================  ===========  ===========
pass bus                            727          810
ports                               133          231
SRAM inputs                         469          646
scan paths                          273          340
register to register, one unit      462          579
register to register, two units     68           30
total                               2,132        2,636
==================================  ===========  ===========

Which part of the layout the growth follows was not traced, and no run tried
to reduce it. The metal-only trial was not run in r20b.
