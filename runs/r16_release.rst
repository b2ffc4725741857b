=====================
r16: release 3.0
=====================

Run r16 is the release run of release 3.0 from commit dfb33ae: ``jet_finder``
at release 2.1's layout and the new level ``jet_finder_eta20``, the same
design at 20 eta bins with ten SRAMs. It started from a fresh clone with no
``build/`` folder and the lock beside it, and ran ``make signoff
SIGNOFF_FLAGS=--release``. For ``jet_finder`` that built release 2.0's and
release 1.3's final layouts from their own commits, laid out the head,
wrote the hand-off views and pictures, ran the sign-off under ``--release``,
``make checks`` and ``make check-release-2.1``. For ``jet_finder_eta20`` it
did the same in its own folders, and ``make release-2.1`` then built
release 2.1 from commit 2d7e24e. The whole job took 62 minutes at eight
threads, with the CI run of commit c8d82d4 beside it for 14 of them.

``jet_finder``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 199 s
   PASS  slack        45 of 45 items passed, 226 s
   PASS  power        4 of 4 items passed, 842 s
   PASS  mutants      3 of 3 items passed, 1061 s
   PASS  faults       8 of 8 items passed, 65 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v
   release_2.1: PASS, the netlist and the final layout are release 2.1's

``jet_finder_eta20``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  slack        45 of 45 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  bench        16 of 16 items passed, 686 s
   PASS  coverage     3 of 3 items passed, 890 s
   PASS  power        4 of 4 items passed, 1244 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  mutants      3 of 3 items passed, 1675 s
   PASS  clocks       16 of 16 items passed, 1693 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 18 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=47.078 period_ns=0.833 setup_slack_ns=0.042655 hold_slack_ns=0.003494 ...
   SIGNOFF PASS jet_finder_eta20: 31 passed; not applicable: frozen, antenna, levels
   checks: every check passed on build/jet_finder_eta20/final/jet_finder_eta20.def and build/jet_finder_eta20/final/jet_finder_eta20.v

Both levels are signed off. For ``jet_finder`` the lock, the frozen table
against release 2.0 (0 changes to ports, pins, pin order and outline), the
eight release faults and the 19 recorded figures passed, and every figure
equals r14's. For ``jet_finder_eta20`` the lock, the seven release faults of
its own checks and the record check's 19 items passed, against the figures
that the record run r16a (below) had written. ``make checks`` passed at both levels.
``tb/pending`` and ``tests/known_misses.txt`` hold only their header lines,
and ``signoff/pending`` does not exist.

.. image:: r16_layout.png
   :width: 640

Layouts and views
=================

========================================  ===========  =========================
final DEF                                 md5          against
========================================  ===========  =========================
``jet_finder`` at the head, this run      f70754f6     release 2.1 (r14)
release 2.1, ``make release-2.1``         f70754f6     r14
release 2.0, ``make release-2.0``         d5816d34     r10, r12 and r14
release 1.3, ``make release-1.3``         ffc4acd2     r09 to r14
``jet_finder_eta20``, this run            378f81ed     r16a
========================================  ===========  =========================

The synthesized netlists are 795403a4 (``jet_finder``, release 2.1's) and
83eb3ad5 (``jet_finder_eta20``). The hand-off views of the derivative, each
named ``jet_finder_eta20`` in its file and inside:

====================================  ========
view                                  md5
====================================  ========
``jet_finder_eta20.gds``              ec93f6d5
``jet_finder_eta20.lef``              6814e9ae
``jet_finder_eta20.v``                d45fdb3c
``jet_finder_eta20.spef``             01a5cc65
``jet_finder_eta20_func.sdc``         fafcf8b0
``jet_finder_eta20_shift.sdc``        06a1a239
``jet_finder_eta20_func_ss.lib``      bf84349f
``jet_finder_eta20_func_ff.lib``      194241ba
``jet_finder_eta20_shift_ss.lib``     61e2f520
``jet_finder_eta20_shift_ff.lib``     ce584528
``jet_finder_eta20_pass_pins.csv``    118d95d0
``jet_finder_eta20_slice_final.rpt``  455061ea
====================================  ========

``make check-lef`` read the abstract's macro ``jet_finder_eta20`` and its
size, 219.834 x 147.960 um, against the final layout's die, and ``make
check-models`` compared each Liberty view, cell ``jet_finder_eta20``, with
flat timing. Together with the GDS top cell of that name this covers review
finding D3. ``make check-release-2.1`` covers finding D2, with the 20-bin
cases' bank mapping.

The record run r16a ran the derivative's whole sign-off with ``--record`` on
commit bef74ac (SIGNOFF PASS, 29
passed; 35.4 minutes) and wrote its 17 figures into ``runs/signoff.csv``
(commit dfb33ae). ``make checks``, ``make power-by-unit
POWER_REFERENCE_MW=47.078`` (+0.84% from sign-off's power) and ``make
clock-tree-report`` ran on the same layout.

First sign-off of the derivative (r16p)
=======================================

The first whole sign-off of ``jet_finder_eta20`` ran on its first layout to
GDS, at commit fd80b1f with the 20-bin cases of the working tree. It failed
three checks:

.. code-block:: text

   FAIL  mutants      1 of 3 items passed, 2192 s
           fail all: 0 % (at least 85), 0 of 30 caught (2 others proved equivalent)
           fail control: 0 % (at least 70), 0 of 20 caught (3 others proved equivalent, 2 set aside)
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/jet_finder_eta20/views/sram_1r1w_128x64*
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jet_finder_eta20
   SIGNOFF FAIL jet_finder_eta20 (not signed off): 27 passed; failed: mutants, rebuilt, record

No mutant was caught because no mutant was simulated. The top's module line
then read ``module `JET_FINDER_TOP``, a name given by a define, and the
sign-off's mutant build, which replaces the top's own file by a renamed copy,
did not find the top in it. It compiled the original ``rtl/jet_finder.sv``
beside the mutated design, so every run simulated the unmutated RTL. The
same RTL gave 0 of 30 for ``jet_finder`` as well. Commit 342e439 names each
level's top literally under one define, ``JET_FINDER_ETA20``, which also sets
``ETA_BINS``, and both netlists stayed the same. Both levels then gave 29 of
30 and 20 of 20. The views were missing because the run was started by hand
without ``make signoff``, which writes them first, and the record row came
from r16a. Everything else passed: setup +42.7 ps, hold +3.5 ps, 47.08 mW,
IR 1.80%, DRC and LVS clean.

The derivative beside release 2.1
=================================

Sign-off gives timing, power, IR and the clock tree, ``make checks``
(check_layout) the cell counts, utilization and SLVT share, ``make
power-by-unit`` the hold cells and ``make clock-tree-report`` the levels.
The SRAM figures are the locked estimates, so every power and energy figure
and the SRAM timing rest on estimates. An event is 478 cycles of 833 ps.

=================================  ===========================  ===========================
figure                             r14 (``jet_finder`` 2.1)     r16 (``jet_finder_eta20``)
=================================  ===========================  ===========================
power on the workload              38.30 mW                     47.08 mW
  registers                        6.65 mW                      8.08 mW
  clock network                    5.04 mW                      6.26 mW
  combinational                    3.97 mW                      4.43 mW
  SRAMs (estimate)                 22.64 mW, 8 at 2.83          28.30 mW, 10 at 2.83
  own cells                        15.66 mW                     18.78 mW (target 19.1)
energy an event                    15.25 nJ                     18.75 nJ
  registers                        2.65 nJ                      3.22 nJ
  clock network                    2.01 nJ                      2.49 nJ
  combinational                    1.58 nJ                      1.77 nJ
  SRAMs                            9.02 nJ                      11.27 nJ
  own cells                        6.23 nJ                      7.48 nJ
clock insertion, SS / FF           265.5 / 160.4 ps             276.8 / 166.7 ps
``clk_fab`` insertion, SS / FF     196 / 118 ps                 239.0 / 147.9 ps
clock skew, port register skew     41.7, 24.0 ps                49.4, 34.9 ps
clock slew at TT                   27.5 ps                      22.6 ps
``clk_core`` levels, registers     8 for 8,745 of 9,520         8 for 10,759 of 11,933
hold cells                         1,685 (154.0 um2,            1,857 (169.6 um2,
                                   0.25 mW)                     0.31 mW)
  pass bus                         479                          575
  other ports                      173                          178
  SRAM inputs                      711                          620
  scan paths                       163                          226
  register to register, one unit   95                           213
  register to register, two units  64                           45
setup, SS                          +35.7 ps                     +42.7 ps
  worst path                       ``u_sorter.new_pt_q[1]`` to  ``u_sequencer.refused_``
                                   ``list_pt_q[180]``           ``increment_q[0]`` to
                                                                ``u_counters`` counter 5
setup, FF                          +178.1 ps                    +180.1 ps
hold, SS                           +14.2 ps                     +11.9 ps, pass stage 2
                                                                scan input
hold, FF                           +4.6 ps,                     +3.5 ps, ``track0_data[18]``
                                   ``u_scan.carried_pt_q[11]``  to ``u_binner_0.``
                                                                ``word_eta_q[2]``
recovery, func, SS / FF            +378.8 / +570.7 ps           +426.3 / +593.6 ps
removal, shift, SS / FF            +24.7 / +9.8 ps              +23.4 / +12.4 ps
shift setup, SS                    +676.8 ps                    +673.1 ps
synthesized cells                  41,300                       53,200
placed cells                       48,779                       63,196 (estimate 56,000)
cell area                          7,994 um2                    10,317 um2
die                                25,675 um2                   32,527 um2
utilization                        57.1%                        57.0%
wire length                        426,415 um                   563,228 um
SLVT share                         6.8%                         4.4%
IR drop (estimate)                 1.28% (9.0 mV)               1.80% (12.6 mV), VDD at
                                                                bank 9's SRAM
DRC, LVS, routing                  0, clean, 0                  0, clean, 0
coverage, as sign-off gives it     100% lines, 100% branches    100% lines (841 of 841),
                                                                100% branches (324 of 324)
mutants, as sign-off gives them    30 of 30, 20 of 20           29 of 30, 20 of 20
=================================  ===========================  ===========================

``jet_finder``'s column is r14's; this run gave the same figures, with
coverage now counting 786 lines and 315 branches, since the 20-bin stages add
code that 16 bins switch off, and mutants 29 of 30 and 20 of 20 (mutant 13
survived, as in r14a).

The derivative's own power is 18.78 mW against its budget of 19.1 mW, and
``power_mw`` 47.08 mW against 47.4 mW. It grew 3.12 mW from release 2.1's:
1.43 mW in the registers, most in the scan's row and the sorter, 1.22 mW in
the clock network of 2,413 more registers in a die 27% larger, and 0.46 mW
of logic. Per event the own cells take 7.48 nJ, 20% more than release 2.1's
for 25% more cells to sum and scan.

Clock tree and hold repair
==========================

Release 2.1's settings carry over unchanged, and the reports gave no reason
to change one:

* Leaf clusters of 32 within 40 um. 902 ``clk_core`` leaves hold a mean of
  8.0 um of span and 36.8 um at most, and 263 leaves have 8 registers or
  fewer (316 in release 2.0 before the clusters grew). 10,759 of the 11,933
  registers sit eight levels deep.
* The SRAM clocks two levels ahead: the SRAMs are clocked 30.5 ps (SS) and
  16.2 ps (FF) ahead of the registers' mean, against 29 and 15 ps.
* The pass bus's first stage early: the port register skew is 34.9 ps at SS
  against sign-off's bound of 41.65 ps. The 575 pass-bus hold cells are one
  or two a bit, as in release 2.1.
* Hold repair with HB4xp67, padding only the ends under the 6 ps margin,
  and the routed repair: 1,857 cells against the target of 2,454. The
  register-to-register class grew from 95 to 213, in the new scan and
  sorter stages, and the SRAM inputs fell from 711 to 620.

The ``clk_fab`` tree is 43 ps longer at SS than release 2.1's, since its 986
registers stand in the west of the north band, about 240 um from the pin on
the east edge. It costs no path, and the clock power it adds is small.

No end failed after the finishing stage at either corner or mode, so the
derivative needed no engineering-change stage, and its hand-off is the
finished layout (``FINAL_STAGE`` 12_finish), as at ``jet_finder``.

Not run or open
===============

* The metal-only trial was not run on the derivative. Its spares (54
  clusters, 1,296 cells) pass ``make check-spares``.
* ``make ir-feed``, ``make slack-bands`` and ``make compare-releases`` were
  not run on the derivative.
* The thinnest hold, +3.5 ps at FF on a track input, and the 0.3 mW between
  ``power_mw`` and its target are the smallest margins of the release.
* Every 16-bin bench run prints what it printed at release 2.1, but for the
  line that the simulator prints at ``$finish``, whose source line moved
  from 1172 to 1181 with the nine added lines of the bench.
