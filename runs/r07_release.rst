=====================
r07: release 1.1
=====================

Run r07 is the release of ``jet_finder`` 1.1, from commit ab159ec. It was run
from a fresh clone with no ``build/`` folder, by ``make signoff
SIGNOFF_FLAGS=--release``, which built release 1.0's layout, the patched
synthesis, the ECO stage, the hand-off views and the pictures, ran the
sign-off under ``--release`` and then ``make checks``. A second whole run with
``--record`` on the same layout renewed ``runs/signoff.csv``. The release run
took 26.1 minutes at eight threads in all, and nothing stands in
``signoff/pending``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  gatesim      24 of 24 items passed, 942 s
   PASS  mutants      3 of 3 items passed, 1158 s
   PASS  faults       6 of 6 items passed, 28 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 32 passed; not applicable: antenna, levels
   checks: every check passed on build/jet_finder/final/jet_finder.def and build/jet_finder/final/jet_finder.v

The ``--record`` run that followed on the same build gave ``SIGNOFF PASS
jet_finder: 30 passed; not applicable: antenna, levels, faults, record`` and
wrote 17 figures to ``runs/signoff.csv``; cell area, power, setup slack,
synthesized cells and wire length moved by less than 0.1%.

The clean clone built the same layouts as the working tree: its release 1.0
DEF (``12_finish``) and its final DEF are byte for byte equal to them. The
``make checks`` that followed covers the model comparison (four views, worst
difference -18.7 ps), the LEF check, the scan shift through all 16 chains,
the four-state reset of the synthesized and final netlists, the slice report
(worst 1.134 um) and the pass-bus pin order, all on the patched layout, and
the hand-off views were written from it.

Release 1.1 mends one functional miss of release 1.0 by an ECO on its routed
layout. The outline, pins and pin order, floorplan, SRAM places, grid, clock
tree and every cell and wire outside the patch are those of release 1.0.

The miss
========

A bench probe after release 1.0 found that an event that a lane opens early
at exactly cycle 458 keeps the set active before a commit made in the event
before it; the specification applies the committed set. The run
``early_hold`` failed with 6 mismatches on the frozen RTL. A trace of that run
on the frozen RTL (Verilator, the configuration and sequencer signals at each
rising ``clk_core`` edge of the first event) shows the cause:

.. code-block:: text

   cycle 457  open 1 reopen 0 opening 0 hold 1 pending_new 1 load_active 0
   cycle 458  open 1 reopen 0 opening 0 hold 1 pending_new 1 load_active 0
   cycle 459  open 1 reopen 1 opening 1 hold 1 pending_new 1 load_active 0

The committed set waits in the pending copy (``pending_new``) for the hold on
the active copy to drop. The hold lasted while the event was open and the
reopening not yet allowed, which is up to cycle 458, and the opening itself
holds it in cycle 459, where the start that the lane gave in cycle 458 is
judged. So no cycle between the events let the set move, and the new event
was binned with the old one. An opening judged one cycle later found the hold
low in cycle 459 and passed.

``eco/01_early_hold.patch`` ends the hold in cycle 458 (L + 18), where the
event has sent its last result word and no later stage reads the set. The
same trace on the patched RTL:

.. code-block:: text

   cycle 457  open 1 reopen 0 opening 0 hold 1 pending_new 1 load_active 0
   cycle 458  open 1 reopen 0 opening 0 hold 0 pending_new 1 load_active 1
   cycle 459  open 1 reopen 1 opening 1 hold 1 pending_new 0 load_active 0

The finding is R19 in *Design review*. The specification now states the exact
time of the core load, and the interface tables the load meeting an opening.

Bench
=====

``early_hold`` is the twelfth run of the sign-off's bench and left
``tests/known_misses.txt``. To place a commit's core load exactly, the bench
can lock ``clk_fab`` to ``clk_core`` at twice its period, with the edges 677 ps
after a core edge; a locked commit must complete exactly four core cycles
after it is queued, and the core loads it at the edge that begins the eighth
cycle after its issue. The run keeps its first case and adds a load one cycle
before, on and one cycle after an early opening at 458, early openings at 459
and 477, and a set that waits for the event's end while a second commit is in flight
(below, for a mutant of seed 2). In each section the generator asserts that the
old and the new set give different result words. On the frozen RTL
(``BENCH_RTL=rtl``) the first case and the loads before and on cycle 458 fail,
as the specification predicts, for example:

.. code-block:: text

   BENCH FAIL core cycle 2166 (segment 1 cycle 898) ... result_data expected 1000041b0a00d225 seen 100003010b0086a5
   BENCH FAIL core cycle 3581 (segment 1 cycle 2313) ... result_data expected 1000001c0501eda0 seen 1000001c0301f31c

On the patched RTL all twelve runs pass in Verilator (about 3 s together), and
the sign-off's gate-level simulation runs each of them on the synthesized and
the final netlist.

The ECO
=======

The RTL of release 1.0 stays in ``rtl/`` and make still rebuilds its layout.
The stage ``13_eco`` takes that routed layout (``12_finish``) and:

1. synthesizes the patched copy of the RTL with the same script;
2. compares it with release 1.0's synthesis, registers paired by name. The
   comparison ends not equivalent at 5 points of two cells,
   ``u_config.pending_new_q`` (its D input) and ``u_config.u_active_gate``
   (its enable);
3. copies the new input cones of those two cells from the patched netlist
   (``scripts/eco_patch.py``), taking every net whose logic the layout
   already carries from the layout: 10 cells copied, 17 nets reused (12
   register outputs, ``scan_en`` and 5 gate outputs);
4. moves the two inputs and removes the 4 gates that nothing reads any more;
5. places each new cell at the fill nearest the centre of what it connects,
   clears the fill 2 um around it and one row above and below (111 fill
   cells), and legalizes with every other cell locked;
6. destroys the wires of the 30 nets whose pins changed and routes them
   again, incrementally in the global router and then in the detailed
   router; refills the gaps (113 fill cells) and writes the GDS.

A first comparison by the structure of each cone marked 5,887 of 21,273
inputs as changed, because synthesis maps much of the unchanged logic
differently from run to run. The equivalence check names only the two cells
whose logic changed, and the patch copies only their cones.

The stage took 21 s and left 0 DRC and 0 antenna violations. The new paths
need no timing repair (``eco_endpoints.rpt``):

.. code-block:: text

   u_config.pending_new_q$_SDFF_PP0_/D           ss  max     397.0 ps
   u_config.pending_new_q$_SDFF_PP0_/D           ff  min      40.5 ps
   u_config.u_active_gate.u_cell/ENA             ss  max     307.7 ps
   u_config.u_active_gate.u_cell/ENA             ff  min     141.8 ps

Cells that the stage added, removed, resized or moved (fill aside); no cell
was resized or moved:

=============  ====================  ================  ==========================
cell           master                place (um)        change
=============  ====================  ================  ==========================
eco_cell_1     AO21x1_ASAP7_75t_L    115.884, 96.120   added
eco_cell_2     AND2x2_ASAP7_75t_L    113.940, 93.150   added
eco_cell_3     NOR2x1_ASAP7_75t_L    116.640, 102.060  added
eco_cell_4     NOR2x1_ASAP7_75t_L    110.754, 95.850   added
eco_cell_5     NAND2x1_ASAP7_75t_L   113.616, 93.150   added
eco_cell_6     AO331x1_ASAP7_75t_L   112.644, 95.850   added
eco_cell_7     OR5x1_ASAP7_75t_L     110.754, 94.230   added
eco_cell_8     OR4x1_ASAP7_75t_L     111.834, 95.850   added
eco_cell_9     INVx1_ASAP7_75t_L     111.834, 93.150   added
eco_cell_10    AND2x2_ASAP7_75t_L    111.564, 93.420   added
_44623_        AOI21x1_ASAP7_75t_L   113.562, 98.280   removed
_44624_        AO21x1_ASAP7_75t_L    113.670, 97.740   removed
_53362_        NOR2x1_ASAP7_75t_L    113.886, 99.360   removed
_73696_        AO21x1_ASAP7_75t_L    114.642, 99.360   removed
=============  ====================  ================  ==========================

The legalizer warned that ``eco_cell_2`` moved 30.5 um from its first place,
the fill nearest to the centre of its pins, which lay in the channel beside an
SRAM; it came to rest beside the other new cells, and its paths are among
those above.

.. image:: r07_patch.png
   :width: 640

The picture (``make picture``, ``scripts/patch_picture.py``) shows the die
with the changed area framed, and that area with the added cells red and the
places of the removed gates outlined blue; fill is dark grey. The whole layout
is ``r07_layout.png``.

The frozen check
================

``[frozen]`` in ``signoff/jet_finder.toml`` starts from the rebuilt release
1.0 DEF (``build/jet_finder/layout/12_finish.def``) and keeps ports, pins, pin
order, outline, placement and clock tree; ``except`` lists the four removed
gates. It passes with 0 changes in every kept item:

.. code-block:: text

   ports 0 changes
   pins 0 changes
   pin_order 0 changes
   outline 0 changes
   placement 0 changes
   clock_tree 0 changes
   listed 0 frozen.except names that match no change
   note: placement: frozen.except allows 4 changes
   cells_added=10 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=37

The check counts 37 nets rerouted against the stage's 30 whose pins changed;
the detailed router also moved the wires of some neighbours.

``files.synth`` is the patched synthesis, so ``equiv`` proves the final
netlist against it and ``rtl`` against the patched RTL.

Against release 1.0
===================

=============================  ======================  ======================
figure                         r06 (release 1.0)       r07 (release 1.1)
=============================  ======================  ======================
setup, func, SS                +38.2 ps                +38.2 ps
hold, func, SS and FF          +17.2 ps, +8.3 ps       +17.2 ps, +8.3 ps
worst hold (shift, FF)         +6.1 ps                 +6.1 ps
worst removal (shift, FF)      +8.7 ps                 +8.7 ps
clk_core latency, SS and FF    257 ps, 155 ps          257 ps, 155 ps
clk_fab latency, SS and FF     190 ps, 113 ps          190 ps, 113 ps
clock skew, port skew          15.7 ps, 8.2 ps         15.7 ps, 8.2 ps
placed cells                   50,242                  50,248
synthesized cells              41,192                  41,189
wire length                    389,098 um              389,181 um
power on the workload          43.66 mW                43.66 mW
static IR drop                 1.31% (9.1 mV)          1.31% (9.1 mV)
M4 gcells at the router's aim  769 of 7,450            not measured again
DRC, LVS, routing              0, clean, 0             0, clean, 0
coverage, lines and branches   100% (735, 266)         100% (743, 267)
mutants, default draw          30 of 30, 20 of 20      29 of 30, 20 of 20
mutants, seed 2                29 of 30, 17 of 20      29 of 30, 17 of 20
mutants, seed 3                29 of 30, 19 of 20      29 of 30, 19 of 20
=============================  ======================  ======================

Power, IR and every SRAM arc rest on the SRAM views and are estimates. The
cells differ by the 10 added and 4 removed ones; synthesis of the patched RTL
gives 3 cells fewer than release 1.0's. The default draw is a new one, since
the RTL that the sign-off reads is now the patched copy, and its score is
discussed below.

Survivors
=========

The default draw on release 1.1 leaves one survivor, and the seeded draws
four and two. None is proved; each is argued from the RTL to change no port
and no SRAM access, and where the argument rests on a condition that the
bench never makes, an assertion in the RTL (``eco/02_survivor_assertions.patch``)
checks that condition in every bench run. Each assertion was seen to fire on
a bad copy of the RTL.

======  ==============================  =========================================
draw    mutant                          argument
======  ==============================  =========================================
0: 13   ``event_sequencer.sv`` line 97  Bit 0 of the new cycle compare stuck at 0
        (the hold's cycle compare)      also matches cycle 459, where the
                                        reopening is always allowed, so the hold
                                        is the same. Assertion
                                        ``reopen_after_hold_check``; it fires in
                                        all twelve runs with the reopening moved
                                        a cycle late.
2: 21   ``jet_sorter.sv`` line 237,     The merged value of a rank is nonzero
3: 4    238 (merge, stuck at 0)         before a candidate only when two
                                        candidates take that rank. Assertion
                                        ``rank_taken_once_check``; it fires with
                                        the step's jets in rising order.
3: 91   ``bank_router.sv`` line 95      A full queue keeps its entries only in
        (enter of a full queue)         the cut-off cycle, and no offer arrives
                                        then. Assertion
                                        ``offer_before_cutoff_check``; it fires
                                        with the cut-off two cycles early. The
                                        occupancy is a thermometer code, so a
                                        full queue's place vector is empty and
                                        even an offer would change nothing.
2: 98   ``bank_router.sv`` line 127     The entries also shift when bank 1 takes
        (shift of a queue)              no issue, which only happens with the
                                        queue empty or at the cut-off, where it
                                        is emptied.
2: 105  ``jet_sorter.sv`` line 61       An extra sorter step outside the scan,
        (step register in reset)        and the first step of each slice
                                        starts the list afresh.
2: 107  ``counter_sync.sv`` line 57     A counter's clock gate held on; the
        (counter clock gate)            counter then adds zero.
======  ==============================  =========================================

Seed 2 first left one more survivor on the patched RTL: the enable of
``u_config.u_pending_gate`` stuck at 1, a pending copy that follows the
transfer register before the core load (28 of 30). The bench caught it on
release 1.0's RTL but not on the patched RTL; why the old catch went was not
traced further. A new section of ``early_hold`` now catches it: set 1 waits for the end of
event A, set 2 loads the transfer register in A's cycle 454 and reaches the
core in 459, and the event opened early at 458 must get set 1. With the
enable tied to 1, ``early_hold`` fails on that event's words, for example
``result_data expected 100002140d00e392 seen 1000011e0000fe7c``.

The default draw gives 29 of 30 where release 1.0's gave 30 of 30. This is a
miss against release 1.0's figure in the strict sense: the survivor is the
stuck bit of the new compare above, which no test can catch, and the design
and the draw were left as they are.

What was not checked
====================

* The channel usage was not measured again: the ECO routes only the touched
  nets, so the figures of release 1.0's global route stand.
* The exact load edge that ``early_hold`` uses holds in a simulation without
  delays. The bench does not model the extra synchronizer cycle that silicon
  can take.
* The DRC deck ran on its default draw of 56 of the die's 280 windows, and
  whether one of them covers the patched area was not worked out. The
  router's own rule check of the whole patched layout, in the stage, found 0
  violations.
* OpenROAD's ``select`` command does not run without its window, so the
  marked picture is drawn by the project's own script from the DEF and LEF
  sizes, with no wires.
