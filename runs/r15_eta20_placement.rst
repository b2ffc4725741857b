============================================
r15: the 20-bin derivative through placement
============================================

``jet_finder_eta20`` was taken from its synthesis through placement and
repair with the layout flow of release 2.1, which now takes the level from
make's ``TOP``. The floorplan keeps ``jet_finder``'s plan, with side halos and
a share of the bands chosen for five banks a row. The figures come from the
netlist of commit a8d1db8 (the scan's pair add and the sorter's compares
pipelined at 20 bins), md5 83eb3ad545dbca5de76b6b2d4f0aefc5: 53,200 cells,
12,811 registers, 15,477.3 um2 and a worst slack of -48.7 ps by the
synthesis's estimate. Figures that rest on the SRAM views are estimates.

One flow for both levels
========================

The layout rules pass ``TOP`` to every stage, and the settings take
``design`` from it and stop on any other name. The level's own values stand
in the sections where they belong, under a test of the level: the frozen
outline (``jet_finder`` only), the side halo and gap, the share of the bands,
and the spare grid. ``jet_finder`` was built again through placement in
``build/flow_work/jet_finder``, from a fresh synthesis there:

====================================================  ================================
file                                                  md5
====================================================  ================================
synthesis, ``jet_finder.v``                           795403a4fb0207fe3f72881296ce3b76
``9_place.def``, this flow                            d9a234e9c098c1c3a007d92a836f98e7
``9_place.def``, the committed flow of 3fd7bbe        d9a234e9c098c1c3a007d92a836f98e7
``9_place.odb`` of ``build/jet_finder``, as DEF       d9a234e9c098c1c3a007d92a836f98e7
``9_place.def`` standing in ``build/jet_finder``      13a393781243b12017ef112659889a86
====================================================  ================================

The DEF that stands in ``build/jet_finder/layout`` was written at 18:13 on
20 December from an earlier database (46,420 components against 46,990). The
build at 05:08 on 21 December rebuilt ``9_place.odb`` and did not write the
DEF again, so that DEF is stale. The placement of the present flow is
unchanged, and its ``place.rpt`` equals the scratch build's.

Floorplan
=========

The floorplan stage sized the core for 53.0% of 8,238.7 um2 of cells, 933.3
um2 more as scan flops and 7,238.5 um2 of SRAM: 215.514 x 143.640 um, die
219.834 x 147.960 um. Five SRAMs take 200.07 um of that width, so the gaps of
``jet_finder`` (3.24 um, side halos 1.62 um) leave no room. The gaps carry no
pins and need no rows, so the side halo is the SRAM grid's 0.54 um, and the
gap two halos, on a column pitch of 41.148 um. The array spans 204.606 um from
x = 7.668 um. The channel keeps ``jet_finder``'s rule and has 46 rows for
2,080 sliced registers. Every sliced register stands within 1.134 um of its
slot.

The first placements, with the bands shared evenly, put the scan's cluster
logic, the sorter and the formatter into the south band and left its east
half over the router's capacity. Giving the sorter's list logic free sites,
lowering the placement density and widening the channel did not help. Giving
the south band 59% of the rows outside the banks and channel did (table
below). The last column but one counts the gcells of the south band's east
half with any layer at or over the route stage's adjusted capacity, the last
those of the channel. Both come from a global route of each placed database
with the route stage's layer adjustments and the gcell map of
``scripts/channel_usage.tcl``, run from a scratch script that is not kept.

=====  ==========  ===============================  ======  ========  =====  ========  ======  =======
run    netlist     change                           WNS ps  tightest  over   overflow  SE      channel
                                                                      100%
=====  ==========  ===============================  ======  ========  =====  ========  ======  =======
r15a   6a0139ab    even bands, 46-row channel       +50.2   115%      0.8%   1         16.5%   13.7%
r15b   83eb3ad5    the same                         +60.6   116%      1.7%   1         25.5%   17.2%
r15c   83eb3ad5    1 site each side of the 6,375    +31.5   117%      1.5%   1         26.3%   17.1%
                   cells in front of the list
r15d   83eb3ad5    51-row channel                   +43.8   116%      1.3%   2         27.0%   13.9%
r15e   83eb3ad5    r15d, density 0.52               +42.5   116%      1.4%   1         26.7%   17.2%
r15f   83eb3ad5    r15d, south band 59%             +61.3   111%      0.3%   0         17.8%   9.6%
r15g   83eb3ad5    south band 59%, 46-row channel   +56.6   114%      0.3%   0         17.4%   10.2%
2.1    795403a4    ``jet_finder``, the same flow    +29.8   110%      0.5%   0         18.9%   9.2%
=====  ==========  ===============================  ======  ========  =====  ========  ======  =======

The tightest area and the share over 100% are the placement stage's own
estimate, and the overflow is that of the global route with the layer
adjustments. For ``jet_finder`` the south-east counts the band east of
x = 107 um. r15g is kept. The wider channel of r15f gave nearly the same,
so the channel keeps ``jet_finder``'s rule. The timing and the congestion
map ask for no region and no padding, and none was added. r15a ran on the
netlist before the pipelining of a8d1db8, which grew the sorter from 5,574 to
6,909 endpoints.

Placement
=========

r15g at SS with scan flops, clock gates, 5% OCV and 28 ps of setup
uncertainty, ideal clocks:

::

  cells placed          58818, and 2916 taps and end caps
  flops                 12919
  standard cell area    9783.7 um2
  utilization           55.3 % of the core, with taps and macros
  SLVT share            5.2 % of the cells
  scan enable tree      618 buffers and inverters, largest fanout 64
  static IR estimate    VDD 1.08 %, VSS 1.08 %
  worst setup slack     56.6 ps at SS
  total negative slack  0.0 ps

No endpoint fails. The worst paths are adder chains of little wire:

==============================================================  =======
path                                                            slack
==============================================================  =======
``u_scan.peak_q`` to ``cluster_pt_q`` (cluster sums)            +56.6
``u_met.g_lane[0].sin_a_q`` to ``sin_high_q`` (MET multiply)    +57.7
``u_scan.jet_pt_q`` to ``u_sorter.pair_sum_a_q`` (HT pairs)     +58.5
``u_counters`` counter increment                                +58.6
==============================================================  =======

The SRAM paths (``g_bank[*].u_memory``, +196.0 ps) rest on the SRAM views.
The global route of the placement stage left no overflow:

::

  Total          5123608        937412           18.30%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (187.0, 8.0) (189.2, 10.3) um: 114% of what
  detailed routing can fill; 0.3% of the die is above 100%.

The tightest area holds the sorter's list and best-list pT registers and
their muxes, near the south-east corner.
With the route stage's adjustments the channel's M4 runs at 58.9% of its aim,
against 56.4% in ``jet_finder``. The picture is ``r15_placed.png``.

The spare grid of 9 x 8 points, 23.95 x 17.95 um apart, loses the two rows
of points on the SRAM rows and holds 54 clusters, 1,296 cells and 151.2 um2
(1.5% of the cell area). The 16 chains hold 844 to 845 ``clk_core`` flops
(chains 0 to 13) and 490 to 491 ``clk_fab`` flops (14 and 15).

Checks
======

The floorplan check and this placement cover review finding D1.
``make TOP=jet_finder_eta20 check_floorplan`` passed all 86 items, and the
same check on ``jet_finder``'s scratch build passed its 76, the frozen
outline among them. On a copy of the placed DEF with bank 3 turned to R90 it
failed 4 and exited 1:

::

  check_floorplan: FAIL: bank 3 stands in R90, one of R0 or MX
  check_floorplan: FAIL: bank 3 stands in R90 (wanted R0), its pins away from the channel
  check_floorplan: FAIL: no placement row runs under bank 3 or its keep-out
  check_floorplan: FAIL: bank 8 stands above bank 3
  check_floorplan: 82 passed, 4 failed

The sign-off's early run on the placed DEF (``signoff run
signoff/jet_finder_eta20.toml --early``) passed lock, placement (taps on
all 58,818 cells), exceptions, constrained and sdc, with SIGNOFF PARTIAL.

``make feed_points`` gives ``jet_finder``'s sign-off feed points back
exactly from its grid, and the derivative's 45 VDD and 45 VSS points from
its own. On a database without supply pins it stops with FLW-0195.

Not run or not judged
=====================

* The clock tree, hold, routing and sign-off were not run. No IR drop was
  computed at the new feed points.
* The outline was not frozen in this run. It was frozen afterwards at the
  same 215.514 x 143.640 um, from the same netlist (the RTL freeze of the
  derivative), so the feed points stand.
* The 981 ``clk_fab`` flops stand in the west of the north band, their
  centre about 240 um (along x plus along y) from the ``clk_fab`` pin on the
  east edge, against about 130 um in ``jet_finder``. No path at placement
  asks for a region, and the clock tree stage will show what it costs.
* The south-west corner of the south band is nearly empty at 44% fill of
  that band. It was not looked into further.
