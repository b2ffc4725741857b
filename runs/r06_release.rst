======================
r06: release 1.0
======================

Run r06 is the release of ``jet_finder`` 1.0, from commit 1fcf7dc. It was run
from a fresh clone with no ``build/`` folder, by ``make signoff
SIGNOFF_FLAGS=--release``, which built the layout to GDS, the hand-off views
and the pictures (27.6 minutes at eight threads in all), ran the sign-off
under ``--release`` and then ``make checks``. Everything passed, and nothing
stands in ``signoff/pending``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      3 of 3 items passed, 984 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 20 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jet_finder: 31 passed; not applicable: frozen, antenna, levels

The layout is the one of r05: the final DEF and the synthesized netlist are
byte for byte those of the r05 sources, since the release changed only the
hand-off, the bench, the SRAM model's counters and the documents. Every
figure of the ``record`` check equals its value in ``runs/signoff.csv``.

What the release added
======================

**Hand-off by mode.** The hand-off SDC was the flow's merged constraints. Each
mode now has the constraints that sign-off reads for it, written against the
final layout without the port drivers, and a Liberty view at SS and FF
written from them in a session of its own.

**Models against flat timing.** ``make check-models`` times the block's
boundary twice in one context, as the final netlist with its parasitics and
as the model in a wrapper, and compares each input's setup and hold
requirement, each output's clock-to-output and each clock's insertion delay,
within the larger of 2% of the period and 5 ps. On the first views both
``func`` models missed on 68 figures: the writer leaves out false paths to
outputs (``scan_out``) and every path delay bound (the reset pins' 941 ps
bound, which ignores the clock latency). The ``func`` views now leave the
``scan_out`` drivers untimed and the reset pins' release without a late
check, and the check lists the reset pins' bound for the top, which the
integration notes give. In r06 all four views pass:

.. code-block:: text

   func_ss: 1153 ports, 18 constant; 4060 figures compared, ... worst difference -18.7 ps (clk_core insertion); 0 outside
   func_ff: 1153 ports, 18 constant; 4060 figures compared, ... worst difference -12.9 ps (clk_core insertion); 0 outside
   shift_ss: 1153 ports, 2 constant; 4196 figures compared, ... worst difference -18.7 ps (clk_core insertion); 0 outside
   shift_ff: 1153 ports, 2 constant; 4196 figures compared, ... worst difference -9.7 ps (clk_core insertion); 0 outside

The clock insertion at SS is the closest figure (18.7 ps of 18.8), because the
model's clock-tree arcs carry no derate.

**LEF abstract.** The layout tool's abstract obstructed every layer over the
whole die, the signal pins included. The hand-off abstract opens one M4 or M5
track pitch around each signal pin and obstructs M8 and M9 only where the
block's straps run. ``make check-lef`` compares it with the final DEF: 1,157
pins and 1,173 shapes equal, M1 to M7 covered outside the openings, VDD and
VSS on their nine M9 straps each.

**Pin order and slice reports.** ``make handoff`` writes the pass-bus pin
order from the final DEF, which the layout check now reads, and the slice
reports after the slice placement and on the final layout (worst 1.134 um).

**SRAM views in sign-off.** A ``[[rebuilt]]`` entry shows the committed LEF
and Liberty views equal to what their generator writes again.

**Faults at the release.** Six bad inputs are planted again in a copy of the
project under ``--release``, and each fails its own check with the message
given: a read data register moved 14.58 um (slice report), two pass-bus rows
of the pin order table swapped (layout check), the layout made all SLVT
(layout check), the clock gates' test enable tied low (scan shift), an
abstract pin moved 0.216 um (LEF check), and one model arc raised by 50 ps
(model comparison).

Further draws
=============

Mutants were drawn twice more with ``--only mutants --seed N`` (own
``--out``), on r05's bench first and again after the bench was improved:

=======  ======================  ======================
draw     before                  after
=======  ======================  ======================
default  30 of 30, 20 of 20      30 of 30, 20 of 20
seed 2   26 of 30, 17 of 20      29 of 30, 17 of 20
seed 3   25 of 30 (fails 85%),   29 of 30, 19 of 20
         18 of 20
=======  ======================  ======================

Fourteen survivors were worked through. Nine are now caught: the SRAM model
counts writes too and the bench compares them, a bus write can carry its
fewest wait states and a window to complete in, and new sections reach every
list merge path, a full queue over a core reset, the test-mode fabric reset
and commits at event boundaries. Five stay, each argued from the RTL to
change no port and no SRAM access, and none proved: two stuck-at-0 inputs of
the list merge (``jet_sorter.sv`` lines 237 and 238), which are nonzero only
when two entries would take one rank; a queue head refilled while bank 1 is
idle (``bank_router.sv`` line 122); an extra sorter step outside the scan
(``jet_sorter.sv`` line 61); the INPUT_DROPS counter's clock gate held on
(``counter_sync.sv`` line 57); and a full queue's issue skipped only in the
cut-off cycle, when no offer arrives (``bank_router.sv`` line 90).

While writing those cases the bench found a miss of the frozen RTL: an event
that a lane opens early at exactly cycle 458 keeps the set active before a
commit made in the event before it, where the specification applies the
committed set. At cycle 459 the same case passes. The run ``early_hold`` is
generated with the others, fails with 6 mismatches, and is listed in
``tests/known_misses.txt``; it stays out of the sign-off's bench until an ECO
changes the RTL.

The DRC deck was run on two more draws of windows with ``--only drc --seed
2`` and ``--seed 3``: 0 violations in each. The three draws of 56 windows
(the default one of r05 and r06, seeds 2 and 3) cover about 111 of the die's
280 windows, counted by each window's extent.

Power feed
==========

The flow's own IR analysis (``make ir-feed``) on this layout, with the
workload's activity on the final netlist and 2.5 mW for each SRAM, gives the
worst drop of each rail for the feeds that a chip might give it:

=============================  ==============  ==============
feed                           VDD             VSS
=============================  ==============  ==============
pads every 43.2 um (sign-off)  6.9 mV, 0.99%   8.6 mV, 1.23%
pads every 64.8 um             13.8 mV, 1.97%  11.7 mV, 1.67%
pads every 86.4 um             18.3 mV, 2.61%  24.6 mV, 3.51%
strap ends only                21.5 mV, 3.07%  20.1 mV, 2.87%
=============================  ==============  ==============

The study ran on the r05 layout, which r06 repeats exactly. The block needs a
pad of each net at least every 64.8 um, and the integration notes say so.
These figures rest on the SRAM power estimate.

Figures
=======

===============================  =====================================
figure                           r06
===============================  =====================================
setup slack, func SS             +38.2 ps
hold slack, func SS and FF       +17.2 ps, +8.3 ps
hold slack, worst                +6.1 ps (scan input, shift FF)
removal in shift, SS, TT, FF     +20.7, +13.2, +8.7 ps
clock latency, clk_core SS, FF   257 ps, 155 ps
clock skew, port skew            15.7 ps, 8.2 ps
placed cells, after synthesis    50,242, 41,192
utilization, die                 57.1%, 25,675 um2
power on the workload            43.7 mW
static IR drop, worst rail       1.31% (9.1 mV)
DRC, router violations           0, 0
line and branch coverage         100% (735), 100% (266)
mutants, all and control         30 of 30, 20 of 20
own checks                       all passed, with the four model checks
===============================  =====================================

Power, IR drop and every SRAM timing arc rest on the generated SRAM views, so
those figures are estimates. Not judged or left as they are: the DRC deck
samples 56 windows a draw; markers in the rules that stock blocks also break
are not judged; ASAP7 has no antenna rules; R18 and the ``early_hold`` miss
stand as listed.
