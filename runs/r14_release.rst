=====================
r14: release 2.1
=====================

Run r14 is the release run of ``jet_finder`` 2.1 from commit 2d7e24e. It
started from a fresh clone with no ``build/`` folder and the lock beside it,
and ran ``make signoff SIGNOFF_FLAGS=--release``. That built release 2.0's
final layout (``make release-2.0``, the start of the frozen check) and
release 1.3's from their own commits, laid out release 2.1, wrote the
hand-off views and the pictures, ran the sign-off under ``--release`` and
then ``make checks``. It took 24.7 minutes at eight threads, with the
metal-only trial r14b of the working tree beside it.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  frozen       4 of 4 items passed, 182 s
   PASS  crossings    7 of 7 items passed, 196 s
   PASS  macros       7 of 7 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 232 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  corners      11 of 11 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  bench        16 of 16 items passed, 326 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  rtl          7 of 7 items passed, 628 s
   PASS  power        4 of 4 items passed, 804 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  drc          3 of 3 items passed, 911 s
   PASS  exceptions   3 of 3 items passed, 915 s
   PASS  constrained  19 of 19 items passed, 915 s
   PASS  clocks       16 of 16 items passed, 915 s
   PASS  sdc          23 of 23 items passed, 916 s
   PASS  ir           2 of 2 items passed, 918 s
   PASS  mutants      3 of 3 items passed, 967 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 60 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

Release 2.1 is signed off. The lock passed on all its files, the frozen
table found 0 changes to release 2.0's ports, pins, pin order and outline,
all eight release faults were planted and caught, and the record check
matched every figure against ``runs/signoff.csv``, which the record run r14a
had renewed. ``make checks`` ran as part of the job and passed.
``tb/pending`` and ``tests/known_misses.txt`` hold only their header lines,
and ``signoff/pending`` does not exist.

.. image:: r14_layout.png
   :width: 640

Layouts
=======

======================================  ===========  ================
final DEF                               md5          against
======================================  ===========  ================
release 2.1, this run                   f70754f6     r14a and r13o
release 2.0, ``make release-2.0``       d5816d34     r10 and r12
release 1.3, ``make release-1.3``       ffc4acd2     r09 to r12
======================================  ===========  ================

The record run r14a ran the whole sign-off with ``--record`` on the working
tree at commit cfbb65e, whose layout is this one (SIGNOFF PASS, 30 passed;
``make checks`` passed; 20.7 minutes), and renewed five figures of
``runs/signoff.csv``: power, hold, setup, cell area and wire length.

Against release 2.0
===================

Sign-off gives timing, power, IR and the clock tree, ``make checks``
(check_layout) the cell counts, utilization and SLVT share, and ``make
power-by-unit POWER_REFERENCE_MW=38.301`` the hold cells (within +0.78% of
sign-off's power). Release 2.0's column is r12's, whose layout is r10's.

=================================  =========================  ===========================
figure                             r12 (release 2.0)          r14 (release 2.1)
=================================  =========================  ===========================
power on the workload              39.82 mW                   38.30 mW
  registers                        6.68 mW                    6.65 mW
  clock network                    5.70 mW                    5.04 mW
  combinational                    4.79 mW                    3.97 mW
  SRAMs (estimate)                 22.64 mW                   22.64 mW
  own cells                        17.18 mW                   15.66 mW
  leakage, in the classes above    0.128 mW                   0.124 mW
energy an event (478 cycles)       15.86 nJ                   15.25 nJ
  registers                        2.66 nJ                    2.65 nJ
  clock network                    2.27 nJ                    2.01 nJ
  combinational                    1.91 nJ                    1.58 nJ
  SRAMs                            9.02 nJ                    9.02 nJ
  own cells                        6.84 nJ                    6.23 nJ
clock insertion, SS / FF           294.7 / 174.5 ps           265.5 / 160.4 ps
clock skew, port register skew     27.0, 12.1 ps              41.7, 24.0 ps
clock slew at TT                   27.8 ps                    27.5 ps
``clk_core`` levels, registers     9 for 6,509 of 9,520       8 for 8,745 of 9,520
clock buffers                      1,282 and 16 for SRAMs     908, 14 for SRAMs and 27
                                                              for the pass bus
hold cells                         4,908 (403.7 um2,          1,685 (154.0 um2,
                                   1.42 mW)                   0.25 mW)
  pass bus                         1,975                      479
  other ports                      368                        173
  SRAM inputs                      832                        711
  scan paths                       537                        163
  register to register, one unit   643                        95
  register to register, two units  553                        64
hold cell masters                  3,333 BUFx2, 1,575 BUFx4   971 HB4xp67, 617 BUFx2,
                                                              97 BUFx4
setup, SS                          +37.3 ps                   +35.7 ps
  worst path                       ``u_sequencer.event_``     ``u_sorter.new_pt_q[1]`` to
                                   ``increment_q`` to         ``list_pt_q[180]``
                                   ``u_counters``
setup, FF                          +175.4 ps                  +178.1 ps
hold, SS                           +19.2 ps                   +14.2 ps, ``g_bank[4]``
                                                              write data to the SRAM
hold, FF                           +6.4 ps, pass stage 2      +4.6 ps,
                                   scan input                 ``u_scan.carried_pt_q[11]``
                                                              to ``held_pt_q[11]``
recovery, func, SS / FF            +349.5 / +556.3 ps         +378.8 / +570.7 ps
removal, shift, SS / FF            +34.8 / +16.7 ps           +24.7 / +9.8 ps
shift setup, SS                    +676.7 ps                  +676.8 ps
placed cells                       51,842                     48,779
cell area                          8,259 um2                  7,994 um2
utilization                        58.1%                      57.1%
wire length                        427,106 um                 426,415 um
SLVT share                         6.5% (3,386)               6.8% (3,313)
IR drop (estimate)                 1.30%                      1.28% (9.0 mV)
DRC                                0                          0
coverage, as sign-off gives it     100% lines, 100%           100% lines (778 of
                                                              778), 100% branches
                                                              (313 of 313)
                                   branches
mutants, as sign-off gives them    29 of 30, 20 of 20         "100 %, 30 of 30 caught
                                                              (3 others proved
                                                              equivalent)"; control
                                                              20 of 20 (3)
mutants, the project's count       29 of 30 (survivor 13),    30 of 30; mutant 13
                                                              proved equivalent here,
                                                              a survivor in r14a
                                   20 of 20
timing views                       4 of 4, worst -9.2 ps      4 of 4; ``clk_core`` in
                                                              ``func`` -8.0 ps SS, -4.9 ps
                                                              FF (16.7); worst -13.7 ps in
                                                              ``shift`` (200)
metal-only trial                   40 spares, 83 nets,        40 spares, 83 nets, setup
                                   setup +17.5, hold +6.4 ps  +32.0, hold +4.6 ps
=================================  =========================  ===========================

The targets of release 2.1: ``power_mw`` is 38.30 mW against 38.76 mW at
most, and the hold cells are 1,685 against 2,454 at most. The block's own
cells take 6.23 nJ an event against release 1.3's 6.42 nJ. The energy is the
power times 478 cycles of 833 ps (398.2 ns).

The clock skew and the port register skew grew because the pass bus's first
stage is clocked early on purpose ("Clock trees" in *jet_finder design
specification*); sign-off's port register bound is 41.65 ps, and the worst,
``u_pass.stage1_q[211]``, leads the mean by 24.0 ps at SS and 14.4 ps at FF.
The thinnest hold is +4.6 ps at FF, where the flow read +6.2 ps for its
worst end. Sign-off's extraction reads these ends about 1.6 ps worse than the
flow's, and the repair now pads only ends below the 6 ps margin, so more of
them sit near it than before.

Metal-only trial
================

``make metal-eco-trial`` (r14b) on this layout in the working tree took the
same patch into the spares: 40 spares (21 NOR2, 14 NAND2, 3 INV, 1 AOI21 and
1 SDFH) from 8 clusters, and rerouted 83 nets with 0 DRC violations in the
flow. Its sign-off under
``signoff/jet_finder_metal_trial.toml`` gave SIGNOFF PARTIAL with 18 checks
passed in 17.2 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  slack        45 of 45 items passed, 202 s
   PASS  drc          3 of 3 items passed, 608 s
   SIGNOFF PARTIAL jet_finder_metal_trial (not signed off): 18 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, power, ir, rebuilt, levels, goals, faults, record

Frozen found 0 changes to the base layers, ports, pins, pin order and
outline, with 0 cells added, removed, resized or moved, and equiv proved
10,325 of 10,325 registers against the patched synthesis. Setup after the
change is +32.0 ps and hold +4.6 ps.

Hand-off views
==============

The release job wrote the views from the signed-off layout
(``build/jet_finder/handoff/``):

.. code-block:: text

   db72fa59  jet_finder.gds
   6b2eb403  jet_finder.lef
   00951f38  jet_finder.v
   9c16f9f0  jet_finder.spef
   bd8280f5  jet_finder_func.sdc
   8ec8869a  jet_finder_shift.sdc
   ac8d8eb8  jet_finder_func_ss.lib
   aee1a812  jet_finder_func_ff.lib
   ebd03ebd  jet_finder_shift_ss.lib
   dba3ac10  jet_finder_shift_ff.lib
   28394d9c  jet_finder_pass_pins.csv
   3a4c32b9  jet_finder_slice_placed.rpt
   aabf4d03  jet_finder_slice_final.rpt

Not run or not met
==================

* ``make ir-feed`` ran on the working tree's layout, equal to this one: the
  sign-off's 43.2 um feed reads 0.86% on VDD and 0.83% on VSS there (sign-off:
  1.28%), and 86.4 um still goes over the limit on VSS (3.37%).
* The period sweep and ``make compare-releases`` were not run: the RTL and
  the bench are release 2.0's.
* The track inputs stay on the common tree (r13j).
