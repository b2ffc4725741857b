=====================
r10: release 2.0
=====================

Run r10 is the release run of ``jet_finder`` 2.0, the 1.2 GHz speed grade,
from commit 6fb2c60. It was run from a fresh clone with no ``build/`` folder,
by ``make signoff SIGNOFF_FLAGS=--release``, which built release 1.3's final
layout from its own commit, laid out release 2.0, wrote the hand-off views
and the pictures, ran the sign-off under ``--release`` and then ``make
checks``. A ``--record`` run of the working tree (r10f, commit 10728fe) had
renewed ``runs/signoff.csv`` before. The release run took 28.6 minutes
at eight threads.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 210 s
   PASS  frozen       4 of 4 items passed, 217 s
   PASS  slack        45 of 45 items passed, 298 s
   FAIL  bench        15 of 16 items passed, 419 s
   PASS  power        4 of 4 items passed, 864 s
   FAIL  gatesim      22 of 24 items passed, 1063 s
   PASS  clocks       16 of 16 items passed, 1229 s
   PASS  faults       8 of 8 items passed, 114 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL jet_finder (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

The ``--record`` run that followed on the release build gave ``SIGNOFF OPEN
jet_finder (not signed off): 26 passed; open: bench, coverage, mutants,
gatesim`` in 25.9 minutes, and ``make checks`` passed again;
``runs/signoff.csv`` came out unchanged. A clean clone of 429acef passed the
CI run with an empty home folder in 320 s, with the bench, coverage and
mutants read as open.

.. image:: r10_layout.png
   :width: 640

``make release-1.3`` built release 1.3's layout from its commit in the clone
byte for byte (md5 ffc4acd2, as in r09), and the frozen check found 0 changes
to its ports, pins, pin order and outline.

Every timing, layout, power, equivalence and frozen check passed at 833 ps,
and so did every own check. The run is not signed off. The locked bench case
``core_reset`` fails at 833 ps, and with it the bench, the two gate-level
runs of that case, and coverage and the mutants, which stop when a run fails
without a mutant. ``tb/pending`` lists the five items, and ``--release``,
which allows nothing open, counts them as failures.

The locked case at 833 ps
=========================

The commit sweep of ``core_reset`` asserts a core reset, waits, writes a
register, reads STATUS, commits and watches STATUS for 64 reads, 36 times.
The core resets follow each other 186 to about 208 core cycles apart
(measured from 186 to 203 in the first half of the sweep), counted in core
cycles, while the writes, reads and the watch run on ``clk_fab`` at 2 ns.
At 941 ps a step lasts 175 to 196 ns and the watch ends before the next
reset. At 833 ps a step lasts 155 to 173 ns, and in 8 of the 36 steps the
next reset starts before the watch ends. STATUS then reads 10, core in
reset, as *jet_finder interface* specifies, and the bench fails the watch. A
monitor bound into a scratch build of the bench shows it:

.. code-block:: text

   monitor: rst_core_n=0 core cycle 38390 fabric cycle 31337
   monitor: rst_core_n=1 core cycle 38394 fabric cycle 31338
   BENCH FAIL core cycle 38401 (segment 20 cycle 760) fabric cycle 31341: STATUS reads 10 at the end of a watch of 64 reads

The same RTL passes the case with a core period of 0.86 ns or more and fails
it at 0.85 ns or less (the bench built by ``tests/run_bench.sh``, run with
``+period_ns``). The case and the bench are locked, so only their owner can
space the resets for 833 ps. The RTL and the bench are release 1.3's, so
r09's 100% coverage and its mutant counts (29 of 30, 20 of 20) stand for the
RTL at 941 ps; at 833 ps the sign-off measured neither.

Release 1.3 at 833 ps
=====================

Release 1.3's layout, timed by sign-off's timing group with the 833 ps limits
(r10a, ``--only timing``), missed setup at SS:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 454 s
           fail setup/func/SS: -0.059672 ns (at least 0), u_met.g_lane[1].sin_a_q[7]$_DFFE_PP_/QN to u_met.g_lane[1].sin_high_q[21]$_DFFE_PP_/D; 687 of 21607 endpoints miss, by 13.64 ns in all

``make slack-bands`` times the same layout on the flow's extraction and sorts
its setup endpoints by slack and path group. Every failing group runs from a
register to a register, 16 to 30 cells deep, with 3 to 20 ps of wire and
skew within 8 ps (*jet_finder design specification*, "Speed grade"):

.. code-block:: text

   worst -72.1 ps, total -21746.1 ps, 841 failing of 32087 timed
   -72.1   45  18.0  14.8   4.1  register u_sorter.new_pt_q[*] -> register u_sorter.list_phi_q[*]
   -70.8    8  22.5   4.6  -0.2  register u_met.g_lane[*].sin_a_q[*] -> register u_met.g_lane[*].sin_high_q[*]
   -69.1  180  17.8  16.7   3.3  register u_sorter.new_pt_q[*] -> register u_sorter.list_pt_q[*]
   -61.6   29  20.9   4.5  -1.7  register u_scan.cell_q[*] -> register u_scan.cluster_pt_q[*]

Trial layouts
=============

Each trial ran the whole flow at eight threads in about three minutes. Slack
is the flow's, at SS and FF, on the finished layout.

=====  =============================================  =======  =======  =====  ===========
run    change                                         setup    hold FF  hold   result
                                                                        bufs
=====  =============================================  =======  =======  =====  ===========
r10b   synthesis and flow at 833 ps, as release 1.3   +23.2    +3.8     8,222  routed
r10c   reset pins' paths to every register input      (+57.0   (+10.0)         overflow 1
       bounded by the shift period                    placed)                  at global
                                                                               route
r10d   the same bound through the bypass nets only    (+29.8   (+9.9)          overflow 1
                                                      placed)                  at global
                                                                               route
r10e   scan chains again by leaf, leaf clusters 40    +29.0    +5.9     4,760  routed
       within 45 um, hold margin 6 ps
r10f   leaf clusters 24 within 30 um                  +27.3    +6.4     4,908  routed, kept
=====  =============================================  =======  =======  =====  ===========

r10b shows that synthesis and repair at 833 ps close the deep paths without
an RTL change. Its clock tree stage found setup -194.5 ps on the reset pins'
path through the reset synchronizers' test-mode bypass, which the flow timed
against one period from the pins and which exists only in shift. Bounded by
the shift period to every register input (r10c), the bound also fell on the
register enables, and synthesis then took no clock gate ("no enable can be
taken"): 5,500 more cells and a global route that ended one track over. The
bound through the bypass nets alone (r10d) kept the 329 gates. Its global
route also ended one track over its aim, at one gcell of the sorter's area.

The tree stage of r10d, before repair, had hold at -58.9 ps at SS over 886
endpoints and -40.6 ps at FF over 998, and the repair at a 10 ps margin
inserted 7,070 hold buffers. Sorted by the pins they drive, 3,333 fed scan
inputs, 1,736 the pass bus's first stage, 1,359 register inputs and 717 SRAM
inputs. At FF, 2,942 scan inputs fed from a flop on another leaf of the tree
had less than 10 ps of hold slack, against 240 fed from the same leaf
(3,337 such inputs, none under 5 ps). r10e stitches each chain again leaf by
leaf after the tree: the chains' 7,014 leaf changes become 1,210, and the
tree stage's scan hold buffers fall to 731. r10e also lowered the hold margin
to 6 ps and widened the leaf clusters, and routed clean.

r10e's sign-off (``make signoff``) passed every timing check with +41.2 ps of
setup and +5.9 ps of hold, but ``make checks`` failed one view: the SS timing
view's earliest ``clk_core`` insertion was 18.0 ps below flat timing's, over
the tolerance of 16.7 ps (2% of 833 ps). With clusters of 40 the SRAMs,
clocked two tree levels above a leaf, ran 40 ps ahead of the registers at SS
instead of 25, and the view's clock arcs take the SRAMs in. r10f keeps
release 1.3's clusters: the view is within 9.0 ps.

Hold buffers
============

``make power-by-unit`` sorts the hold buffers by the paths they delay. The
release 1.3 column is the same script on release 1.3's layout with its own
workload at 941 ps.

==================================  ==============  ==============  ===============
class                               release 1.3     release 2.0     power, 2.0
==================================  ==============  ==============  ===============
pass bus                            2,211           1,975           1.069 mW
ports                               353             368             0.185 mW
SRAM inputs                         499             832             0.050 mW
scan paths                          2,847           537             0.026 mW
register to register, one unit      449             643             0.025 mW
register to register, two units     606             553             0.066 mW
total                               6,965           4,908           1.421 mW
area                                552.8 um2       403.7 um2
==================================  ==============  ==============  ===============

The pass bus and the track inputs are ports: their budgets count from the
register nearest the mean clock arrival, launched at its early arrival and
captured at the port register's late arrival, with no common clock path
credited. Each such input pays the early and late spread of the whole
insertion, about 49 ps at SS, so each bit takes about 50 ps of delay. The
pass bus's buffers switch with its data, which is why they draw 1.07 mW. The
SRAM inputs take more buffers than in release 1.3 because the SRAMs run
25 ps ahead of the registers at SS against 30.

A trial of the tree stage on the r10f placement with leaf clusters of 40
within 45 um and each SRAM one level above its leaf (r10g) made the insertion
41 ps shorter at SS and clocked the SRAMs 5 ps behind the registers. It
inserted 5,603 hold buffers against 4,197: 1,881 on the pass bus against
1,781, and 1,582 at the SRAM inputs against 826. It was not taken further.

Against r09
===========

=================================  =====================  ===========================
figure                             r09 (release 1.3)      r10 (release 2.0)
=================================  =====================  ===========================
clk_core period                    941 ps                 833 ps
setup, SS                          +48.3 ps               +37.3 ps
hold, SS / FF                      +21.3 / +5.4 ps        +19.2 / +6.4 ps
worst setup path                   ``u_sorter.new_pt_q``  ``u_sequencer.event_increment_q``
                                   to ``list_phi_q``      to ``u_counters`` counter 0
worst hold path                    ``track1_data[18]``    ``u_pass.stage2_q[17]`` to the
                                   at FF                  scan input of ``stage2_q[18]``
                                                          at FF
                                   list_phi_q
setup endpoints at 833 ps, flow    841 failing: 361 to    0 failing; 330 within
                                   -20, 392 to -50, 88    +20 to +50, worst +27.3 ps
                                   to -100
SLVT share                         5.7%                   6.5%
hold buffers                       6,965 (552.8 um2)      4,908 (403.7 um2, 1.42 mW)
clock latency, SS / FF             261 / 155 ps           295 / 175 ps
clock skew, port skew              15.8, 8.5 ps           27.0, 12.1 ps
clock power                        4.39 mW                5.70 mW
power (estimate)                   34.28 mW               39.82 mW
  registers                        5.75 mW                6.68 mW
  clock network                    4.39 mW                5.70 mW
  combinational                    4.13 mW                4.79 mW
  SRAMs                            20.00 mW (2.5 each)    22.64 mW (2.83 each)
  leakage                          0.111 mW               0.128 mW
energy an event (478 cycles)       15.42 nJ               15.86 nJ
  without the SRAMs                6.42 nJ                6.84 nJ
placed cells                       52,448                 51,842
cell area                          8,228 um2              8,259 um2
utilization                        58.0%                  58.1%
wire length                        415,386 um             427,106 um
M4 channel gcells at aim           1,037                  1,025
IR drop (estimate)                 1.13%                  1.30%
DRC                                0                      0
coverage                           100%                   not measured (locked case)
mutants                            29 of 30, 20 of 20     not measured (locked case)
metal-only trial                   40 spares, 84 nets,    40 spares, 83 nets, setup
                                   setup +48.3 ps         +17.5 ps, hold +6.4 ps
=================================  =====================  ===========================

The energy of an event is the power times 478 cycles, by class:

==============  =========  =========
class           r09, nJ    r10, nJ
==============  =========  =========
registers       2.59       2.66
clock network   1.97       2.27
combinational   1.86       1.91
SRAMs           9.00       9.02
total           15.42      15.86
==============  =========  =========

Leakage comes from ``make power-by-unit`` at TT for both layouts. An event
takes the same 478 cycles at either clock, so the switching energy of each
cycle does not change with the period. The speed costs 0.44 nJ an event, 3%,
nearly all of it in the block's own cells (6.84 against 6.42 nJ). Most of it
is the clock network (0.30 nJ), whose tree is longer (295 ps against 261 at
SS). Leakage rose by 15%, to 0.128 mW, with SLVT cells at 6.5% against 5.7%,
and takes 0.05 nJ an event in both. The cells fell by 606, since 2,057 fewer
hold buffers outweigh the larger synthesis.

Metal-only trial
================

``make metal-eco-trial`` on the r10f layout took the same patch into the
spares: 40 spares (21 NOR2, 14 NAND2, 3 INV, 1 AOI21 and 1 SDFH) from 8
clusters, 83 nets rerouted, 0 DRC. Its sign-off under
``signoff/jet_finder_metal_trial.toml`` with ``--only`` gave SIGNOFF PARTIAL
with 18 checks passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  slack        45 of 45 items passed, 712 s
   PASS  drc          3 of 3 items passed, 1704 s
   SIGNOFF PARTIAL jet_finder_metal_trial (not signed off): 18 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, power, ir, rebuilt, levels, goals, faults, record

Frozen found 0 changes to the base layers, ports, pins, pin order and
outline, and equiv proved 10,325 of 10,325 registers against the patched
synthesis. Setup after the change is +17.5 ps in sign-off: the saturating
counter's gate enable runs through spares up to 25 um apart.

Not run or not met
==================

* The bench case ``core_reset``, coverage and the mutants, as above.
* ``make ir-feed`` on the r10f layout, with the workload at 833 ps and
  2.83 mW a SRAM, reads 0.94% at the sign-off's 43.2 um feed (sign-off: 1.30%),
  2.16% at 64.8 um and 3.57% on VSS at 86.4 um, over the limit. The
  integration notes now ask for 43.2 um at most, against 64.8 um before.
* ``make compare-releases`` was not run: the RTL is release 1.3's.
* The thinnest hold margin is +6.4 ps at FF.
