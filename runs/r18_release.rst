=====================================================
r18: release 2.2, jet_finder's FF hold in metal alone
=====================================================

Run r18 is the release run of release 2.2 from commit a1bd80c. Against
release 3.0 (run r17, ``r17_release.rst``) one thing changed:
``jet_finder``'s last fix is a metal-only change on the spare cells of
release 2.1's base layers, timed on sign-off's own parasitics. The
derivative is release 3.0, layout and all. The run started from a fresh
clone with no ``build/`` folder and the lock beside it, and ran ``make
signoff SIGNOFF_FLAGS=--release``, then ``make release-2.0``, the hold-end
tables, the spare report, ``make power-by-unit`` and the metal-only trial,
at eight threads.

The run took 77 minutes (4,592 s) for both levels, builds included, on
the machine's 15 cores. Its summary lines:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 176 s
   PASS  mutants      3 of 3 items passed, 1098 s
           note: survivor 13 (all): rtl/event_sequencer.sv:98: u_sequencer.event_cycle_q[0] stuck at 0 ...
   PASS  faults       9 of 9 items passed, 76 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=38.305 period_ns=0.833 setup_slack_ns=0.035726 hold_slack_ns=0.006537 ...
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v
   release_2.1: PASS, the netlist and the finished layout, the base of the metal-only change, are release 2.1's

   PASS  mutants      3 of 3 items passed, 1318 s
           note: survivor 13 (all): rtl/event_sequencer.sv:98: u_sequencer.event_cycle_q[0] stuck at 0 ...
   PASS  faults       7 of 7 items passed, 10 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=47.084 period_ns=0.833 setup_slack_ns=0.042655 hold_slack_ns=0.006572 ...
   SIGNOFF PASS jet_finder_eta20: 31 passed; not applicable: frozen, antenna, levels
   checks: every check passed on build/jet_finder_eta20/final/jet_finder_eta20.def and build/jet_finder_eta20/final/jet_finder_eta20.v
   release_3.0: PASS, the netlist and the final layout are release 3.0's
   signoff rc=0 in 4592 s

The record check found each level's figures within 2% of
``runs/signoff.csv``, which r18a wrote for ``jet_finder``; the derivative's
printed figures equal r17's. ``tb/pending`` and ``tests/known_misses.txt``
hold only their header lines, and ``signoff/pending`` does not exist. Make
built releases 2.1 and 1.3 from their commits as inputs of ``jet_finder``'s
sign-off, and after it ``make release-2.0`` (f70754f6, ffc4acd2 and
d5816d34). The nine release faults of ``jet_finder`` include the new
``metal_hold_no_free_spare``: with every spare buffer and inverter taken out
of the spare table, the picking step stops with ``19 hold ends cannot be
mended by a free spare``.

The first release run, r18f of commit 4a98949, failed on the release
fault of the new stage. Every other check of ``jet_finder`` passed, with the
figures of r18a:

.. code-block:: text

   ERROR faults       8 of 9 items passed, 61 s
           error metal_hold_no_free_spare: the command fails without the fault: [ERROR STA-1640] cannot read build/jet_finder/eco_signoff/run/parasitics/SS.spef: No such file or directory (os error 2); ...
           note: the project is over 3 GB, so its copies lack 159 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF FAIL jet_finder (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The fault names the SPEFs in its needs, but they stood in the output folder
of the parasitics run, which sign-off leaves out of its copy: a probe fault
that listed the file there and a copy of it elsewhere found only the copy.
Make now copies the two SPEFs out of that folder, and the stage and the
fault read the copies. A probe configuration with this fault alone, not
limited to a release, then passed (``--only faults``, 30 s), and the stage
gave the same final DEF (3dc026c9). r18f was stopped while it built the
derivative, and r18 started from the fixed commit.

Measurement on release 2.1's layout (r18m)
==========================================

The sign-off command's parasitics and slack checks ran alone on release
2.1's final layout (``--only parasitics,slack``, 262 s): hold +4.6 ps at FF,
as in r14 and r17. ``scripts/hold_ends.tcl`` then timed that layout on the
same parasitics once a mode, with the mode's own constraints, and listed
every hold or removal end under 8 ps with its class, its place, its setup
slack at SS, the flow's slack on its own extraction and the nearest free
spares (``make hold-ends-base``). Slack in ps at FF; no end at SS came under
8 ps, and ``shift`` gave the same ends with the same slack as ``func``:

==================================  =========  ==========  ==========  ========  =======
class                               under 6.0  6.0 to 6.5  6.5 to 8.0  worst     flow
==================================  =========  ==========  ==========  ========  =======
pass bus                            0          1           0           +6.17     +7.07
other ports                         1          1           1           +5.63     +6.47
SRAM inputs                         0          4           3           +6.04     +7.11
scan paths                          2          5           32          +5.64     +6.42
register to register, one unit      2          2           14          +4.64     +6.21
register to register, two units     0          1           4           +6.46     +7.35
total                               5          14          54
==================================  =========  ==========  ==========  ========  =======

Sign-off minus flow ran from -1.95 to +0.09 ps over these ends, a median of
-0.77 ps. The five ends under 6 ps:

==========================================  ========  =====  =========  ===================  ===========
end                                         sign-off  flow   setup, SS  nearest free buffer  inverter
                                                                                             pair
==========================================  ========  =====  =========  ===================  ===========
``u_scan.held_pt_q[11]/D``                  +4.64     +6.21  +652.5     k10, 8.6 um          k10, 8.1 um
``u_scan.held_pt_q[18]/D``                  +5.60     +7.03  +649.6     k02, 12.5 um         k02, 13.2 um
``u_binner_1.word_eta_q[5]/D``              +5.63     +6.47  +210.0     k38, 7.4 um          k38, 8.1 um
(track input)
``u_met.g_slice[1].sum_x_q[3]/SI``          +5.64     +7.59  +655.4     k09, 5.8 um          k09, 6.5 um
``u_sorter.pair_sum_a_q[21]/SI``            +5.87     +6.48  +685.4     k04, 5.1 um          k04, 4.7 um
==========================================  ========  =====  =========  ===================  ===========

Every end under 8 ps had a free spare buffer within 20 um and at least
207 ps of setup slack at SS, and the 86 free buffers and 43 free inverter
pairs of the layout outnumber the 19 ends under 6.5 ps four times over, so
the spares can take every end under 6 ps. No cluster runs short: the most
that one cluster's buffers are asked for is three ends (k03, k18), which its
two buffers and two inverters cover. A longer route in metal would add delay
too, but no end needed it.

The stage's margin is 6.5 ps on sign-off's parasitics. On the derivative,
routing new wires took 0.3 to 0.4 ps from nearby ends (r17t2), so an end at
6.0 to 6.5 ps could fall under 6 ps once its neighbours are rerouted. The 14
ends in that band are taken too.

The change through make (r18a)
==============================

The stage runs as ``13_metal_hold`` after ``12_finish``. The first step
read sign-off's parasitics of the finished layout (the parasitics check
alone, 243 s) and gave the 19 ends their spares in 8 s; the second, the
trial's metal-only stage, connected them and routed in 33 s. The used-spare
report (``make spare-cells``) against the finished layout:

.. code-block:: text

   ends served       19
   spares used       17 buffer, 2 inverter pair
   clusters          k02 1, k03 3, k04 2, k07 1, k08 1, k09 1, k10 1, k11 2, k17 1, k18 3, k35 1, k38 2
   nets changed      52
   wire added        425.5 um in all changed nets, 426.6 um on the served nets
   layers touched    M2 M3 M4 M5 M6 M7 V12 V23 V34 V45 V56 V67

The 52 changed nets are the 19 first nets, the 21 new ones and the 12 tie
nets that the spares left; no other net's wiring changed. The router
finished with 0 violations and the antenna check with 0. The spare for an
end stands 4.1 to 28.4 um from its pin (median 10.6 um), and the wire that
each end added runs from 0.2 to 52.5 um. Buffers served 17 ends and
inverter pairs two (``u_scan.step_slice_q[1]`` and ``din0[24]`` of bank 4),
where a pair stood more than 4 um nearer than the nearest free buffer.

The record run r18a then built the hand-off and ran the whole sign-off of
``jet_finder`` with ``--record`` and ``make checks`` in the working tree
(SIGNOFF PASS, 30 passed; checks passed; ``check-release-2.1`` passed). The
first attempt at r18a failed at its parasitics step, because a second make
in the same build folder ran the parasitics check into the same output
folder at the same time; it was run again alone.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 201 s
   PASS  slack        45 of 45 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  mutants      3 of 3 items passed, 1162 s
   figures: ... power_mw=38.305 period_ns=0.833 setup_slack_ns=0.035726 hold_slack_ns=0.006537 ...
   SIGNOFF PASS jet_finder: 30 passed; not applicable: antenna, levels, faults, record

Before and after
================

Hold ends under 8 ps at FF in ``func`` (``shift`` the same), on sign-off's
parasitics, with the worst on the flow's extraction beside it:

==================================  =====================  =====================
class                               release 2.1            release 2.2
==================================  =====================  =====================
pass bus                            1, +6.17 (+7.07)       0
other ports                         3, +5.63 (+6.47)       3, +7.26 (+7.70)
SRAM inputs                         7, +6.04 (+7.11)       3, +6.53 (+7.19)
scan paths                          39, +5.64 (+6.42)      32, +6.59 (+6.91)
register to register, one unit      18, +4.64 (+6.21)      14, +6.78 (+7.64)
register to register, two units     5, +6.46 (+7.35)       4, +7.07 (+7.63)
ends under 6.0 ps                   5                      0
ends under 6.5 ps                   19                     0
sign-off minus flow                 -1.95 to +0.09 ps      -1.79 to +0.09 ps
==================================  =====================  =====================

The 19 served ends hold +19.4 to +35.7 ps at FF and +40.7 to +85.7 ps at
SS. Their setup at SS is +164.5 ps at least, and the worst setup path
through any of their first nets, which now drive a spare too, is +69.8 ps
(``u_sorter.pair_sum_a_q[21]``'s net), in the hold-end table of the
release run.

=================================  ===========================  ===========================
figure                             r14 (release 2.1)            r18 (release 2.2)
=================================  ===========================  ===========================
final DEF                          f70754f6                     3dc026c9
hold, FF                           +4.6 ps,                     +6.5 ps, ``g_bank[4]``
                                   ``u_scan.held_pt_q[11]``     write data 28 to its SRAM
hold, SS                           +14.2 ps                     +15.1 ps, the same end
removal, shift, SS / FF            +24.7 / +9.8 ps              +24.7 / +9.8 ps
setup, SS                          +35.7 ps                     +35.7 ps, ``u_sorter.new_pt_q``
                                                                ``[1]`` to ``list_pt_q[180]``
setup, FF                          +178.1 ps                    +178.3 ps
shift setup, SS                    +676.8 ps                    +676.8 ps
power on the workload              38.30 mW                     38.31 mW
  registers                        6.65 mW                      6.65 mW
  clock network                    5.04 mW                      5.04 mW
  combinational                    3.97 mW                      3.97 mW
  SRAMs (estimate)                 22.64 mW                     22.64 mW
hold cells                         1,685                        1,706, of them 21 spares
IR drop (estimate)                 1.28% (9.0 mV)               1.28% (9.0 mV)
wire length                        426,415 um                   426,841 um
cells added, removed, resized,     (against release 2.0)        0, 0, 0, 0
moved
nets rerouted                                                   52
DRC, LVS, routing                  0, clean, 0                  0, clean, 0
=================================  ===========================  ===========================

Hold cells by class (``make power-by-unit`` of the release run, at TT on the
workload; its total is 38.605 mW against sign-off's 38.305 mW, +0.78%, inside
the script's 2% bound). The used spares are a class of their own:

==================================  ======  ========  ========
class                               cells   um2       mW
==================================  ======  ========  ========
pass bus                            479     46.3      0.152
other ports                         173     15.0      0.056
SRAM inputs                         711     66.6      0.027
scan paths                          163     13.1      0.007
register to register, one unit      95      7.7       0.008
register to register, two units     64      5.2       0.002
spares of the metal-only change     21      1.5       0.003
total, against 2,454 at most        1,706   155.5     0.254
==================================  ======  ========  ========

The hold cells of release 2.1 are unchanged, 1,685. The 21 used spares
draw 3 uW on the workload. The spares as a unit, with the leaf buffers that
clock mostly spare flops, draw 0.230 mW, most of it in the clock pins of the
86 spare flops; no earlier release's figure of that unit was read here.

Frozen check and equivalence
============================

Sign-off's frozen check starts from release 2.1's final DEF, which make
builds from commit 2d7e24e (f70754f6), and keeps the base layers, ports,
pins, pin order and outline:

.. code-block:: text

   base_layers   0 changes
   ports         0 changes
   pins          0 changes
   pin_order     0 changes
   outline       0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 52

Sign-off's ``equiv`` proved the final netlist equal to the synthesized one
on all 10,324 registers, 484 outputs and 688 SRAM inputs. Its ``rtl`` check
proved 10,219 registers against the RTL and left 105 compare points to 64
random runs of 20,000 cycles, with 0 differences. eqcheck then proved the
final netlist equal to the RTL (``make equivalence-final``, commit 21c51c2,
on the r18a layout): EQUIVALENT, exit 0, with the 21 used spares kept as
logic and the 1,011 others left out. Both proofs hold ``scan_en`` at 0; the
scan shift simulation of ``make checks`` shifts every chain through the
spares on scan inputs.

Metal-only trial on release 2.2 (r18t)
======================================

``make metal-eco-trial`` (r18t) ran in the working tree on the r18a layout,
the same DEF as r18's, with the spares that the hold change leaves. Its
spare report counts them as taken (``INVx2 3 of 82 free``, 86 less the four
of the hold change). The trial's patch went into 40 spares (21 NOR2, 14
NAND2, 3 INV, 1 AOI21 and 1 SDFH) from 8 clusters, none of them one that the
hold change used, and rerouted 83 nets with 0 DRC violations in the flow. Its
sign-off under ``signoff/jet_finder_metal_trial.toml``, whose frozen check
starts from release 2.2's final DEF, gave SIGNOFF PARTIAL with 18 checks
passed in 16.4 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  slack        45 of 45 items passed, 268 s
   PASS  drc          3 of 3 items passed, 634 s
   figures: ... setup_slack_ns=0.031994 hold_slack_ns=0.006537 ...
   SIGNOFF PARTIAL jet_finder_metal_trial (not signed off): 18 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, power, ir, rebuilt, levels, goals, faults, record

Frozen found 0 changes to the base layers, ports, pins, pin order and
outline, with 0 cells added, removed, resized or moved, and equiv proved
10,325 of 10,325 registers against the patched synthesis. Setup after the
trial is +32.0 ps and hold +6.5 ps, so the block still takes a late logic fix
after this one. The release run repeated the trial at its end, in the clean
clone: SIGNOFF PARTIAL with the same 18 checks passed, setup +32.0 ps, hold
+6.5 ps and 83 nets rerouted. Its hold-end tables of both layouts equal
those of the working tree, line for line.

Layouts and views
=================

========================================  ===========  =========================
final DEF                                 md5          against
========================================  ===========  =========================
``jet_finder``, this run                  3dc026c9     r18a
``jet_finder`` finished layout, the base  f70754f6     release 2.1 (r14, r17)
release 2.1, ``make release-2.1``         f70754f6     r14, r17; frozen start
release 1.3, sign-off input               ffc4acd2     r09 to r17
release 2.0, ``make release-2.0``         d5816d34     r10 to r17
``jet_finder_eta20``, this run            0e02a665     release 3.0 (r17)
========================================  ===========  =========================

The synthesized netlists are 795403a4 (``jet_finder``, release 2.1's) and
83eb3ad5 (``jet_finder_eta20``, release 3.0's). ``jet_finder``'s hand-off
views, each named ``jet_finder`` in its file and inside, beside release
3.0's of the same level:

==========================  ====================  ====================
view                        r17 (release 2.1)     r18 (release 2.2)
==========================  ====================  ====================
GDS                         3076bdfb              45e91402
LEF                         6b2eb403              6b2eb403
netlist                     00951f38              f485d4c0
SPEF                        441d72cc              30fb7baf
SDC, ``func``               bd8280f5              bd8280f5
SDC, ``shift``              8ec8869a              8ec8869a
Liberty, ``func`` SS        dce1df82              5ed442d9
Liberty, ``func`` FF        b6268e32              b98f0907
Liberty, ``shift`` SS       857c24f1              ace66232
Liberty, ``shift`` FF       fccb5fce              ef9ada39
pass-bus pin order          28394d9c              28394d9c
slice report, final         aabf4d03              aabf4d03
==========================  ====================  ====================

The LEF, SDC, pin order and slice report are release 2.1's: the change
keeps every pin and slice register. The GDS, netlist, SPEF and Liberty
views carry the 21 spares' new wiring; ``make check-models`` passed on the
four views against flat timing on the same SPEF (worst ``clk_core``
insertion in ``shift`` at SS, -13.9 ps of the 16.7 ps tolerance).

The derivative's final DEF, netlist, LEF, SDC, Liberty views, pin order and
slice report are release 3.0's (r17) byte for byte. Its GDS (b0b651e7) and
SPEF (a3eb6ada) md5 differ from r17's by the write date in their headers:
the SPEF's ``*DATE`` line, and the GDS compared equal in ``strmcmp`` against
this session's own build of the same DEF.

.. image:: r18_layout.png
   :width: 640

The spare clusters with the 21 used spares marked in white:

.. image:: r18_spare_cells.png
   :width: 640

Not run or not checked
======================

* The stage reads the flow's constraints, not each mode's. On this layout
  both modes list the same ends; that was read, not proved for every layout.
* No trial tried a smaller margin or a longer route in place of a spare; no
  end needed one.
