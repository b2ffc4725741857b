=====================================================================
r19: releases 2.3 and 3.1, three reset mends and new layouts of both
=====================================================================

Run r19 is the release run of releases 2.3 (``jet_finder``) and 3.1
(``jet_finder_eta20``) from commit 1ac6db0. Against release 2.2 and 3.0
(run r18, ``r18_release.rst``) the RTL of both levels mends three faults at
resets, so both levels are laid out again in their own outlines, each with
the hold repair on sign-off's parasitics as its last stage (``13_eco``).
``jet_finder`` no longer hands off release 2.1's base layers with the
metal-only hold change; that stage stays in the flow outside the build.
The flow took four changes on the way, each from a failed run below.

The three mends
===============

============================  ==========================================  ==========================================
fault                         cause                                       mend
============================  ==========================================  ==========================================
MET lane assertion fires on   ``reset_clears_lanes_check`` asked for a    the assertion checks that every MET lane
a legal one-edge core reset   second reset edge after a lane valid seen   stage is empty after a reset edge
in test mode                  in reset
``ahb_hreadyout`` low at the  in reset the port kept a transfer taken     ``rst_fab_n`` sets the ready register
first edge after a second     at the last edge; the synchronized reset    asynchronously; in reset the phase
fabric reset fall             cannot tell a second fall from the          register keeps only a transfer that still
                              release edges                               waits; no transfer completes in reset
a short core reset lets the   the core reset cleared the acknowledge      the core takes a snapshot request only
core take a new counter       while the fabric's request was still up     once it has seen it low after its reset;
snapshot before the fabric                                                the fabric holds its request low while it
loads the last one                                                        sees the core in reset
============================  ==========================================  ==========================================

The RTL assertion ``snapshot_settled_check`` (commit 3bfc2ff) fails when the
fabric loads its counter copy within one core period of a snapshot change,
the delay bound of that crossing. On the unmended RTL it fired in the locked
run ``reset_release`` (``copy loaded 156 after its snapshot changed, within
a core period of 833``). Three new runs at each level failed on the unmended
RTL at 0.833 and 0.941 ns (commit 87f9939) and pass on the mended RTL at
both levels and periods:

.. code-block:: text

   test_mode_reset     %Error: met_accumulator.sv:201: Assertion failed in jet_finder_tb.dut.u_met.reset_clears_lanes_check
   fabric_reset_again  BENCH FAIL core cycle 486 ... fabric cycle 202: ahb_hreadyout expected 1 while rst_fab_n is low, seen 0
   counter_reset       %Error: counter_sync.sv:155: ... snapshot_settled_check: copy loaded 543 after its snapshot changed, within a core period of 833

``counter_reset`` cannot aim its resets at the handshake, so it pulls
``rst_core_n`` 257 times at odd offsets against the free fabric clock; 8 to
17 of them hit the faulty window at each level and period. The locked bench
pulls ``rst_fab_n`` only with no transfer open or in a write's wait state,
so the second fall comes in a write's wait state; the report's read of
PT_MIN held there cannot be given. A scratch copy of the RTL without the MET
lane valid register's reset fails the new assertion in ``core_reset``,
``reset_release``, ``counter_reset`` and ``test_mode_reset``.

Failed runs and what they changed
=================================

r19f1, first layouts of the mended RTL (commit 0f25416, in the working
tree). ``jet_finder`` stopped in the clock-tree stage::

   [ERROR FLW-0123] An early register leads the mean by 36.1 ps, over 36.0 ps.

One group of eight pass-bus registers, hung two tree levels above its leaf,
led the mean by 35 to 36 ps while the next group led by 26.6 ps: the two
levels it skips drive long wires. The derivative's release layout had gained
7.8 ps of lead from the tree to sign-off (27.1 to 34.9 ps), so a group that
leads by more than 30 ps at SS is now hung one level lower; on the same
placement the worst lead fell to 28.5 ps. The derivative stopped in global
routing::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [ERROR FLW-0130] Global routing left 1 tracks of overflow

Probes at global route on that clock-tree database and on others:

========================================  =====================================
change                                    global route
========================================  =====================================
none (M4 keeps 85%)                       1 track over, channel or south band
south band 62% of the free rows           2 tracks over
placement aims at 0.9 of the routes'      1 track over, 0.3% of the die above
capacity                                  100% (from 1.0%)
sorter cells padded one site a side       1 track over, at another place
M4 keeps 90%                              0 on two placements
========================================  =====================================

M4 went to 90%, as M2. The later derivative layout of the final RTL then
ended one track over on an M4 edge of the channel again (r19f4).

r19f2, sign-off's crossings check on the derivative's layout of commit
0f25416, which fed the reset synchronizer's first stage to the AHB port to
tell a second fall from the release edges::

   fail reset/rst_fab_n: rst_fab_n to u_fab_reset.stage1_q: stage 1 of 2 (u_fab_reset.stage1_q) must feed
        one flip-flop of its own clock and nothing else, and feeds u_ahb.hreadyout_q, u_ahb.phase_q, u_fab_reset.stage2_q

A synchronized signal can tell the two only an edge later, so the pin now
sets the ready register asynchronously, as an AHB-Lite subordinate in reset
is expected to, and the crossing ``rst_fab_n`` to ``u_ahb.hreadyout_q`` is
listed with its reason (scheme ``other``, which the check takes without
verifying it).

r19f3, whole sign-off of ``jet_finder`` in the working tree (commit
939fc25's RTL), SIGNOFF FAIL::

   FAIL  design       13 of 14 items passed, 64 s
           fail bench/runs: 15 runs (at most 12)
   FAIL  equiv        5 of 6 items passed, 292 s
           fail registers: 211 of 10324 registers' next states differ from the synthesised netlist: u_sorter.best_pt_q[194], ...
   FAIL  gatesim      21 of 30 items passed, 713 s
   FAIL  rtl          5 of 6 items passed, 738 s
           note: survivor 10 (all): rtl/reset_sync.sv:14: u_fab_reset.stage2_q is never reset

* Sign-off's bench takes twelve runs at most, and the locked runs are twelve.
  The run ``resets`` plays ``fabric_reset``'s sequence and then the three new
  ones, and sign-off's list names it in ``fabric_reset``'s place; its first
  869 stimulus records are ``fabric_reset``'s (905 at 20 bins).
* The placed netlist proved equal to the RTL, the clock-tree netlist did not.
  When the clock-tree stage stitched the chains again, it moved ``scan_out[2]``
  to the new last flop at the first cell on its path that read the old one,
  an inverter pair that also drove 29 loads of ``u_sorter.list_pt_q[194]``.
  The stage now moves the first cell that drives the port alone, and fails
  if the shared cells invert. Both levels' clock-tree netlists then proved
  equal to the RTL.
* Mutant 10 survived because the port's ready register, now set by the pin,
  hid a fabric synchronizer that releases late. With it, a commit that waited
  when the pin fell read as complete until the next edge and loaded the
  transfer register in reset. No transfer completes in reset now, and
  ``fabric_reset_again`` resets the fabric eight times in the wait state of a
  commit behind an open transfer, each followed by an event that tells the
  committed set from the waiting one. The mutant fails it and ``resets``.

r19f4, the derivative's layout of the final RTL, global route, one track over
on an M4 edge of the channel with M4 at 90%. Weighed by slack, the global
router draws the critical nets onto the shortest ways through the channel.
Weighed by congestion alone, that placement and three earlier ones ended
with no overflow, and setup after the repair on global routes was +22.1 ps
against +21.2 ps.

Record runs (r19a)
==================

Both levels were built to the hand-off in the working tree and signed off
one after the other with ``--record``, then ``make checks``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 180 s
   PASS  mutants      3 of 3 items passed, 799 s
   figures: ... power_mw=38.322 period_ns=0.833 setup_slack_ns=0.04404 hold_slack_ns=0.006653 ...
   SIGNOFF PASS jet_finder: 30 passed; not applicable: antenna, levels, faults, record
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

   figures: ... power_mw=47.232 period_ns=0.833 setup_slack_ns=0.037813 hold_slack_ns=0.006675 ...
   SIGNOFF FAIL jet_finder_eta20 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   checks: every check passed on build/jet_finder_eta20/final/jet_finder_eta20.def and build/jet_finder_eta20/final/jet_finder_eta20.v

The derivative's ``rebuilt`` failed because that run was started without
make's rule that writes the SRAM views again; with the views written, the
check alone passed (4 of 4). ``jet_finder``'s draw caught 30 of 30 and 20 of
20 (mutant 13 proved equivalent), the derivative's 29 of 30 (mutant 13) and
20 of 20, and mutant 10 was caught by ``resets`` at both levels.

The release run (r19)
=====================

The run started from a fresh clone of commit 1ac6db0 with no ``build/``
folder and the lock beside it, and ran ``make signoff
SIGNOFF_FLAGS=--release`` at eight threads, then the hold-end tables, the
spare report, ``make power-by-unit`` and the metal-only trial. Make built
releases 2.1 and 1.3 from their commits as inputs of ``jet_finder``'s
sign-off (f70754f6 and ffc4acd2). The sign-off of both levels took 68
minutes (4,060 s), builds included:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 191 s
   PASS  crossings    8 of 8 items passed, 208 s
           note: listed with a reason, and not verified: other/rst_fab_n
   PASS  mutants      3 of 3 items passed, 894 s
   PASS  faults       8 of 8 items passed, 52 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

   PASS  crossings    8 of 8 items passed, 304 s
   PASS  mutants      3 of 3 items passed, 1393 s
           note: survivor 13 (all): rtl/event_sequencer.sv:98: u_sequencer.event_cycle_q[0] stuck at 0 ...
   PASS  faults       7 of 7 items passed, 13 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder_eta20: 31 passed; not applicable: frozen, antenna, levels
   checks: every check passed on build/jet_finder_eta20/final/jet_finder_eta20.def and build/jet_finder_eta20/final/jet_finder_eta20.v

The synthesized netlists and final DEFs equal r19a's: ``jet_finder``
d29b6087 and 2adeaa87, the derivative 0d1030bc and 85586f03. ``make
hold-ends`` failed at both levels in this run, on the tables of ends served
by a metal-only change, which it read though the final stage is no longer
that change; commit 8a60fc0 mends the rule, and the tables below come from
the release clone with that rule. ``make equivalence-final`` on the r19a
layouts proved both final netlists equal to the RTL (EQUIVALENT, exit 0).
CI (``.ci/run``) passed on a clean clone of the same commit in 638 s.

Hold ends under 8 ps at FF in ``func`` on sign-off's parasitics (``make
hold-ends`` in the release clone), none under 6.5 ps at either level and
none at SS:

==================================  =====================  =====================
class                               ``jet_finder``         derivative
==================================  =====================  =====================
pass bus                            1, +7.44 (+7.70)       3, +6.77 (+7.23)
other ports                         2, +7.07 (+8.55)       0
SRAM inputs                         0                      15, +6.67 (+8.35)
scan paths                          21, +6.68 (+6.31)      23, +6.86 (+6.43)
register to register, one unit      25, +6.84 (+7.96)      9, +7.02 (+6.99)
register to register, two units     1, +7.55 (+7.84)       1, +7.80 (+8.61)
sign-off minus flow                 -2.01 to +0.69 ps      -2.18 to +0.65 ps
==================================  =====================  =====================

The metal-only trial (``make metal-eco-trial``) on ``jet_finder``'s final
layout used 40 spares, moved one input and touched 83 nets, with 0 cells
added, removed, resized or moved; its 18 sign-off checks passed, frozen and
equiv among them, with setup +31.0 ps after the change.

Before and after
================

==============================  ========================  ========================  ========================  ========================
figure                          ``jet_finder`` 2.2 (r18)  ``jet_finder`` 2.3 (r19)  derivative 3.0 (r17)      derivative 3.1 (r19)
==============================  ========================  ========================  ========================  ========================
setup, SS                       +35.7 ps                  +44.0 ps                  +42.7 ps                  +37.8 ps
hold, FF                        +6.5 ps                   +6.7 ps                   +6.6 ps                   +6.7 ps
hold, SS                        +15.1 ps                  +13.6 ps                  +14.7 ps                  +10.7 ps
removal, shift, FF              +9.8 ps                   +23.7 ps                  +12.0 ps                  +13.2 ps
power on the workload           38.31 mW                  38.32 mW                  47.08 mW                  47.23 mW
hold cells                      1,706 (21 spares)         1,857                     1,906                     2,132
buffers of the last fix         21 spares                 21                        49                        14
clock skew, port register       41.7, 24.0 ps             56.5, 36.0 ps             49.4, 34.9 ps             44.3, 28.0 ps
skew, SS
IR drop (estimate)              1.28%                     1.28%                     1.80%                     1.76%
placed cells                    48,779                    48,639                    63,245                    63,197
utilization, final              57.1%                     57.1%                     57.0%                     56.9%
SLVT share                      6.8%                      8.2%                      4.4%                      5.6%
wire length                     426,841 um                427,267 um                563,274 um                560,454 um
mutants caught                  29 of 30, 20 of 20        30 of 30, 20 of 20        29 of 30, 20 of 20        29 of 30, 20 of 20
==============================  ========================  ========================  ========================  ========================

Hold cells by class (``make power-by-unit`` of the release run, at TT on the
workload; totals 38.624 and 47.626 mW against sign-off's 38.322 and
47.232 mW, +0.79% and +0.83%):

==================================  ================  ================
class                               ``jet_finder``    derivative
==================================  ================  ================
pass bus                            536               727
ports                               131               133
SRAM inputs                         565               469
scan paths                          279               273
register to register, one unit      299               462
register to register, two units     47                68
total, against 2,454 at most        1,857             2,132
area                                170.3 um2         188.5 um2
power                               0.27 mW           0.39 mW
==================================  ================  ================

The hold cells grew at both levels against the releases they replace, on
register-to-register paths (95 to 299 on ``jet_finder``, 230 to 462 on the
derivative) and scan paths (163 to 279 on ``jet_finder``), while
``jet_finder``'s SRAM inputs took fewer (711 to 565). ``jet_finder``'s clock
skew is 56.5 ps against 41.7 ps. Which part of the trees' spread the growth
follows was not traced, and no run tried to narrow it. Both levels stay
under the 2,454 target.

What was not checked
====================

* The locked bench cannot hold a read when ``rst_fab_n`` falls again, so the
  report's read of PT_MIN is covered by the same sequence with a write.
* The crossing from ``rst_fab_n`` to the ready register is taken on its
  reason by sign-off's crossings check.
* ``make ir-feed`` ran on the r19a layouts; ``make clock-tree-report`` on
  ``jet_finder``'s alone.
