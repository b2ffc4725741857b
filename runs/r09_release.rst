=====================
r09: release 1.3
=====================

Run r09 is the release of ``jet_finder`` 1.3, from commit c96cc25. It was run
from a fresh clone with no ``build/`` folder, by ``make signoff
SIGNOFF_FLAGS=--release``, which built release 1.2's final layout from its own
commit, laid out release 1.3, wrote the hand-off views and the pictures, ran
the sign-off under ``--release`` and then ``make checks``. A ``--record`` run
of the working tree (r09a, commit 1233fe0) had renewed ``runs/signoff.csv``
before, so the record check compared against this layout's own figures. The
release run took 28.6 minutes at eight threads in all, beside the trial's
sign-off (below), and nothing stands in ``signoff/pending``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  frozen       4 of 4 items passed, 265 s
   PASS  slack        45 of 45 items passed, 346 s
   PASS  power        4 of 4 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  clocks       16 of 16 items passed, 1114 s
   PASS  mutants      3 of 3 items passed, 1194 s
   PASS  faults       8 of 8 items passed, 105 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

The ``--record`` run that followed on the release build gave ``SIGNOFF PASS
jet_finder: 30 passed; not applicable: antenna, levels, faults, record`` in
19.6 minutes, and ``make checks`` passed again; ``runs/signoff.csv`` came out
unchanged. A clean clone of the records' commit 463c4f1 passed the CI run
with an empty home folder in 382 s.

The first release run, from a clean clone of 1247ec0 (r09c), ended SIGNOFF
FAIL on one item: the new fault ``metal_eco_unoffered_kind`` named the
falling-edge patch in its command, which then failed on the clean copy too,
where a fault's command must pass. Every other check passed, the record among
them, and ``make checks`` passed. Commit c96cc25 runs the command on the trial
patch and has the fault's build copy the falling-edge patch over it. All three
runs built the same layout: the final DEFs of r09a, r09c and r09 are byte for
byte equal (md5 ffc4acd2).

Release 1.3 puts spare cells into the base layers, so that a late fix can be
made in the metal layers alone, and shows it with a scripted trial. The RTL,
the function, the ports, the outline, the floorplan, the SRAM places and the
grid are release 1.2's; the cells and wires are new.

Spare cells
===========

A new stage between the slice placement and global placement places 43
clusters of 24 cells, fixed, on an 8 x 7 grid (*jet_finder design
specification*, "Spare cells"). Each cluster holds two INVx2, two BUFx2, four
NAND2x1, four NOR2x1, one each of AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1,
OAI22x1, XOR2x2 and XNOR2x2, two SDFHx1 scan flops and a tie-high and a
tie-low cell: 1,032 cells and 120.4 um2 in all, 860 gates and 86 flops. Gate
inputs are tied low, outputs open; the flops are sinks of the clk_core tree
with D and SE tied low and stay off the scan chains.

.. image:: r09_spare_cells.png
   :width: 640

``make spare-cells`` (r09a layout):

.. code-block:: text

   clusters          43
   spare cells       1032, 120.37 um2
   registers         10324
   largest distance  29.376 um, u_formatter.result_data_q[39]$_DFF_P_ to k15
   mean distance     10.839 um

The spares went into a new layout rather than into release 1.2's routed one.
The plan wants every cluster placed and fixed before global placement, on a
regular grid, and in 1.2's layout the grid points are taken by logic, so the
clusters would have scattered into whatever fill gaps lay near them. The port
hold fix below changes the flow's repair, which needs a new layout anyway, and
a new layout keeps release 1.3 buildable from its sources by ``make``.

Three things in the first layouts with spares led to the settings kept:

* With the flops' clocks tied, the flow's constraint check stopped on 84
  unclocked register clock pins. The spare flops became tree sinks instead.
* With two NAND2 and two NOR2 a cluster, the trial's only mapping, onto every
  spare kind, built the 32-bit compare of 33 OR2 gates, one from each of 33
  clusters (7,280 um between the spares and what they connect). Four NAND2
  and four NOR2 a cluster, and a second mapping onto the inverting kinds,
  brought it to 2,193 um.
* With four NAND2 and four NOR2, the clusters beside the clock pins pushed
  the clk_core root buffer from (2.27, 66.69) to (8.26, 84.51) um in
  legalization, and the clk_fab root buffer 11 um away. The tree's insertion
  rose from 289.7 to 323.9 ps at SS in the flow's report, 11 ps of it before
  the first buffer. The rows within 12 um of the two clock pins are now kept
  for the root buffers, which came back beside their pins (282.0 ps). The
  east-strip cluster at the clk_fab pin's height was dropped, so the
  farthest register, beside that pin, is 29.4 um from a cluster.

``make check-spares``, part of ``make checks``, holds every spare of the final
layout to the stage's table (master, place, orientation, fixed), its inputs
to their ties and its outputs unloaded. The planted fault
``spare_cell_moved`` moves one spare flop by 0.54 um, and the check fails on
it (``spare_cells: FAIL: 1 moved``).

Port hold
=========

At r08 sign-off timed the hold of ``track0_data[25]`` into
``u_binner_0.word_eta_q[9]`` at FF at +1.8 ps, and the flow timed it at
+9.5 ps. The terms of the two reports of that path:

==============================  =====  ========
term at FF, ps                  flow   sign-off
==============================  =====  ========
launch reference arrival        155.1  149.9
data path                       28.1   27.9
capture clock arrival           167.3  169.6
library hold time               -1.5   -1.6
slack                           9.5    1.8
==============================  =====  ========

The input delay, hold uncertainty, derates and clock reconvergence
pessimism were equal in both, and the driver and port load made 0.3 ps. The
budgets count from the register nearest the mean clock arrival, which the
SDC picks with sign-off's ``at_mean_arrival`` procedure as it is read. Every back-end stage read the
SDC at its start, before any wire had parasitics, so the flow picked
``g_bank[2].u_update.match1_q`` for both corners, a register that arrives
5 ps later than the mean at FF once the wires are extracted. Sign-off picks
its register at FF on extracted wires. Timed on sign-off's parasitics, the
register choice made +7.7 ps of the gap, the flow's own extraction -0.2 ps,
and the procedure's arrival reading in the router against OpenROAD +0.3 ps.

The tree, global-route, route, finish and ECO stages now read the SDC again
once the wires have parasitics (``read_constraints_on_wires`` in
``flow/backend_procs.tcl``), so that the hold repair at global route sees the
port paths as sign-off does. Re-timed on r08's layout, the flow's figure for
the path fell from 9.5 to 2.2 ps. On the r09 layout the worst hold at FF is
+5.4 ps in sign-off and +5.0 ps in the flow, both on ``track1_data[18]`` into
``u_binner_1.word_eta_q[2]``. The repair lifts the port paths to its 10 ps
margin at global route; the 4.6 ps lost after that are the detailed routes
and extraction, which the flow times after its last repair.

Metal-only trial
================

``eco/metal_trial.patch`` makes the event counter (EVENT_COUNT) hold at its
top in place of wrapping. A flag register, set by the increment that takes
the counter from 0xFFFFFFFE to its top, holds the counter's clock gate off,
so that the 32-bit compare stays off the gate's enable path. ``make
metal-eco-trial`` took the change into the r09a layout:

* The comparison of the two syntheses named one changed cell (the counter's
  clock gate ``u_counters.g_counter[0].u_gate.u_cell``) and one new register
  (``g_saturate.full_q``). The cone took 12 gates from the patched netlist
  and 34 layout nets (the counter's 32 bits, the increment and the reset).
* Mapped onto every spare kind, the cone took 33 OR2 and spread over 33
  clusters (7,362 um to what the spares connect); onto the inverting kinds
  and the buffer, 21 NOR2, 14 NAND2, 3 INV and one AOI21 (2,193 um), which was
  kept. With the flag's spare flop, 40 spares from 8 clusters
  (k22, k23, k31 to k34, k40, k41) were used.
* The stage rewired the spares and the gate's enable and rerouted 84 nets,
  the tie nets among them; no cell was added, removed, resized or moved.

Sign-off under ``signoff/jet_finder_metal_trial.toml`` with ``--only`` gave
``SIGNOFF PARTIAL jet_finder_metal_trial (not signed off): 18 passed``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 159 s
       base_layers 0 changes, ports 0 changes, pins 0 changes,
       pin_order 0 changes, outline 0 changes
   PASS  equiv        6 of 6 items passed, 427 s
       10325 of 10325 registers' next states proved equal to the synthesised netlist
   PASS  slack        45 of 45 items passed, 257 s
   PASS  routing      6 of 6 items passed, 589 s
   PASS  drc          3 of 3 items passed, 968 s
   PASS  lvs          7 of 7 items passed, 222 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=84

The run above (r09b) was on the working tree's r09a layout. ``make
metal-eco-trial`` on the clean clone of r09c, whose layout is r09's byte for
byte, gave the same verdict and the same figures in 21.6 minutes.

Structure, crossings, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions, placement, macros and grid passed too, and antenna
has no rules in the kit. Not run, because they judge the released function or
figures that the spares do not move: lock, design, bench, coverage, mutants,
gatesim, size, rtl, power, ir, rebuilt, levels, goals, faults and record. The
locked bench tests the released function, and rtl compares with the released
RTL, which the trial changes on purpose. After the change the trial's setup
slack is +48.3 ps and its hold +6.1 ps at FF, the wire length 416,680 um
(+1,294 um); the flow's report of the moved enable gives +363.0 ps setup at SS
and +100.1 ps hold at FF, and of the flag's D +259.5 and +42.8 ps.

``tests/cases/metal_eco/falling_edge_flag.patch`` sets the same flag on the
falling edge, which synthesis builds as a flop behind an inverted clock. The
cone step fails on it (``metal_eco: FAIL: the change needs a flop clocked by
the falling edge of clk_core ..., and no spare offers that kind``), and the
release fault ``metal_eco_unoffered_kind`` plants it.

Against r08
===========

=================================  =====================  ===========================
figure                             r08                    r09
=================================  =====================  ===========================
spare cells                        none                   1,032 in 43 clusters,
                                                          120.4 um2
utilization                        58.1%                  58.0%
power (estimate)                   34.22 mW               34.28 mW
  registers                        5.64 mW                5.75 mW
  clock network                    4.30 mW                4.39 mW
  combinational                    4.28 mW                4.13 mW
  SRAMs                            20.00 mW               20.00 mW
clock latency, SS and FF           270, 163 ps            261, 155 ps
clock skew, port skew              20.5, 12.1 ps          15.8, 8.5 ps
clock slew                         27.0 ps                25.8 ps
setup, SS                          +43.8 ps               +48.3 ps
hold, SS and FF                    +7.0, +1.8 ps          +21.3, +5.4 ps
port hold cause                    SDC read before wires  read again on wires
worst removal                      +4.1 ps (shift FF)     +23.5 ps (shift FF)
placed cells                       53,066                 52,448
cell area                          8,255 um2              8,228 um2
wire length                        415,420 um             415,386 um
M4 channel gcells at aim           1,027                  1,037
IR drop (estimate)                 1.13%                  1.13%
DRC                                0                      0
coverage                           100%, 100%             100%, 100%
mutants, sign-off's words          see below              see below
metal-only trial                   none                   40 spares, 0 cells changed,
                                                          84 nets rerouted
=================================  =====================  ===========================

The spare flops draw clock power as tree sinks, and every spare leaks. ``make
power-by-unit POWER_REFERENCE_MW=34.277`` on the r09a layout read 34.545 mW
(+0.78%) and gave the unit ``spares`` 0.160 mW: 0.115 mW in the flops, 0.044
mW in the leaf buffers that clock mostly spare flops, 0.001 mW of leakage.

Mutants
=======

The sign-off's mutant items, as its reports give them, and the project's own
count of survivors beside them. The sign-off counts a mutant that its
equivalence proof settles as "proved equivalent", outside the 30 and the 20;
the project counts every drawn mutant that the bench did not catch as a
survivor, whether the proof settled it or an argument does.

=========  =========================================  ===========================
draw       sign-off's items                           project's own count
=========  =========================================  ===========================
default    "29 of 30 caught (2 others proved          29 of 30 (mutant 13
           equivalent)", "20 of 20 caught (3 others   survives), 20 of 20
           proved equivalent)"
seed 2     "29 of 30 caught (1 others proved          29 of 30 (mutant 22
           equivalent)", "20 of 20 caught (2 others   survives), 20 of 20
           proved equivalent, 1 set aside)"
seed 3     "29 of 30 caught (1 others proved          29 of 30 (mutant 4
           equivalent)", "19 of 20 caught (4 others   survives), 19 of 20
           proved equivalent, 1 set aside)"           (mutant 105 survives)
=========  =========================================  ===========================

The sign-off's items count only the mutants that its proof did not settle as
equivalent; the project counts, among those, the ones that the bench did not
catch, so here the two agree. The survivors are r08's, with the same
arguments and assertions (``runs/r08_release.rst``, "Mutants"): mutant 13 is
the hold's cycle compare, whose stuck bit also matches cycle 459, where the
reopening is always allowed (``reopen_after_hold_check``); mutants 22 and 4
are the sorter's merge, whose value is nonzero before a candidate only when
two candidates take a rank (``rank_taken_once_check``); mutant 105 is the MET
lane valid without reset, which only a one-edge core reset in test mode with a
track offered could catch (``reset_clears_lanes_check``). In r08's release
run the default draw read "30 of 30 caught (3 others proved equivalent)":
sign-off's proof settled mutant 13 there, and not in r08's record run or in
r09, while the project counted it as a survivor each time.

What was not done
=================

* ``make ir-feed`` ran again on the r09a layout for the integration notes'
  feed table: 0.82% and 0.76% at the sign-off feed, and the 86.4 um feed now
  reaches the 3% limit on VSS (21.0 mV, 3.00%), where r08's read 2.97%.
* The trial's own power and drop were not measured; its spares and 84 nets
  change them by far less than the limits' margins.
* The mapping picks the closest of two syntheses of the cone; it does not
  weigh the kinds by what lies near the change.
