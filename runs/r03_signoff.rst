===============================
r03: sign-off of the frozen RTL
===============================

The RTL frozen at c8dd0ac, with the outline fixed at the freeze, built from
the sources to GDS and the hand-off views by ``make final handoff picture``,
then one whole ``signoff run signoff/jet_finder.toml --record`` and
``make checks``. The sources are commit 369a688. Every check passed.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 432 s
   PASS  slack        45 of 45 items passed, 519 s
   PASS  drc          3 of 3 items passed, 1808 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 56345 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2021 s
   PASS  mutants      2 of 2 items passed, 2145 s
   SIGNOFF PASS jet_finder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossing fix of r02 held: with the bypass kept apart, case analysis closes
the path from ``rst_core_n`` in mode ``func``, and 521 crossings are listed
under five entries. Nothing else moved by more than a few picoseconds.

==============================  ==============  ==============
figure                          r02             r03
==============================  ==============  ==============
setup slack, func SS            +40.0 ps        +42.7 ps
hold slack, func FF             +8.3 ps         +3.2 ps
hold slack, worst               +2.3 ps         +3.2 ps
                                (shift FF)      (FF)
clock latency, clk_core SS      239 ps          248 ps
clock skew                      19.2 ps         17.8 ps
port skew                       10.0 ps         7.8 ps
placed cells                    51,658          51,773
cell area                       8,123 um2       8,109 um2
utilization, final              57.4%           57.5%
die                             25,756 um2      25,675 um2
power on the workload           43.4 mW         43.7 mW
static IR drop, worst rail      1.24%           1.23%
DRC, router violations          0, 0            0, 0
line and branch coverage        100%, 99.6%     100%, 100%
mutants, all and control        96.7%, 90%      100%, 90%
==============================  ==============  ==============

Power, IR drop and every SRAM timing arc rest on the generated SRAM views,
so those figures are estimates. The SRAM power is the 2.5 mW each that the
limits give.

The own checks passed on the final layout: the scan shift through all 16
chains (fifteen of 628 ``clk_core`` flops, one of 885 ``clk_fab`` flops, no
bit wrong), the four-state reset simulation of the synthesized and final
netlists (no output unknown after reset), SLVT 7.2% of 51,773 cells, 57.5%
utilization against the 53% start, the pass-bus pins each above their input
in bit order, and every sliced register within 1.134 um of its slot.

The clock tree of ``clk_core`` reaches its 9,424 registers between 255.3 and
277.6 ps at SS (mean 265.9 ps) and the SRAM clock pins 2.6 ps after the
registers' mean; ``clk_fab`` reaches its 890 registers between 195.6 and
205.5 ps.

Not judged or left as they are: the DRC deck samples 56 of the die's 280
windows, as the command does for a die of this size; markers in the 16 rules
that stock blocks also break are not judged; ASAP7 has no antenna rules. The
two surviving mutants hold the SRAM read enable on in ``bank_update``, which
only adds reads whose data no output uses, so no test at the ports can see
them. Hold at FF has 3.2 ps of slack, the thinnest margin of the design.

Each own check was seen to fail once on a bad input: the scan shift
simulation on a netlist whose clock gates have their test enable tied low
(15 chains fail), the reset simulation on a netlist with one pass-bus input
stuck at 1, the layout check on a DEF made all SLVT, on one without its SRAMs
and on one with two pass-bus pins swapped, the slice report on a DEF with one
read data register moved 14.5 um, and the floorplan check on a DEF with an
SRAM flipped and its halo removed. The flow's static IR estimate before
routing failed its own 3% bar on VSS (3.13%) while it used the timer's default
activity of 104 mW. It now reads the workload run on the clock-tree netlist,
with all 218,714 pins annotated, and gives 1.02% on VDD and 1.00% on VSS at
44.2 mW; without the dump the stage stops. The feed points of the sign-off
were moved by 0.135 um to the straps of the frozen outline, and the power and
ir checks were run again on them: 43.7 mW and 1.32% (9.2 mV).
