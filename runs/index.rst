====
Runs
====

Each row is one run of the flow on committed sources. Slack is in ps at SS
(setup) and at FF (hold) unless the row says otherwise. Figures that rest on
the SRAM views are estimates. A record follows each run that decided
something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 0310982
     - placement, repair (ideal clocks)
     - +49.6
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - core 191.3 x 127.4 um, 54.3% utilization
     - `r01_trial_placement.rst`
   * - r02
     - 20180f8
     - GDS, whole sign-off: 27 passed, crossings failed
     - +40.0
     - 0
     - +2.3
     - 0
     - 0
     - die 25,756 um2, 57.4% utilization
     - `r02_first_full_pass.rst`
   * - r03
     - 369a688
     - GDS, whole sign-off: SIGNOFF PASS
     - +42.7
     - 0
     - +3.2
     - 0
     - 0
     - die 25,675 um2, 57.5% utilization
     - `r03_signoff.rst`
   * - r04
     - f923646
     - GDS, whole sign-off: SIGNOFF PASS
     - +38.9
     - 0
     - +4.8
     - 0
     - 0
     - die 25,675 um2, 57.6% utilization
     - `r04_second_review.rst`
   * - r05
     - 16aa888
     - GDS, whole sign-off: SIGNOFF PASS
     - +38.2
     - 0
     - +6.1
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r05_closure.rst`
   * - r06
     - 1fcf7dc
     - release 1.0, from a clean clone: SIGNOFF PASS under ``--release``
     - +38.2
     - 0
     - +6.1
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r06_release.rst`
   * - r07
     - ab159ec
     - release 1.1, an ECO on r06's layout, from a clean clone: SIGNOFF PASS
       under ``--release``
     - +38.2
     - 0
     - +6.1
     - 0 (global route of r06)
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r07_release.rst`
   * - r08a
     - 5d3e628
     - release 1.1's RTL with the synthesis's own clock gates (94), to the
       finished layout; sign-off power alone: 41.52 mW
     - +29.6 (flow)
     - 0
     - +2.9 (flow)
     - 0
     - not run
     - not measured
     - `r08_release.rst`
   * - r08b
     - c792926
     - the gated RTL (329 inferred gates), placement density 0.62: stopped
       at global route
     - +31.4 (flow, tree)
     - 0
     - +10.0 (flow, tree)
     - 1 track on M2
     - not run
     - 54.1% placed
     - `r08_release.rst`
   * - r08c
     - c811e8b
     - density 0.60, BUFx12f tree: whole sign-off, every check but the
       record met; power 35.01 mW
     - +35.3
     - 0
     - +5.1
     - 0
     - 0
     - 8,286 um2 of cells, 58.3% utilization
     - `r08_release.rst`
   * - r08d
     - 21c5f9b
     - clock buffers BUFx4f to BUFx12f: whole sign-off with ``--record``,
       SIGNOFF PASS; power 34.22 mW
     - +43.8
     - 0
     - +1.8
     - 0
     - 0
     - 8,255 um2 of cells, 58.1% utilization
     - `r08_release.rst`
   * - r08e
     - ddd9600
     - release 1.2 from a clean clone: SIGNOFF FAIL, only the planted
       slice fault, whose build found no register
     - +43.8
     - 0
     - +1.8
     - 0
     - 0
     - 8,255 um2 of cells, 58.1% utilization
     - `r08_release.rst`
   * - r08
     - d623749
     - release 1.2 from a clean clone: SIGNOFF PASS under ``--release``,
       power 34.22 mW
     - +43.8
     - 0
     - +1.8
     - 0
     - 0
     - die 25,675 um2, 58.1% utilization
     - `r08_release.rst`
   * - r09a
     - 1233fe0
     - spare cells (43 clusters) and constraints read again on wires:
       whole sign-off with ``--record``, SIGNOFF PASS; power 34.28 mW
     - +48.3
     - 0
     - +5.4
     - 0
     - 0
     - 8,228 um2 of cells, 58.0% utilization
     - `r09_release.rst`
   * - r09b
     - 1233fe0
     - metal-only trial on the r09a layout: 18 sign-off checks passed,
       frozen base layers 0 changes, 40 spares, 84 nets rerouted
     - +48.3
     - 0
     - +6.1
     - 0
     - 0
     - 0 cells added, removed, resized or moved
     - `r09_release.rst`
   * - r09c
     - 1247ec0
     - release 1.3 from a clean clone: SIGNOFF FAIL, only the
       unoffered-kind fault, whose command failed without it
     - +48.3
     - 0
     - +5.4
     - 0
     - 0
     - die 25,675 um2, 58.0% utilization
     - `r09_release.rst`
   * - r09
     - c96cc25
     - release 1.3 from a clean clone: SIGNOFF PASS under ``--release``,
       power 34.28 mW; the trial repeated on r09c's build, same figures
     - +48.3
     - 0
     - +5.4
     - 0
     - 0
     - die 25,675 um2, 58.0% utilization
     - `r09_release.rst`
   * - r10a
     - 2c2b9d0
     - release 1.3's layout timed at 833 ps by sign-off's timing group
       (``--only timing``); 687 of 21,607 endpoints miss
     - -59.7
     - -13,640
     - not read
     - 0
     - 0
     - die 25,675 um2, 58.0% utilization
     - `r10_release.rst`
   * - r10b
     - 2c2b9d0
     - trial: synthesis and flow at 833 ps, routed and finished (flow timing)
     - +23.2
     - 0
     - +3.8
     - 0
     - 0
     - 8,222 hold buffers
     - `r10_release.rst`
   * - r10c
     - 2c2b9d0 and an uncommitted bound
     - trial: reset pins bounded by the shift period at every register input;
       synthesis took no clock gate; stopped at global route
     - +57.0 placed
     - 0
     - not reached
     - 1 track
     - not run
     - 58.0% placed utilization
     - `r10_release.rst`
   * - r10d
     - 85a255b
     - trial: the bound through the bypass nets; stopped at global route
     - +29.8 placed
     - 0
     - not reached
     - 1 track
     - not run
     - 55.3% placed utilization
     - `r10_release.rst`
   * - r10e
     - 5f016ab
     - scan chains again by leaf, clusters of 40, hold margin 6 ps; whole
       sign-off: the locked case open, the SS timing view 18.0 ps off
     - +41.2
     - 0
     - +5.9
     - 0
     - 0
     - 51,255 placed cells, 4,760 hold buffers
     - `r10_release.rst`
   * - r10f
     - 10728fe
     - clusters of 24 again; ``--record`` on the working tree: SIGNOFF OPEN,
       26 passed, make checks passed
     - +37.3
     - 0
     - +6.4
     - 0
     - 0
     - 51,842 placed cells, 4,908 hold buffers
     - `r10_release.rst`
   * - r10g
     - 10728fe and trial settings
     - trial of the tree stage on r10f's placement: clusters of 40, each SRAM
       one level above its leaf; 5,603 hold buffers against 4,197
     - +32.6 after the tree
     - 0
     - +6.2 after the tree
     - not run
     - not run
     - 5,603 hold buffers
     - `r10_release.rst`
   * - r10
     - 6fb2c60
     - release 2.0 from a clean clone under ``--release``: SIGNOFF FAIL, 28
       passed, failed only the locked case's bench, gatesim, coverage and
       mutants; make checks passed; power 39.82 mW
     - +37.3
     - 0
     - +6.4
     - 0
     - 0
     - die 25,675 um2, 58.1% utilization
     - `r10_release.rst`
   * - r11
     - 8b52507, with ``core_reset_spaced`` in the locked case's place
     - make signoff from a clean clone: SIGNOFF FAIL, 30 passed, failed only
       the lock on the new case's files; coverage 100%, mutants 29 of 30 and
       20 of 20 at 833 ps; make checks passed; r10's layout
     - +37.3
     - 0
     - +6.4
     - 0
     - 0
     - die 25,675 um2, 58.1% utilization
     - `r11_core_reset.rst`
   * - r12
     - c00b6f3
     - release 2.0 from a clean clone under ``--release``, with the spaced
       ``core_reset`` under its locked name: SIGNOFF PASS, 32 passed; make
       checks passed; coverage 100%, mutants 29 of 30 and 20 of 20; r10's
       layout
     - +37.3
     - 0
     - +6.4
     - 0
     - 0
     - die 25,675 um2, 58.1% utilization
     - `r12_release.rst`
   * - r13
     - d5816d34 of c00b6f3 and ffc4acd2 of c96cc25
     - release 2.0's and 1.3's trees and input hold measured by level (``make
       clock-tree-report``, ``make port-hold-report``)
     - +27.3 (flow, 2.0)
     - 0
     - +6.4 (flow, 2.0)
     - 0
     - 0
     - 4,908 hold buffers in 2.0
     - `r13_tree_and_hold.rst`
   * - r13a
     - working tree before cfbb65e, trial settings
     - trial: HB1xp67 to HB4xp67 freed for hold repair; GDS
     - +25.0
     - 0
     - +4.1
     - 0
     - 0
     - 3,907 hold cells
     - `r13_tree_and_hold.rst`
   * - r13b
     - working tree before cfbb65e, trial settings
     - trial: r13a with the pass bus's first stage clocked early; GDS
     - +26.1
     - 0
     - +0.9
     - 0
     - 0
     - 3,929 hold cells
     - `r13_tree_and_hold.rst`
   * - r13c
     - working tree before cfbb65e, trial settings
     - trial: r13b with the ports buffered before the repairs; stopped at
       global route
     - +36.3 (tree)
     - 0
     - not reached
     - 1 track
     - not run
     - not counted
     - `r13_tree_and_hold.rst`
   * - r13d
     - working tree before cfbb65e, trial settings
     - trial: r13a with the ports buffered before the repairs; GDS
     - +31.4
     - 0
     - +6.5
     - 0
     - 0
     - 3,702 hold cells
     - `r13_tree_and_hold.rst`
   * - r13e
     - working tree before cfbb65e, trial settings
     - trial: r13d with HB4xp67 alone; GDS
     - +30.9
     - 0
     - +6.5
     - 0
     - 0
     - 3,226 hold cells
     - `r13_tree_and_hold.rst`
   * - r13f
     - working tree before cfbb65e, trial settings
     - trial: r13e with the pass bus's first stage early; GDS
     - +33.4
     - 0
     - +6.5
     - 0
     - 0
     - 2,909 hold cells
     - `r13_tree_and_hold.rst`
   * - r13g
     - working tree before cfbb65e, trial settings
     - trial: r13f with leaf clusters of 32 within 40 um; GDS
     - +21.9
     - 0
     - +6.0
     - 0
     - 0
     - 2,943 hold cells
     - `r13_tree_and_hold.rst`
   * - r13h
     - working tree before cfbb65e, trial settings
     - trial: r13f with clusters of 40 within 45 um, SRAMs one level up;
       stopped at global route
     - not reached
     - 0
     - not reached
     - 1 track
     - not run
     - not counted
     - `r13_tree_and_hold.rst`
   * - r13i
     - working tree before cfbb65e, trial settings
     - trial: r13f with the chains by short runs of leaves; GDS
     - +28.4
     - 0
     - +6.7
     - 0
     - 0
     - 2,877 hold cells
     - `r13_tree_and_hold.rst`
   * - r13j
     - working tree before cfbb65e, trial settings
     - trial: r13i with the track inputs early too; GDS
     - +23.8
     - 0
     - +6.7
     - 0
     - 0
     - 2,882 hold cells
     - `r13_tree_and_hold.rst`
   * - r13k
     - working tree before cfbb65e, trial settings
     - trial: r13i, the route-stage repair pads only missed ends; GDS
     - +27.9
     - 0
     - -0.7
     - 0
     - 0
     - 1,912 hold cells
     - `r13_tree_and_hold.rst`
   * - r13l
     - working tree before cfbb65e, trial settings
     - trial: r13k at the tree stage too; GDS
     - +24.9
     - 0
     - 0.0
     - 0
     - 0
     - 1,584 hold cells
     - `r13_tree_and_hold.rst`
   * - r13m
     - working tree before cfbb65e, trial settings
     - trial: r13l and the hold repair on routed wires; GDS
     - +24.9
     - 0
     - +6.0
     - 0
     - 0
     - 1,594 hold cells
     - `r13_tree_and_hold.rst`
   * - r13n
     - working tree before cfbb65e, trial settings
     - trial: r13k and the hold repair on routed wires; GDS
     - +27.9
     - 0
     - +6.1
     - 0
     - 0
     - 1,920 hold cells
     - `r13_tree_and_hold.rst`
   * - r13o
     - cfbb65e
     - r13m with leaf clusters of 32 within 40 um, kept; GDS, then sign-off of
       slack, clocks, electrical, power and frozen: all passed, power 38.30 mW
     - +28.6 (flow), +35.7
     - 0
     - +6.2 (flow), +4.6
     - 0
     - 0
     - 1,685 hold cells
     - `r13_tree_and_hold.rst`
   * - r13p
     - working tree before cfbb65e, trial settings
     - trial: r13m with leaf clusters of 40 within 45 um; GDS
     - +25.5
     - 0
     - +6.2
     - 0
     - 0
     - 1,527 hold cells
     - `r13_tree_and_hold.rst`
   * - r14a
     - cfbb65e, layout equal to d2f7a3a's
     - release 2.1's layout, whole sign-off with ``--record``: SIGNOFF PASS, 30
       passed; make checks passed; power 38.30 mW
     - +35.7
     - 0
     - +4.6
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r14_release.rst`
   * - r14b
     - 2d7e24e, working tree
     - metal-only trial on release 2.1's layout: 18 sign-off checks passed,
       frozen base layers 0 changes, 40 spares, 83 nets rerouted
     - +32.0
     - 0
     - +4.6
     - 0
     - 0
     - 0 cells added, removed, resized or moved
     - `r14_release.rst`
   * - r14
     - 2d7e24e
     - release 2.1 from a clean clone under ``--release``: SIGNOFF PASS, 32
       passed; make checks passed; power 38.30 mW, 1,685 hold cells;
       coverage 100%, mutants 30 of 30 and 20 of 20
     - +35.7
     - 0
     - +4.6
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r14_release.rst`
   * - r15
     - a8d1db8, working tree
     - ``jet_finder_eta20`` through placement and repair (ideal clocks),
       trials r15a to r15g of the band share, channel, padding and density;
       r15g kept
     - +56.6
     - 0
     - not run
     - 0 (global route estimate, tightest 111%)
     - not run
     - die 32,527 um2, 55.3% utilization
     - `r15_eta20_placement.rst`
   * - r16p
     - fd80b1f, working tree
     - ``jet_finder_eta20`` to GDS and its first whole sign-off: SIGNOFF
       FAIL, 27 passed; mutants 0 of 30 (the mutant build did not find a
       top named by a define), views not written, no record row
     - +42.7
     - 0
     - +3.5
     - 0
     - 0
     - die 32,527 um2, 57.0% utilization
     - `r16_release.rst`
   * - r16a
     - bef74ac
     - ``jet_finder_eta20`` to GDS and hand-off views; a whole ``--record``
       sign-off: SIGNOFF PASS, 29 passed; ``make checks`` passed; power
       47.08 mW, 1,857 hold cells
     - +42.7
     - 0
     - +3.5
     - 0
     - 0
     - die 32,527 um2, 57.0% utilization
     - `r16_release.rst`
   * - r16
     - dfb33ae
     - release 3.0 from a clean clone under ``--release``: SIGNOFF PASS for
       ``jet_finder`` (32 passed, final DEF f70754f6, release 2.1's) and for
       ``jet_finder_eta20`` (31 passed, final DEF 378f81ed); make checks
       passed at both; ``make release-2.1`` gave f70754f6
     - +42.7
     - 0
     - +3.5
     - 0
     - 0
     - die 32,527 um2, 57.0% utilization
     - `r16_release.rst`
   * - r17t1
     - fd1805e, working tree
     - ``jet_finder_eta20``: engineering change on the finished layout, hold
       repair at 6 ps on sign-off's parasitics; no free site, 0 buffers
     - +35.6 (flow)
     - 0
     - +4.6 (flow)
     - 0
     - 0 (router)
     - die 32,527 um2
     - `r17_release.rst`
   * - r17t2
     - fd1805e, working tree
     - the same with the fill taken out first: 26 buffers; sign-off slack
       alone
     - +42.7
     - 0
     - +5.8
     - 0
     - 0 (router)
     - die 32,527 um2
     - `r17_release.rst`
   * - r17a
     - fd1805e
     - ``jet_finder_eta20`` through make with the change at 6.5 ps (49
       buffers); a whole ``--record`` sign-off: SIGNOFF PASS, 29 passed;
       ``make checks`` passed; 47.08 mW, 1,906 hold cells
     - +42.7
     - 0
     - +6.6
     - 0
     - 0
     - die 32,527 um2, 57.0% utilization
     - `r17_release.rst`
   * - r17
     - 09df42a
     - release 3.0 from a clean clone under ``--release``: SIGNOFF PASS for
       ``jet_finder`` (32 passed, final DEF f70754f6, release 2.1's) and for
       ``jet_finder_eta20`` (31 passed, final DEF 0e02a665) in 77 minutes;
       make checks passed at both; ``make release-2.1`` gave f70754f6
     - +42.7
     - 0
     - +6.6
     - 0
     - 0
     - die 32,527 um2, 57.0% utilization
     - `r17_release.rst`
   * - r18m
     - dfc03ab, working tree
     - release 2.1's final layout (f70754f6) built at the head; sign-off's
       parasitics and slack alone, then the hold-end tables on them: 74
       ends under 8 ps at FF, 5 under 6 ps, each with a free spare
       within 20 um
     - +35.7
     - 0
     - +4.6
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r18_release.rst`
   * - r18a
     - fec523c, working tree
     - ``jet_finder`` through make with the metal-only hold change at
       6.5 ps (17 spare buffers, 2 inverter pairs, 52 nets rerouted); a
       whole ``--record`` sign-off: SIGNOFF PASS, 30 passed; ``make
       checks`` passed; 38.31 mW
     - +35.7
     - 0
     - +6.5
     - 0
     - 0
     - die 25,675 um2, 0 cells added, removed, resized or moved
     - `r18_release.rst`
   * - r18t
     - 3dd17eb, working tree
     - metal-only trial on release 2.2's layout: 18 sign-off checks passed,
       frozen base layers 0 changes, 40 spares, 83 nets rerouted
     - +32.0
     - 0
     - +6.5
     - 0
     - 0
     - 0 cells added, removed, resized or moved
     - `r18_release.rst`
   * - r18f
     - 4a98949
     - first release run of release 2.2 from a clean clone: ``jet_finder``
       SIGNOFF FAIL, 31 passed, faults 8 of 9 (the metal-hold fault's copy
       lacked sign-off's parasitics); stopped in the derivative's build
     - +35.7
     - 0
     - +6.5
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r18_release.rst`
   * - r18
     - a1bd80c
     - release 2.2 from a clean clone under ``--release``: SIGNOFF PASS for
       ``jet_finder`` (32 passed, final DEF 3dc026c9 on release 2.1's base
       layers) and for ``jet_finder_eta20`` (31 passed, final DEF
       0e02a665, release 3.0's) in 77 minutes; make checks passed at both;
       1,706 hold cells with the 21 used spares
     - +35.7
     - 0
     - +6.5
     - 0
     - 0
     - die 25,675 um2, 57.1% utilization
     - `r18_release.rst`
   * - r19f1
     - 0f25416, working tree
     - first layouts of the mended RTL: ``jet_finder`` stopped at the tree
       (an early pass-bus register led the mean by 36.1 ps, over 36 ps),
       the derivative at global route (1 track over on M4); probes of
       band share, placement aim, padding and M4 capacity
     - not run
     - not run
     - not run
     - 1 (derivative)
     - not run
     - die 25,675 and 32,527 um2
     - `r19_release.rst`
   * - r19f2
     - 0f25416, working tree
     - the derivative's crossings check: the reset synchronizer's first
       stage fed the AHB port, which sign-off refuses; the pin now sets
       the port's ready register
     - not run
     - not run
     - not run
     - 0
     - 0
     - die 32,527 um2
     - `r19_release.rst`
   * - r19f3
     - 939fc25, working tree
     - ``jet_finder`` whole sign-off: SIGNOFF FAIL, 15 bench runs over 12,
       211 sorter registers changed by the tree stage's scan re-stitch,
       gatesim fails on the final netlist, mutant 10 survived
     - +35.4
     - 0
     - +6.6
     - 0
     - 0
     - die 25,675 um2
     - `r19_release.rst`
   * - r19f4
     - 2a5a867, working tree
     - the derivative's layout of the final RTL: 1 track over on an M4 edge
       of the channel with M4 at 90%; none with nets weighed by congestion
       alone on four placements
     - not run
     - not run
     - not run
     - 1
     - not run
     - die 32,527 um2
     - `r19_release.rst`
   * - r19a
     - 1ac6db0, working tree
     - both levels through make and a whole ``--record`` sign-off each:
       ``jet_finder`` SIGNOFF PASS, 30 passed, 38.32 mW; derivative 28
       passed, ``rebuilt`` failed on views that the run's start left
       unwritten and passed alone; ``make checks`` passed at both; eqcheck
       proved both final netlists equal to the RTL
     - +44.0, +37.8
     - 0
     - +6.7, +6.7
     - 0
     - 0
     - 57.1% and 56.9% utilization
     - `r19_release.rst`
   * - r19
     - 1ac6db0
     - releases 2.3 and 3.1 from a clean clone under ``--release``: SIGNOFF
       PASS for ``jet_finder`` (32 passed, final DEF 2adeaa87) and for
       ``jet_finder_eta20`` (31 passed, final DEF 85586f03) in 68 minutes;
       make checks passed at both; 1,857 and 2,132 hold cells; metal-only
       trial 18 checks passed, 40 spares
     - +44.0, +37.8
     - 0
     - +6.7, +6.7
     - 0
     - 0
     - die 25,675 and 32,527 um2, 57.1% and 56.9% utilization
     - `r19_release.rst`
   * - r20a
     - 88f2404, working tree
     - both levels through make and a whole ``--record`` sign-off each:
       SIGNOFF PASS, 30 and 29 passed; ``make checks`` passed at both
     - +28.8, +13.4
     - 0
     - +6.6, +6.6
     - 0
     - 0
     - 56.8% and 57.0% utilization
     - `r20_release.rst`
   * - r20
     - c151400
     - releases 2.4 and 3.2 from a clean clone under ``--release``: SIGNOFF
       PASS for ``jet_finder`` (32 passed, final DEF 710183b5) and for
       ``jet_finder_eta20`` (31 passed, final DEF 1fb27e7b) in 71 minutes;
       make checks passed at both
     - +28.8, +13.4
     - 0
     - +6.6, +6.6
     - 0
     - 0
     - die 25,675 and 32,527 um2
     - `r20_release.rst`
   * - r20b
     - 07148f1, working tree (sources of c151400)
     - both levels through make, a whole sign-off each (31 and 30 passed,
       no ``--release``), ``make checks``, ``make power-by-unit`` and
       ``make equivalence-final``, all passed; synthesized netlists and final
       DEFs equal to r20's by md5; ``jet_finder_eta20`` has 2,636 hold cells
     - +28.8, +13.4
     - 0
     - +6.6, +6.6
     - 0
     - 0
     - 56.8% and 57.0% utilization
     - `r20_release.rst`
