=====================
r12: release 2.0
=====================

Run r12 is the release run of ``jet_finder`` 2.0, the 1.2 GHz speed grade,
from commit c00b6f3. The bench case ``core_reset`` is the spaced case of r11,
now under its locked name. The run started from a fresh clone with no
``build/`` folder and the lock beside it, and ran ``make signoff
SIGNOFF_FLAGS=--release``. That built release 1.3's final layout from its
own commit, laid out release 2.0, wrote the hand-off views and the pictures,
ran the sign-off under ``--release`` and then ``make checks``. It took
33.7 minutes at eight threads, with a CI run of the same commit beside it
for its first 7 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  frozen       4 of 4 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  crossings    7 of 7 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 287 s
   PASS  electrical   13 of 13 items passed, 287 s
   PASS  slack        45 of 45 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  corners      11 of 11 items passed, 297 s
   PASS  macros       7 of 7 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  bench        16 of 16 items passed, 700 s
   PASS  rtl          7 of 7 items passed, 878 s
   PASS  power        4 of 4 items passed, 932 s
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1103 s
   PASS  gatesim      24 of 24 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1149 s
   PASS  mutants      3 of 3 items passed, 1210 s
   PASS  exceptions   3 of 3 items passed, 1434 s
   PASS  constrained  19 of 19 items passed, 1435 s
   PASS  clocks       16 of 16 items passed, 1435 s
   PASS  sdc          23 of 23 items passed, 1436 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 128 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

Release 2.0 is signed off. The lock passed on all its files, the frozen
table found 0 changes to release 1.3's ports, pins, pin order and outline,
and all eight release faults were planted and caught. The record check
matched every recorded figure against ``runs/signoff.csv``. No main figure
moved, so the table was not renewed with ``--record``. ``make checks`` ran
as part of the job and passed. ``tb/pending`` and ``tests/known_misses.txt``
hold only their header lines, and ``signoff/pending`` does not exist.

The CI run passed on clean clones with an empty home folder, of c00b6f3 in
427 s (beside the release job) and of 5f681f2, which adds this record and
the README, in 317 s. It read the lock, design, bench, coverage and mutants
as PASS and no item as open.

Layout
======

The layout is r10's, from commit 6fb2c60. The RTL, the constraints and the
flow have not changed since then, and the flow repeats exactly at eight
threads:

.. code-block:: text

   d5816d346e2fda22066fe3dc7c23a16d  build/jet_finder/final/jet_finder.def                    (r10: d5816d34)
   ffc4acd241d33851f5da9a5f9ba87053  build/releases/1.3/build/jet_finder/final/jet_finder.def  (r09, r10: ffc4acd2)

The second line is ``make release-1.3``, which the job ran to build the
frozen check's start. It rebuilt release 1.3's final DEF byte for byte, so
releases 1.0 to 1.3 stay buildable by their make targets. The layout picture
is r10's (``runs/r10_layout.png``).

Figures
=======

Timing, power and drop are the sign-off's, from ``report.json``. The cell
counts, utilization and SLVT share come from ``check_layout`` in ``make
checks``, and the hold buffers from ``make power-by-unit
POWER_REFERENCE_MW=39.817``, run on the release build after the job (its
total, 40.130 mW, lies 0.79% from the sign-off's). The SRAM views come from
the kit's abstract, so every figure that rests on them (SRAM timing, power
and drop) is an estimate.

==============================  =====================  =====================  =====================
figure                          r10                    r11                    r12
==============================  =====================  =====================  =====================
commit                          6fb2c60                8b52507 and the        c00b6f3
                                                       spaced case
verdict                         FAIL under             FAIL, only the lock    PASS under
                                ``--release``, 28                             ``--release``, 32
                                passed                                        passed
setup, func, SS / FF            +37.3 / +175.4 ps      +37.3 / +175.4 ps      +37.3 / +175.4 ps
hold, func, SS / FF             +19.2 / +6.4 ps        +19.2 / +6.4 ps        +19.2 / +6.4 ps
recovery, func, SS / FF         +349.5 / +556.3 ps     +349.5 / +556.3 ps     +349.5 / +556.3 ps
setup, shift, SS                +676.7 ps              +676.7 ps              +676.7 ps
hold, shift, SS / FF            +19.2 / +6.4 ps        +19.2 / +6.4 ps        +19.2 / +6.4 ps
removal, shift, SS / FF         +34.8 / +16.7 ps       +34.8 / +16.7 ps       +34.8 / +16.7 ps
power on the workload, TT       39.82 mW               39.82 mW               39.82 mW
  of it SRAMs (estimate)        22.64 mW               22.64 mW               22.64 mW
IR drop, VDD / VSS (estimate)   1.30% / 0.98%          1.30% / 0.98%          1.30% / 0.98%
clock latency SS / FF           294.7 / 174.5 ps       294.7 / 174.5 ps       294.7 / 174.5 ps
clock skew                      27.0 ps                27.0 ps                27.0 ps
SLVT share                      6.5%                   6.5%                   6.5% (3,386 of
                                                                              51,842)
placed cells                    51,842                 51,842                 51,842
hold buffers                    4,908 (403.7 um2)      not run                4,908 (403.7 um2,
                                                                              1.42 mW)
utilization                     58.1%                  58.1%                  58.1%
==============================  =====================  =====================  =====================

The r10 column's sign-off figures come from the ``--record`` run that
followed r10 on the same build, and the r11 and r12 columns from their own
runs. The functional mode has no removal figure, because its constraints leave the
reset pins without a hold check (their release is resynchronized), while
the shift mode times their removal.

The worst paths are as in r10. Setup at SS ends on a counter bit
(``u_sequencer.event_increment_q`` to ``u_counters`` counter 0, bit 31). Hold
at FF runs from ``u_pass.stage2_q[17]`` to the scan input of
``stage2_q[18]``, and the removal at FF runs from ``rst_fab_n`` to the first
stage of its synchronizer in shift.

.. code-block:: text

   setup/func/SS   0.037322 ns (at least 0), u_sequencer.event_increment_q$_SDFF_PP0_/QN to u_counters.g_counter[0].counter_q[31]$_SDFF_PP0_/D
   hold/func/FF    0.006383 ns (at least 0), u_pass.stage2_q[17]$_DFF_P_/QN to u_pass.stage2_q[18]$_DFF_P_/SI
   removal/shift/FF 0.016694 ns (at least 0), rst_fab_n to u_fab_reset.stage1_q$_DFF_PN0_/RESETN
   drop/VDD        1.2976 % (at most 3), 9.08 mV at g_bank[5].u_memory.u_sram (76.059, 81.87)
   total           39.82 mW on the run test=workload, mode func, corner TT

Bench, coverage and mutants
===========================

Every one of the twelve bench runs passed, ``core_reset`` among them, and
so did the 24 gate-level runs of the synthesized and final netlists. The
bench figures are those of the workload run:

=============================  ======  ======================
figure                         r12     limit
=============================  ======  ======================
event interval                 478     478 cycles at most
result latency                 440     448 cycles at most
pass bus latency               2       exactly 2
workload length                6,832   cycles
=============================  ======  ======================

Coverage and mutants, as sign-off gives them:

.. code-block:: text

   lines     100 % (at least 90), 778 of 778 covered
   branches  100 % (at least 90), 313 of 313 covered
   all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

The project's own count takes every drawn mutant that the bench did not
catch as a survivor. That gives 29 of 30 over all modules, where mutant 13
survives (the hold's cycle compare, ``rtl/event_sequencer.sv:98``, as in r08
to r11), and 20 of 20 in control. The draw and each verdict are those of
r11. Only the run that caught each mutant first differs, because the runs
finish in another order. ``core_reset`` caught mutants 108 and 112,
``'!acknowledge_seen' stuck at 1`` at ``rtl/config_sync.sv`` lines 73 and 70,
which its commit sweep was written for.

Hand-off views
==============

The job wrote the hand-off views again from the signed-off layout. Each
matches r10's byte for byte, except the GDS:

.. code-block:: text

   6bc9d56f00e896cad4f7fb35b1c73833  jet_finder.gds
   6b2eb4037ad0cb0879c1340f8b987fc4  jet_finder.lef
   32932e5865b4ca27ad4459a734acac44  jet_finder.v
   f6929ef145a8490cd37b435fd375285e  jet_finder.spef
   213c990ef180906469aa2ff3afb53be2  jet_finder_func.sdc
   6f28fda4dbe87c389986c6e8f632df86  jet_finder_shift.sdc
   19376b5b66dc7ff2df5d76c7d4d05c05  jet_finder_func_ss.lib
   c7d2a519e32a2738cff0742545909048  jet_finder_func_ff.lib
   fa31673a02b9c8509543c2836944393e  jet_finder_shift_ss.lib
   5067fb6e2030d7156597cb9a150cba1f  jet_finder_shift_ff.lib
   28394d9c58c89db57a5b121259399252  jet_finder_pass_pins.csv
   3a4c32b9f5c4306d942a1ef07e6eead0  jet_finder_slice_placed.rpt
   aabf4d0322e7f04aa41a592d86fafa7a  jet_finder_slice_final.rpt

The GDS differs from r10's and r11's only in the dates that its library and
structure records carry. With the dates of those 206 records set to zero,
a record-by-record digest of the three GDS files is the same (b1c16462), by a
scratch script that was not committed.

Not done
========

* At 833 ps ``core_reset`` catches the mutant of its sweep in 1 of its 36
  steps, against 5 at 941 ps (r11). It is caught, but by one step there.
* The bench holds from 0.81 to 1.0 ns. Below 0.81 ns the locked case
  ``reset_release`` holds ``rst_fab_n`` low while bus operations it queued
  are still running (r11).
* The weaknesses of r10 stand, since the layout is r10's: the hold buffers
  on the pass-bus and track inputs (2,343 of the 4,908), the longer clock
  tree at 833 ps against release 1.3's (295 / 175 ps against 261 / 155, skew
  27.0 against 15.8 ps), and the SRAM estimates.
* The period sweep and the metal-only trial were not run again.
