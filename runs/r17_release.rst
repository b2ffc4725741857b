==================================================
r17: release 3.0 with the derivative's hold change
==================================================

Run r17 is the release run of release 3.0 from commit 09df42a. Against the
first release run r16 (``r16_release.rst``) two things changed: the
derivative's last fix is an engineering change on its finished layout, timed
on sign-off's own parasitics, and both levels hand off the SPEF and timing
views of sign-off's extraction. ``jet_finder``'s layout is release 2.1's, as
before. The run started from a fresh clone with no ``build/`` folder and the
lock beside it, and ran ``make signoff SIGNOFF_FLAGS=--release`` and then
``make release-2.1``, at eight threads.

The run took 77 minutes (4,644 s) for both levels, builds included, on
the machine's 15 cores. Its summary lines:

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 1138 s
           note: survivor 13 (all): rtl/event_sequencer.sv:98: u_sequencer.event_cycle_q[0] stuck at 0 ...
   PASS  faults       8 of 8 items passed, 79 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=38.301 period_ns=0.833 setup_slack_ns=0.035726 hold_slack_ns=0.004642 ...
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v
   release_2.1: PASS, the netlist and the final layout are release 2.1's

   PASS  mutants      3 of 3 items passed, 1637 s
           note: survivor 13 (all): rtl/event_sequencer.sv:98: u_sequencer.event_cycle_q[0] stuck at 0 ...
   PASS  faults       7 of 7 items passed, 16 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=47.084 period_ns=0.833 setup_slack_ns=0.042655 hold_slack_ns=0.006572 ...
   SIGNOFF PASS jet_finder_eta20: 31 passed; not applicable: frozen, antenna, levels
   checks: every check passed on build/jet_finder_eta20/final/jet_finder_eta20.def and build/jet_finder_eta20/final/jet_finder_eta20.v
   signoff rc=0 in 4644 s

The record check found each level's main figures within 2% of
``runs/signoff.csv``. The derivative's printed figures equal those of the
record run r17a below, and its final DEF is r17a's. ``tb/pending`` and
``tests/known_misses.txt`` hold only their header lines, and
``signoff/pending`` does not exist. Make built releases 2.0 and 1.3 from
their commits as inputs of ``jet_finder``'s sign-off.

Layouts and views
=================

========================================  ===========  =========================
final DEF                                 md5          against
========================================  ===========  =========================
``jet_finder`` at the head, this run      f70754f6     release 2.1 (r14)
release 2.1, ``make release-2.1``         f70754f6     r14
release 2.0, sign-off input               d5816d34     r10, r12, r14, r16
release 1.3, sign-off input               ffc4acd2     r09 to r14, r16
``jet_finder_eta20``, this run            0e02a665     r17a
========================================  ===========  =========================

The synthesized netlists are 795403a4 (``jet_finder``, release 2.1's) and
83eb3ad5 (``jet_finder_eta20``, as in r16). The hand-off views, each named
after its level in its file and inside:

==========================  ====================  ====================
view                        ``jet_finder``        ``jet_finder_eta20``
==========================  ====================  ====================
GDS                         3076bdfb              90e5fc42
LEF                         6b2eb403              6814e9ae
netlist                     00951f38              d0245bee
SPEF                        441d72cc              25e9a35d
SDC, ``func``               bd8280f5              fafcf8b0
SDC, ``shift``              8ec8869a              06a1a239
Liberty, ``func`` SS        dce1df82              b32a9efd
Liberty, ``func`` FF        b6268e32              9957dca0
Liberty, ``shift`` SS       857c24f1              79904f9a
Liberty, ``shift`` FF       fccb5fce              fc131b5f
pass-bus pin order          28394d9c              118d95d0
slice report, final         aabf4d03              455061ea
==========================  ====================  ====================

The derivative's LEF, SDC, pin order and slice report are r16's. Its GDS
and netlist differ by the 49 buffers of the change, and its SPEF and
Liberty views by the extraction they are written from.

.. image:: r17_layout.png
   :width: 640

The derivative beside release 2.1
=================================

Sign-off of this run gives the derivative's timing, power, IR and clock
tree, ``make checks`` its cell counts, utilization and SLVT share, and
``make power-by-unit`` on the r17a layout its hold cells. ``jet_finder``'s
column is r14's. This run's sign-off gave the same figures for it, but
for mutants, where ``jet_finder``'s runs left mutant 13 alive (29 of 30).
The synthesized cells are sign-off's count. The SRAM figures are the
locked estimates, so every power and energy figure and the SRAM timing rest
on estimates. An event is 478 cycles of 833 ps.

=================================  ===========================  ==============================
figure                             r14 (``jet_finder`` 2.1)     r17 (``jet_finder_eta20``)
=================================  ===========================  ==============================
power on the workload              38.30 mW                     47.08 mW
  registers                        6.65 mW                      8.08 mW
  clock network                    5.04 mW                      6.26 mW
  combinational                    3.97 mW                      4.44 mW
  SRAMs (estimate)                 22.64 mW, 8 at 2.83          28.30 mW, 10 at 2.83
  own cells                        15.66 mW                     18.78 mW (target 19.1)
energy an event                    15.25 nJ                     18.75 nJ
  own cells                        6.23 nJ                      7.48 nJ
  SRAMs                            9.02 nJ                      11.27 nJ
clock insertion, SS / FF           265.5 / 160.4 ps             276.8 / 166.7 ps
``clk_fab`` insertion, SS / FF     196 / 118 ps                 239.0 / 147.9 ps
clock skew, port register skew     41.7, 24.0 ps                49.4, 34.9 ps
clock slew at TT                   27.5 ps                      22.6 ps
hold cells                         1,685 (154.0 um2,            1,906 (173.2 um2,
                                   0.25 mW)                     0.31 mW)
  pass bus                         479                          577
  other ports                      173                          179
  SRAM inputs                      711                          634
  scan paths                       163                          241
  register to register, one unit   95                           230
  register to register, two units  64                           45
setup, SS                          +35.7 ps                     +42.7 ps
  worst path                       ``u_sorter.new_pt_q[1]`` to  ``u_sequencer.refused_``
                                   ``list_pt_q[180]``           ``increment_q[0]`` to
                                                                ``u_counters`` counter 5
setup, FF                          +178.1 ps                    +179.7 ps
hold, SS                           +14.2 ps                     +14.7 ps, ``g_bank[5]``
                                                                write data to its SRAM
hold, FF                           +4.6 ps,                     +6.6 ps, ``track0_data[23]``
                                   ``u_scan.carried_pt_q[11]``  to ``u_binner_0.``
                                                                ``word_eta_q[7]``
removal, shift, SS / FF            +24.7 / +9.8 ps              +24.8 / +12.0 ps
shift setup, SS                    +676.8 ps                    +673.1 ps
synthesized cells                  41,292                       53,190
placed cells                       48,779                       63,245 (estimate 56,000)
cell area                          7,994 um2                    10,321 um2
die                                25,675 um2                   32,527 um2
utilization                        57.1%                        57.0%
wire length                        426,415 um                   563,274 um
SLVT share                         6.8%                         4.4%
IR drop (estimate)                 1.28% (9.0 mV)               1.80% (12.6 mV)
DRC, LVS, routing                  0, clean, 0                  0, clean, 0
coverage, lines and branches       100%, 100%                   100%, 100%
mutants                            30 of 30, 20 of 20           29 of 30, 20 of 20
=================================  ===========================  ==============================

Against r16 the derivative's clock tree, setup at SS, IR drop and SLVT
share are unchanged. The 49 buffers of the change add 0.006 mW and 3.6 um2,
and move setup at FF from +180.1 to +179.7 ps.

Cause: two extractions
======================

Sign-off read the derivative's r16 layout with 23 hold ends under the
flow's 6 ps margin at FF, the worst +3.5 ps on ``track0_data[18]`` into
``u_binner_0.word_eta_q[2]``, where the flow's final report gave +4.6 ps at
worst. Timing the same database in the flow's own session with sign-off's
SPEF in place of the flow's gave sign-off's slack on every end, so the
difference is the extraction alone. The flow extracts with the layout
tool, sign-off with OpenROAD, both from the kit's rules and with the same
via resistances. Over the 2,432 ends under 15 ps at FF:

==================================  ==========================
sign-off minus flow, FF hold        ps
==================================  ==========================
least                               -3.7 (``u_binner_1.phi_q[5]``)
median                              -0.4
most                                +2.0
ends under 6 ps, flow / sign-off    5 / 23
==================================  ==========================

A larger margin for every hold repair would have covered the spread only at
about 8 ps, which pads 93 ends where 23 miss. The fix was taken where the
spread can be read: on the routed layout, with sign-off's parasitics.

Trials and the record run r17a
==============================

=======  ==========================================  =======  ==================  ===================
run      change                                      buffers  flow FF hold after  sign-off FF hold
=======  ==========================================  =======  ==================  ===================
r17t1    engineering change, margin 6 ps, sign-off   0        +4.6 ps             not run
         parasitics read
r17t2    the same, fill taken out first              26       +6.5 ps             +5.8 ps, 1 end under
                                                                                  6 ps
r17a     margin 6.5 ps, through ``make``             49       +6.5 ps             +6.6 ps
=======  ==========================================  =======  ==================  ===================

In r17t1 the repair found no free site (RSZ-9913): the stage locks every
placed cell so that legalization moves only new ones, and the locked fill
stayed in the rows. The stage now takes the fill out before a repair and
fills the rows again after routing. In r17t2 the 26 buffers brought every
end above 6 ps on the parasitics that the repair read, but routing them
took 0.3 to 0.4 ps from other track inputs, and ``track0_data[39]`` into
``u_binner_0.word_phi_q[11]`` went from +6.1 to +5.8 ps in sign-off
(``signoff run --only slack``, 308 s). The stage's margin is therefore 0.5 ps
above the flow's.

The record run r17a built the derivative through make in the working tree
(477 s, the finished layout again 378f81ed, the final DEF 0e02a665) and ran
its whole sign-off with ``--record`` (SIGNOFF PASS, 29 passed, 36 minutes)
and ``make checks`` (passed). It wrote the figures that
``runs/signoff.csv`` holds from commit 4390bdd:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 450 s
   PASS  mutants      3 of 3 items passed, 1653 s
           note: survivor 13 (all): rtl/event_sequencer.sv:98: u_sequencer.event_cycle_q[0] stuck at 0 ...
   figures: ... power_mw=47.084 period_ns=0.833 setup_slack_ns=0.042655 hold_slack_ns=0.006572 ...
   SIGNOFF PASS jet_finder_eta20: 29 passed; not applicable: frozen, antenna, levels, faults, record

Hand-off parasitics
===================

The timing views and the hand-off SPEF had come from the flow's extraction
too. Writing the derivative's ``func`` FF view from sign-off's SPEF of the
same final layout moved its arcs as below; positive is later or larger on
sign-off's parasitics. The same comparison for ``jet_finder`` takes its
r16 views against those of this run, on the same layout.

==================================  =====================  =====================
arcs of the ``func`` FF view        ``jet_finder_eta20``   ``jet_finder``
==================================  =====================  =====================
hold constraints, 1,062             -1.4 to +8.8 ps        -4.6 to +7.3 ps
                                    (``ahb_hwdata[12]``)   (``track0_data[25]``)
setup constraints, 1,062            -9.2 to +1.1 ps        -7.2 to +3.4 ps
clock to output, 974                -0.8 to +6.3 ps        -5.9 to +6.6 ps
==================================  =====================  =====================

A hold constraint 8.8 ps too small in the fast view hides that much hold at
the top. Make now runs the sign-off command's parasitics check alone on the
final layout (about eight minutes a level), hands off that SPEF and writes
the views from it. ``make check-models`` passed on all eight views, each
against flat timing on the same SPEF.

The derivative beside r16
=========================

========================================  ==============================  ==============================
``jet_finder_eta20``                      r16 (dfb33ae)                   r17 (09df42a)
========================================  ==============================  ==============================
final DEF                                 378f81ed                        0e02a665
hold, FF                                  +3.5 ps, ``track0_data[18]``    +6.6 ps, ``track0_data[23]``
                                          to ``word_eta_q[2]``            to ``word_eta_q[7]``
hold, SS                                  +11.9 ps                        +14.7 ps, ``g_bank[5]``
                                                                          write data to its SRAM
removal, shift, FF                        +12.4 ps                        +12.0 ps
setup, SS                                 +42.7 ps                        +42.7 ps
hold ends under 8 ps at FF, ``func``      135                             87
hold cells                                1,857                           1,906
  pass bus                                575                             577
  other ports                             178                             179
  SRAM inputs                             620                             634
  scan paths                              226                             241
  register to register, one unit          213                             230
  register to register, two units         45                              45
hold cell area, power                     169.6 um2, 0.31 mW              173.2 um2, 0.31 mW
placed cells                              63,196                          63,245
cell area                                 10,317.5 um2                    10,321.1 um2
``power_mw``                              47.078 mW                       47.084 mW
wire length                               563,228 um                      563,274 um
IR drop, SLVT share, utilization          1.80%, 4.4%, 57.0%              1.80%, 4.4%, 57.0%
========================================  ==============================  ==============================

The hold cells come from ``make power-by-unit POWER_REFERENCE_MW=47.084``
on the r17a layout, which read 47.48 mW, +0.84% from sign-off. The change
takes 0.006 mW of the 0.32 mW left under the power target.

Studies run on the derivative
=============================

``make ir-feed`` ran on the r17a layout. The flow's own drop analysis, with
the workload's activity, reads:

=========================  ===========  ===========
feed                       VDD          VSS
=========================  ===========  ===========
pads 43.2 um apart         1.13%        1.01%
pads 64.8 um apart         2.17%        2.36%
pads 86.4 um apart         2.63%        2.53%
ends of the M9 straps      3.09%        3.06%
=========================  ===========  ===========

The integration notes keep the 43.2 um rule, which leaves most of the 3% to
the chip's grid. The slack bands of the final layout (the flow's
extraction at SS) hold 39,581 of 39,701 setup ends at +50 ps or more and 120
between +20 and +50 ps.

Mutant 13
=========

Mutant 13 sticks bit 0 of ``event_cycle_q`` at 0 in the compare
``event_cycle_q != REOPEN_FIRST`` of ``event_hold`` (cycle 458, an even
count). The mutated compare is also false in cycle 459. There ``reopen_q``,
set at cycle 458, is always 1, since no event can open while the window is
running and ``reopen_q`` is still 0, and the term ``!reopen_q`` already makes
the hold 0. The RTL's assertion ``reopen_after_hold_check`` states that
``reopen_q`` is 1 in cycle 459, and every bench run checks it. The mutant
therefore gives the same ``event_hold`` in every cycle, and no test can
catch it. Sign-off's proof finished and found it equivalent in r14, and
gave no answer in r14a, r16 and r17a.

Not run or open
===============

* The metal-only trial was not run on the derivative; its spares pass
  ``make check-spares``.
* ``make compare-releases`` was not run on the derivative, whose RTL is new.
* The stages before the change time on the flow's extraction. Reading
  sign-off's parasitics there too would cost a sign-off extraction a stage.
