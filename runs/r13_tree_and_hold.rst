=====================================================
r13: the clock tree and the hold cells of release 2.1
=====================================================

Run r13 measured release 2.0's clock tree and hold cells against release
1.3's, and then tried the changes that release 2.1 keeps, one by one. The
measurements ran on release 2.0's layout as ``make release-2.0`` builds it
from commit c00b6f3 (final DEF md5 d5816d34, as in r12) and on release 1.3's
(ffc4acd2), with ``make clock-tree-report`` and ``make port-hold-report``
(commits 836dff0 and 44f7515), each on its layout's own flow extraction at
SS and FF. The power of each tree level is the same report with the
workload dump of that layout's netlist, at TT. Release 1.3's dump runs at
941 ps, so its power is also given scaled to 833 ps. The trials r13a to r13p
each ran the whole flow at eight threads in four to six minutes, from copies
of the working flow before commit cfbb65e, each with the change that its row
names. r13o is commit cfbb65e, whose ``make final`` gave the same DEF (md5
f70754f6), and so did commit d2f7a3a, which moved two hold repairs into
layout hooks.

Figures from the flow's own extraction are estimates of sign-off's, and
every power figure rests on the SRAM views and is an estimate.

Why the tree grew
=================

Release 2.0's ``clk_core`` tree is 30 to 35 ps longer than release 1.3's at
SS. The settings were the same (leaf clusters of 24 within 30 um, BUFx4f to
BUFx12f, a 20 ps skew limit, a 32.6 ps slew aim at the registers) and so
were the 9,520 sinks and the 348 clock gates. The tree builder's own report
gave 273 to 285 ps for release 1.3 and 303 to 317 ps for release 2.0 as it
built the trees, so the later repairs added nothing to it. The two trees by
level, at SS with the flow's derates:

=====  ==================  ==================  ==============  ==============
level  cells, 1.3 / 2.0    wire um, 1.3 / 2.0  arrival, 1.3    arrival, 2.0
=====  ==================  ==================  ==============  ==============
1      1 / 1               90 / 93             40.6            50.1
2      1 / 1               94 / 229            80.5            97.0
3      3 / 5               316 / 264           114.9           143.0
4      9 / 8               495 / 516           151.5           174.5
5      31 / 25             738 / 858           183.6           208.1
6      94 / 74             2,193 / 1,563       215.3           236.1
7      382 / 229           4,002 / 2,840       248.2           264.4
8      658 / 607           12,819 / 8,494      277.3           294.7
9      150 / 618           1,587 / 8,640       282.9           313.5
10     8 / 0               32 / 0              282.6
=====  ==================  ==================  ==============  ==============

Two things make the difference, with figures:

* The top three levels are 28 ps slower. The root buffer stands 12 um
  further from the ``clk_core`` pin (9.8, 77.5 against 2.3, 59.9 um), so the
  weak port driver sees more wire, and the second level drives five branches
  over 229 um of wire against three over 94 um. One of the five leads only to
  the sorter's list gate, which the builder hangs at level 4 in both trees.
* Most registers sit one level deeper. 6,509 of the 9,520 registers are nine
  levels deep in release 2.0 against 1,201 in release 1.3, where 8,286 are
  eight deep. The clock gates sit at level 8 (234 of them) in release 2.0
  against level 7 (275) in release 1.3. The 2.0 synthesis placed its
  registers so that the clusters of 24 within 30 um left 316 leaves of eight
  registers or fewer, against 225: 827 register leaves against 739.

The other candidates were measured and are not the cause. The gated
branches are alike (the sorter's best and list gates, 512 and 478 registers,
three and four levels below their gates in both). The SRAMs join the tree
only after it is built. The clock-pin slew aim is the same, and the largest
slew at a register was 39.2 against 39.0 ps.

Clock power by level at TT on the workload, from the same reports:

=============  ===============  ======================  ===============
levels         release 1.3      release 1.3 at 833 ps   release 2.0
=============  ===============  ======================  ===============
1 to 5         0.546 mW         0.617 mW                0.532 mW
6 and 7        1.893 mW         2.138 mW                1.808 mW
8 to 10        2.374 mW         2.682 mW                3.435 mW
``clk_core``   4.813 mW         5.437 mW                5.775 mW
=============  ===============  ======================  ===============

The extra level at the leaves costs the power: 1,225 cells at levels 8 and 9
against 816 at levels 8 to 10.

The hold at the inputs
======================

``make port-hold-report`` splits what each input asks of its hold path.
The budgets count from the register nearest the mean clock arrival (here
``u_met.g_lane[0].cos_low_q[14]``), launched at its early arrival, and the
port register captures at its late arrival, with no common path credited.
"OCV" is the spread of the two insertions between early and late, "skew" the
port register's midway arrival against the mean, and "own" the path's delay
without its hold cells. Release 2.0, in ps:

=============================  =====  =====  ====  ===  ====  ======  ====  =====  =====
input                          OCV    skew   ref   unc  hold  margin  need  own    cells
=============================  =====  =====  ====  ===  ====  ======  ====  =====  =====
pass bus, worst, SS            46.2   +5.6   0.0   8    7.3   6       73.1  3.4    113.8
pass bus, typical, SS          46.5   -4.9   0.0   8    6.1   6       61.7  3.4    98.6
pass bus, worst, FF            25.6   +3.1   0.0   8    5.9   6       48.7  1.3    56.2
pass bus, typical, FF          25.2   +1.2   0.0   8    4.6   6       45.0  1.6    52.6
track input, worst, SS         45.9   +0.4   0.0   8    8.8   6       69.0  119.3  0
track input, typical, SS       45.8   -4.5   0.0   8    7.0   6       62.3  27.6   61.0
track input, worst, FF         25.9   +1.2   0.0   8    5.3   6       46.4  53.3   15.6
track input, typical, FF       25.3   -1.7   0.0   8    5.4   6       43.1  6.5    54.5
=============================  =====  =====  ====  ===  ====  ======  ====  =====  =====

The OCV spread is over half of what a bit needs. It is larger than the 10%
of the derates alone, since the early arrival also takes the early slews.
FF decides the cells: a pass-bus bit needs about 45 ps there and its pin
gives under 2, so it took five BUFx2 or BUFx4, 1,807 cells on the 385 worst
paths.

The hold cells
==============

Release 2.0's repair used two masters, 3,333 BUFx2 and 1,575 BUFx4. The
delay cells that the don't-use pattern bars were compared by their Liberty
tables at FF, with a 15 ps input slew and a 1 fF load:

===========  =========  ==========  ===============
cell         area um2   delay, FF   um2 per ps, FF
===========  =========  ==========  ===============
BUFx2        0.073      12.8 ps     0.0057
BUFx4        0.102      16.9 ps     0.0060
HB1xp67      0.058      14.6 ps     0.0040
HB4xp67      0.102      36.8 ps     0.0028
===========  =========  ==========  ===============

HB4xp67 gives twice the delay of a BUFx4 in the same area. Its pins are M1
shapes like those of BUFx2, so the router reaches them alike, and its drive
serves the one register input that a hold cell feeds. ``make power-by-unit`` sorted release 2.0's 4,908 hold
buffers as r10 gives them: 1,975 on the pass bus, 368 on other ports, 832 at
the SRAM inputs, 537 on scan paths, 643 between registers of one unit and
553 between two units.

Trials
======

Each row changes the row it names. Hold cells are counted in the final
netlist, power is ``make power-by-unit`` on the workload (TT, the timer's
classes), and slack is the flow's on the finished layout.

=====  ==========================================  ======  =====  =====  =======  ========
run    change                                      setup   hold   hold   hold     power
                                                   SS      FF     cells  power    (clock)
=====  ==========================================  ======  =====  =====  =======  ========
r10    release 2.0, as rebuilt                     +27.3   +6.4   4,908  1.421    40.130
                                                                                  (5.386)
r13a   r10 with HB1xp67 to HB4xp67 freed for       +25.0   +4.1   3,907  0.436    39.295
       hold repair                                                                (5.381)
r13b   r13a, pass-bus registers two levels         +26.1   +0.9   3,929  0.352    39.329
       above their leaves
r13c   r13b, input ports buffered before the       -       -      -      -        -
       repairs; stopped at global route, one
       track over
r13d   r13a, ports buffered before the repairs     +31.4   +6.5   3,702
r13e   r13d with HB4xp67 alone                     +30.9   +6.5   3,226  0.776    39.696
r13f   r13e and the pass-bus registers early       +33.4   +6.5   2,909  0.372    39.481
r13g   r13f, leaf clusters of 32 within 40 um      +21.9   +6.0   2,943  0.389    38.811
                                                                                  (4.716)
r13h   r13f, clusters of 40 within 45 um, SRAMs    -       -      -      -        -
       one level up without a buffer; stopped
       at global route, one track over
r13i   r13f, chains by short runs of leaves in     +28.4   +6.7   2,877  0.334    39.434
       falling arrival
r13j   r13i and the track inputs early             +23.8   +6.7   2,882  0.417    39.616
r13k   r13i, route-stage repair pads only the      +27.9   -0.7   1,912
       ends that miss
r13l   r13k at the clock-tree stage too            +24.9   0.0    1,584
r13m   r13l and a hold repair on the routed,       +24.9   +6.0   1,594  0.215    39.258
       extracted wires
r13n   r13k and the routed repair                  +27.9   +6.1   1,920
r13o   r13m, leaf clusters of 32 within 40 um      +28.6   +6.2   1,685  0.251    38.601
                                                                                  (4.718)
r13p   r13m, leaf clusters of 40 within 45 um      +25.5   +6.2   1,527  0.204    38.601
                                                                                  (4.703)
=====  ==========================================  ======  =====  =====  =======  ========

What each step showed:

* **Delay cells.** With all four HB sizes free, the repair took mostly the
  smallest: 2,186 HB1xp67 of r13d's 3,702 cells, barely more delay than a
  BUFx2. With HB4xp67 alone (r13e) it took 915 of them and 3,226 cells in
  all. r13a and r13b ended under the 6 ps margin (+4.1 and +0.9 ps at FF).
  There the ports were buffered after the repair, and 998 input ports then
  got a buffer. From r13d on the ports are buffered first, so the repair
  times their buffers and puts no cell between a port and its buffer, and
  every trial that routed ended at the margin.
* **Early pass-bus registers.** Two levels above their leaves, on 27 buffers
  of their own in r13o, the 385 first-stage registers lead the mean by 8.0 to
  23.8 ps at SS and 1.1 to 13.4 ps at FF. The pass-bus hold cells fell from
  1,151 (r13e) to 526 (r13f) and 479 in r13o. The cost is on the paths out of
  the stage: 44 cells at the second stage's inputs in r13f, none in r13o,
  and 9 on its scan inputs. A third level would add about 30 ps at SS and
  take the earliest register past sign-off's 41.65 ps.
* **Track inputs.** Early input registers in the binners (r13j) gave back
  on their outgoing paths what the inputs saved: 2,882 cells against 2,877.
  They stay on the common tree.
* **Chains by arrival.** Runs of four neighbouring leaves in falling clock
  arrival took 32 cells off (r13i against r13f). It is kept.
* **Padding beyond the margin.** The repair on global routes found 6
  endpoints under the margin in r13f and still inserted 982 cells, padding
  ends that met it. Told to pad only the ends that miss the margin, it
  inserted 8 (r13k), and detailed routing then took one end to -0.7 ps. A
  hold repair on the routed, extracted wires, which routes the changed nets
  again, mends those ends to the 6 ps margin (r13m, r13n). The margin of
  every repair stays 6 ps. Both repairs are layout hooks (``tools/``).
* **The tree.** Clusters of 32 within 40 um (r13g, r13o) build 846 buffers
  for ``clk_core`` against 1,204, take a level off most registers, and
  lower the tree's power by 0.7 mW. Clusters of 40 within 45 um (r13p) gave
  the same power and 158 fewer hold cells, but clocked the SRAMs 32 ps ahead
  of the registers at SS, and its functional SS view came within 3.2 ps of
  the 16.7 ps tolerance (``make check-models``: -13.5 ps). r13o leaves 8.7 ps
  there (-8.0 ps) and has 3.1 ps more setup slack. r13o is kept.

The trees of r10
================

r10e took leaf clusters of 40 within 45 um and hung the SRAMs two levels
above their leaves, as before. Each level of that tree was longer, so the
SRAMs ran 40 ps ahead of the registers at SS, and the SS timing view, whose
clock arcs take the SRAMs in, started 18.0 ps earlier than flat timing at
the port registers, over the 16.7 ps tolerance. r10g hung the SRAMs one
level up, which left them 5 ps behind the registers and doubled the hold
cells at their inputs. Release 2.1 keeps two levels and a buffer of its own
for each SRAM, with clusters of 32 within 40 um: the SRAMs run 28.9 ps ahead
at SS and 15.5 ps at FF on the routed layout. The early pass-bus registers
also pull the flat arrival at the port registers forward, so the views
stay within tolerance (``make check-models`` on r13o: 4 of 4 within; for
``clk_core`` in the functional mode -8.0 ps at SS and -4.9 ps at FF against
16.7 ps).

r13o, the kept trial
====================

The tree report of r13o by level, at SS:

=====  =====  ========  =========  ==========
level  cells  wire um   arrival    power, TT
=====  =====  ========  =========  ==========
1      1      115       37.6       0.020 mW
2      1      160       86.3       0.024 mW
3      3      219       124.1      0.049 mW
4      9      471       156.1      0.122 mW
5      31     973       189.5      0.393 mW
6      119    2,375     222.2      1.106 mW
7      431    5,293     254.0      1.236 mW
8      611    13,552    283.0      2.129 mW
9      15     127       287.3      0.021 mW
=====  =====  ========  =========  ==========

8,745 of the 9,520 registers sit eight levels deep, 665 leaves serve them,
and ``clk_core`` draws 5.100 mW against 5.775 mW. The input hold of r13o:

=============================  =====  =====  ====  ====  ====  =====
input                          OCV    skew   hold  need  own   cells
=============================  =====  =====  ====  ====  ====  =====
pass bus, worst, FF            24.9   -1.6   5.2   42.6  10.9  43.7
pass bus, typical, FF          24.2   -7.9   5.1   35.4  10.8  33.9
pass bus, typical, SS          44.0   -17.3  -9.0  31.6  19.4  51.3
=============================  =====  =====  ====  ====  ====  =====

A typical pass-bus bit now takes one HB4xp67 behind its port buffer, 470
cells on the 385 worst paths against 1,807.

A quick sign-off of r13o (``--only slack,clocks,electrical,power,frozen``)
passed all five checks, with ``power_mw`` 38.301, setup +35.7 ps and hold
+4.6 ps. The frozen check found 0 changes against release 2.0.

Not run or not met
==================

* The trials' power is the project's own report at TT, not sign-off's; only
  r13o was measured by sign-off.
* r13c and r13h stopped at global route, one track over at the sorter's
  list muxes (167.6, 14.8 um) and near (115.1, 62.7 um). That area runs at
  109 to 112% of what detailed routing can fill in every trial, and in r10.
* No trial moved the track inputs' registers into the kept flow (r13j).
