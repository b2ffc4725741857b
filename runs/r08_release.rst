=====================
r08: release 1.2
=====================

Run r08 is the release of ``jet_finder`` 1.2, from commit d623749. It was run
from a fresh clone with no ``build/`` folder, by ``make signoff
SIGNOFF_FLAGS=--release``, which built release 1.1's final layout from its own
commit, synthesized and laid out release 1.2, wrote the hand-off views and the
pictures, ran the sign-off under ``--release`` and then ``make checks``. A
``--record`` run of the working tree (r08d) had renewed ``runs/signoff.csv``
before, so the record check compared against this layout's own figures, and a
``--record`` run on the release build followed. The release run took
22.6 minutes at eight threads in all, and nothing stands in
``signoff/pending``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 170 s
   PASS  slack        45 of 45 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 517 s
   PASS  gatesim      24 of 24 items passed, 825 s
   PASS  power        4 of 4 items passed, 854 s
   PASS  clocks       16 of 16 items passed, 923 s
   PASS  mutants      3 of 3 items passed, 969 s
   PASS  faults       6 of 6 items passed, 55 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

The ``--record`` run that followed on the release build gave ``SIGNOFF PASS
jet_finder: 30 passed; not applicable: antenna, levels, faults, record``, and
``make checks`` passed again; ``runs/signoff.csv`` came out unchanged. A clean
clone of the records' commit 3e11267 passed the CI run with an empty home
folder in 372 s, and built release 1.0 with ``make release-1.0`` in 128 s,
its final DEF byte for byte r06's (md5 bf8381f6).

The first release run, from a clean clone of ddd9600 (r08e), ended SIGNOFF
FAIL on one item: the planted fault ``slice_register_moved`` found no register
to move, because behind a clock gate the read data register's cell is named
``$_DFFE_PP_`` where the fault script looked for ``$_DFF_P_``. Every other
check passed, the record among them. Commit d623749 makes the fault find the
register by its RTL name, and the slice report fails on it again at 14.580 um.
Both runs built the same layout: their final DEFs, and the working tree's,
are byte for byte equal (md5 18b276dd).

Release 1.2 cuts the block's own power by clock gating. The function, the
ports, the outline, the floorplan, the SRAM places, the grid and the slice
slots are release 1.1's; the cells and wires are new.

Measured first
==============

The groups to gate were chosen first from the sign-off's per-cell power of
release 1.1 (run r07), summed by register name: about 1.35 uW a flop from its
clock pin alone, in groups such as the router's queue entries (1.08 mW), the
pass bus stages (1.98 mW) and the banks' read and write data (1.40 mW). Two
project scripts then measured release 1.1 (the final layout of commit ab159ec,
rebuilt by ``make release-1.1``) while the RTL enables were written, and
their tables below confirmed the choice. ``make power-by-unit``
repeats the sign-off's analysis (TT, the extracted layout, the workload dump of
the final netlist) and splits it by unit and class. It gave 43.87 mW against
the sign-off's 43.66 mW (+0.5%). Combinational cells carry no hierarchical
name, so each is given the unit of the registers that it reaches, and each
clock buffer the unit of the registers that it clocks.

================================  =======  ==========  =====  =============
release 1.1, mW                   total    sequential  clock  combinational
================================  =======  ==========  =====  =============
SRAMs, their pins and buffers     20.317   0.000       0.162  0.151
bank updates (8)                  4.519    3.103       1.322  0.082
pass bus                          3.999    1.986       0.542  1.466
cluster scan                      3.895    2.463       1.139  0.276
MET                               3.460    1.098       0.316  2.036
sorter                            2.440    1.327       0.691  0.394
router                            2.091    1.137       0.544  0.404
binners (2)                       1.153    0.524       0.070  0.556
AHB, configuration, counters      0.359    0.103       0.140  0.103
sequencer, formatter, resets      0.232    0.164       0.054  0.013
CORDIC                            0.031    0.013       0.002  0.014
no unit (tree top, outputs)       1.380    0.000       0.905  0.474
================================  =======  ==========  =====  =============

``make load-rates`` ran the workload on release 1.1's RTL and counted, for
every register group, the share of the 6,495 ``clk_core`` cycles in which it
takes a new value, and for each unit the share of cycles in each phase of the
event in which any of its registers loads:

.. code-block:: text

   unit                bits    all    0-160  161-416  417-447  448-477  outside
   g_bank[0].u_update   277   29.5     65.1     16.4      0.7      0.0      0.0
   u_router             841   26.2     81.4      0.0      0.0      0.0      0.0
   u_scan              1761   97.5     92.4    100.0    100.0    100.0     99.6
   u_sorter            1648   97.4     92.3     99.8    100.0    100.0     99.6
   u_met                789  100.0     99.9    100.0    100.0    100.0     99.6
   u_pass               770  100.0    100.0    100.0    100.0    100.0     99.6
   u_cordic              74    3.4      0.0      0.0     54.8      0.0      0.0

   rank  group                               bits  idle %  bits x idle
      1  u_router.g_queue[*].entry_q          800    90.3        722.0
      2  g_bank[*].u_update.read_data_q       512    91.3        467.6
      3  g_bank[*].u_update.write_data_q      512    90.3        462.1
      9  u_scan.held_pt_q                     288    99.1        285.5
     11  u_scan.carried_pt_q                  288    72.7        209.3
     16  u_scan.cell_q                        256    72.7        186.1
     20  u_sorter.new_pt_q                    160    77.1        123.4
     21  g_bank[*].u_update.pt1_q             128    90.3        115.5

The scan and sorter units load in nearly every cycle only because their
pipelines shift empty stages: each of their data groups takes a new value in
23 to 28% of the cycles, and the valids that qualify them are set only in the
scan. The MET lanes and the binners load in every cycle because the bench
drives new track words, valid or not. The pass bus follows its inputs in
every cycle. Summed over all groups, bits times idle share comes to 7,948 of
the 10,341 bits, 3,232 of it behind the 23 gates of the RTL. The gated
groups are those that lead both tables: the bank updates, the router, the
scan, the sorter and the MET lanes, in that order.

The gates
=========

The RTL gained enables on the data registers of the pipelines, each loading
only while the stage before it holds a valid track or row; *Design review*,
section "Release 1.2 register enables", lists each with its reason and idle
share. Synthesis turned every enable of 4 to 24 bits into an ICGx1 gate. On
release 1.1's RTL that gave 94 gates for 1,452 bits (the router's queues and
the scan's carried and held rows), and 41.52 mW; with the enables, 329 gates
for 5,782 bits, and 35.01 mW with the tree as before.

``make compare-releases`` and ``make compare-releases-4state`` run release
1.1's RTL from its commit beside ``rtl/`` under the locked bench and compare
every output in every cycle of all twelve runs: 165,834 ``clk_core`` and
97,183 ``clk_fab`` cycles, no difference, in two and in four states. An
earlier state of the RTL, with a hold-zero enable on the result register,
passed in two states and showed ``result_data`` unknown in cycle 2 in four;
that register stays ungated (R20).

The scan swap moves the test enable of the inferred gates, which synthesis
ties low, to ``scan_en``: 329 of 352 gates. The scan shift simulation passes
through all 16 chains (14 of 673 or 674 ``clk_core`` flops, 442 and 443
``clk_fab`` flops; the 8 new ``read_done_q`` flops lengthen eight core chains
by one), and the planted fault that ties a gate's test enable low still fails
it.

``runs/r08_clock_gates.png`` marks every gate, coloured by unit, with a box
around its registers (``make clock-gates``). In the bank updates, the router,
the scan and the MET lanes the gates stand on average 4 to 12 um from their
registers. The binners' gates stand 27 and 40 um from theirs, whose offer
registers spread toward the router, and the sorter's two RTL gates, which
clock 478 and 512 registers through a tree of their own, reach 100 um. One
RTL gate, the sorter's list gate, clocks two inferred gates behind it.

.. image:: r08_clock_gates.png
   :width: 640

Layout and closure
==================

The layout was built through every stage again from the new synthesis, with
the floorplan, pins, SRAM places, grid and slice placement scripts unchanged.
Three changes came from reading the reports:

* At a placement density of 0.62 the global route left one M2 track of
  overflow in the sorter's list logic (109% of a gcell at 174, 35 um). At
  0.60 it routes without overflow.
* The clock network (4.96 mW) had become nearly as large as the registers
  (5.65 mW). With the gates as sinks the leaf clusters are light, so the tree
  builder was given BUFx4f to BUFx12f in place of BUFx12f alone. On the same
  placement the sign-off's power fell from 35.01 to 34.22 mW, with setup
  +43.8 ps and the same skew.
* A flow hold margin of 15 ps in place of 10 ps, tried on the same placement,
  raised the sign-off's worst hold from 1.8 to 2.7 ps only, since the worst
  path is an input port whose flow timing already shows 7.2 ps. It was not
  kept.

The frozen check starts from release 1.1's final DEF, which ``make
release-1.1`` rebuilds byte for byte (md5 b6f1de1b), and keeps ports, pins,
pin order and outline: 0 changes in each.

Against release 1.1
===================

=============================  ======================  ======================
figure                         r07 (release 1.1)       r08 (release 1.2)
=============================  ======================  ======================
power on the workload          43.66 mW                34.22 mW
sequential                     11.88 mW                5.64 mW
clock network                  5.91 mW                 4.30 mW
combinational                  5.86 mW                 4.28 mW
leakage, within the classes    0.10 mW                 0.11 mW
SRAMs (locked estimate)        20.00 mW                20.00 mW
block without SRAMs            23.65 mW                14.22 mW (-39.9%)
clock gates                    23                      352 (329 inferred)
registers behind a gate        3,343 of 10,316, 32.4%  9,096 of 10,324, 88.1%
clk_core latency, SS and FF    257 ps, 155 ps          270 ps, 163 ps
clk_fab latency, SS and FF     190 ps, 113 ps          190 ps, 115 ps
clock skew, port skew          15.7 ps, 8.2 ps         20.5 ps, 12.1 ps
clock slew                     22.1 ps                 27.0 ps
SRAM clock ahead, SS and FF    39.4 ps, 24.5 ps        32.9 ps, 16.8 ps
setup, func, SS                +38.2 ps                +43.8 ps
hold, func, SS and FF          +17.2 ps, +8.3 ps       +7.0 ps, +1.8 ps
worst hold (any mode, FF)      +6.1 ps                 +1.8 ps
worst removal (shift, FF)      +8.7 ps                 +4.1 ps
placed cells                   50,248                  53,066
synthesized cells              41,189                  40,620
cell area, utilization         7,995 um2, 57.1%        8,255 um2, 58.1%
wire length                    389,181 um              415,420 um
M4 gcells at the router's aim  769 of 7,450            1,027 of 7,450
static IR drop                 1.31% (9.1 mV)          1.13% (7.9 mV)
DRC, LVS, routing              0, clean, 0             0, clean, 0
coverage, lines and branches   100% (743, 267)         100% (778, 313)
mutants, default draw          29 of 30, 20 of 20      29 of 30, 20 of 20
mutants, seed 2                29 of 30, 17 of 20      29 of 30, 20 of 20
mutants, seed 3                29 of 30, 19 of 20      29 of 30, 19 of 20
=============================  ======================  ======================

Power, IR and every SRAM arc rest on the SRAM views and are estimates. Power is
the sign-off's on the workload at TT. The classes are the sign-off's; the
timer counts the clock gates with the clock network. The latency grew by a
gate delay and the BUFx16f that the builder put behind the larger gates, and
the SRAM clock advance fell with it, since the SRAMs still hang two buffer
levels above their nearest register leaf. M4 usage in the channel grew with
the gated clock nets: their route guides there rose from 1,550 to 3,875
gcells on M4.

By unit, from ``make power-by-unit`` on the release layout (34.49 mW, +0.8%
against the sign-off's 34.22 mW):

================================  ======  ======
unit, mW                          r07     r08
================================  ======  ======
SRAMs, their pins and buffers     20.317  20.372
bank updates (8)                  4.519   1.181
pass bus                          3.999   4.429
cluster scan                      3.895   2.155
MET                               3.460   0.964
sorter                            2.440   1.861
router                            2.091   0.395
binners (2)                       1.153   1.057
AHB, configuration, counters      0.359   0.301
sequencer, formatter, resets      0.232   0.361
CORDIC                            0.031   0.024
no unit (tree top, outputs)       1.380   1.392
================================  ======  ======

The pass bus now draws more: its share of the sized tree costs 0.93 mW
against 0.54, and its flops and wires are as before.

.. image:: r08_layout.png
   :width: 640

Further steps
=============

Each figure is the block's own power that a step would still take off, on
this workload:

* The pass bus, 4.4 mW, cannot be gated: its outputs follow its inputs in
  every cycle, and the workload changes them in nearly every cycle. A gate
  that opens only when the data differ would need a comparator per group and
  save nothing on this stimulus.
* The clock tree above the gates draws about 4.0 mW. Larger leaf clusters
  would take off part of it, against skew; not tried.
* The cluster scan and sorter still load in every cycle of the scan, about
  1.3 and 1.0 mW of registers. Only a narrower datapath would reduce that.
* The binners' input word registers (about 0.25 mW) and the result register
  (0.09 mW) could be gated only with an enable from the ``track_valid`` pin,
  425 ps into the cycle, or one without reset (R20).
* Leakage is 0.11 mW, so threshold swapping would save nothing.

Survivors
=========

Every draw scores 29 of 30, and the control draws 20, 20 and 19 of 20. None
of the survivors is proved; each is argued from the RTL to change no port and
no SRAM access, and an assertion in the RTL checks, in every bench run, the
condition that its argument rests on. Each assertion was seen to fire on a bad
copy of the RTL.

======  ==============================  =========================================
draw    mutant                          argument
======  ==============================  =========================================
0: 13   ``event_sequencer.sv`` line 98  As at release 1.1: bit 0 of the hold's
        (the hold's cycle compare)      cycle compare stuck at 0 also matches
                                        cycle 459, where the reopening is always
                                        allowed. Assertion
                                        ``reopen_after_hold_check``.
2: 22   ``jet_sorter.sv`` lines 241,    As the merge survivors of release 1.1:
3: 4    242 (merge, stuck at 0)         the merged value of a rank is nonzero
                                        before a candidate only when two
                                        candidates take that rank. Assertion
                                        ``rank_taken_once_check``.
3: 105  ``met_accumulator.sv`` line 84  New. Without its reset the lane valid
(ctrl)  (lane valid without reset)      register can be set in the first edge
                                        of a core reset, and it clears in the
                                        second. A functional reset lasts two
                                        edges or more, and the stage after it
                                        is reset. Assertion
                                        ``reset_clears_lanes_check``; it holds
                                        in all twelve runs and fires on a copy
                                        whose MET reset lasts one edge.
======  ==============================  =========================================

The last argument fails for a one-edge core reset in test mode while a track
is offered, which the locked bench never gives (its test-mode resets come
without traffic). A bench run that did would catch the mutant; the bench is
locked for this release, so none was added, and the assertion stands in.

What was not checked
====================

* The power figures rest on the workload's activity, from a simulation
  without cell delays, so glitch power is left out, and on the SRAM
  estimate.
* The bench never checks ``scan_out``, nor ``ahb_hrdata`` in a read's wait
  states, so only the release comparisons follow those outputs in every cycle.
* The power-by-unit script gives combinational cells and clock buffers the
  unit of the registers they reach or clock; enable logic that reaches only
  clock gates counts with no unit (99 cells).
* The DRC deck ran on its default draw of the die's windows.
