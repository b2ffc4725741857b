========================================
r05: closure work in the frozen outline
========================================

Run r05 signs off commit 16aa888, which follows r04 with five changes inside
the outline frozen at c8dd0ac and with the RTL unchanged: the flow times the
reset pins' removal, the scan chains are rebalanced, the bench counts the SRAM
reads, and the SRAMs are clocked ahead of their registers in a taller channel.
The sources were taken through the whole flow by ``make final handoff
picture`` (2.4 minutes at eight threads), then one whole ``signoff run
signoff/jet_finder.toml --record`` on a clean checkout of 16aa888 (20 minutes
at ``-j 8``) and ``make checks``. Every check passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 240 s
   PASS  gatesim      22 of 22 items passed, 845 s
   PASS  mutants      3 of 3 items passed, 994 s
           note: no mutant inside sram_1r1w_128x64: the simulation model of the SRAM macro, ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS jet_finder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals now hold the outline too: ``die_area_um2`` is 25,675 against at
most 25,676.

Reset removal in the flow
=========================

Sign-off's mode ``shift`` releases each reset pin at the mean clock arrival and
checks removal at the two reset synchronizers. The flow constraints took every
hold check off the reset pins, so the flow never saw that check, and r04
needed an ECO stage that put a delay cell on each synchronizer's RESETN pin.
Timed in the flow with the new constraints, the r04 layout as routed misses
removal at ``u_fab_reset`` by 30.9 ps at FF. The false path now stands in the
functional mode's constraints alone, and the flow repairs removal with the
other hold checks. A ``--only slack`` run on the layout as routed
(``FINAL_STAGE = 12_finish``) passed in both modes before the channel work
(removal in shift +25.3 ps at FF), and r05 itself hands off the finished
layout as routed, with removal in shift at +20.7, +13.2 and +8.7 ps at SS, TT
and FF. The ECO stage stays in the flow (``make eco``, handed off with
``FINAL_STAGE=13_eco``) for later changes, and its edit file holds no edit.
Run on r05's finished layout it took 17 s, touched no net, left no DRC
violation and left the flow's timing as it was (setup +31.4 ps at SS in the
flow's own extraction).

Scan chains
===========

The stitch gives ``clk_fab`` two chains and ``clk_core`` fourteen, each clock's
flops shared out equally in bands. The scan shift through every chain passed
on the final netlist:

.. code-block:: text

   scan_chains:     0  clk_core      673  inverted
   ...
   scan_chains:    13  clk_core      673  inverted
   scan_chains:    14  clk_fab       442  same
   scan_chains:    15  clk_fab       443  inverted
   scan_chains: 10307 of 10307 scan flops on 16 chains

The longest chain falls from 885 to 673 flops, 24% less shift time.

SRAM reads
==========

The model now gives each bank's reads in every event (128 scan reads and one
for each written track, and 128 for the clear after a core reset), the SRAM
model counts each instance's reads, and every bench run compares them at each
event start, after each core reset and at the end. The two read enable
mutants of ``bank_update`` that survived every earlier draw fail all 11 runs
now. The mutant check keeps the SRAM model whole, as the model of a hard
macro, which takes two mutants of the model out of the draw and brings in two
others elsewhere, both caught.

Routing in the channel
======================

The route stage now routes once with every net skipped, to learn what the
straps, macro obstructions and pins take of each gcell, and then reports the
channel after the real global route and its repair. On the r04 clock-tree
database the same stage gives the first table; r05 gives the second. "Of aim"
is the wires against the free tracks less the layer adjustment, and the last
column counts the gcells whose wires reach that aim. The channel grew from
6,556 to 7,450 gcells.

========  ===========  ========  =========  ===========  ========  =========
layer     r04 blocked  r04 aim   r04 full   r05 blocked  r05 aim   r05 full
========  ===========  ========  =========  ===========  ========  =========
M2 (h)    47%          35.2%     226        47%          30.3%     98
M3 (v)    32%          44.6%     130        32%          41.1%     51
M4 (h)    22%          62.9%     1,124      23%          58.6%     769
M5 (v)    29%          21.6%     2          31%          20.3%     1
M6 (h)    37%          49.3%     291        39%          45.8%     47
M7 (v)    25%          22.1%     0          25%          19.9%     0
========  ===========  ========  =========  ===========  ========  =========

The router's own tightest area moved from the channel, at 111% of what
detailed routing can fill with 0.5% of the die above 100%, to the north of the
north row at 101% with none of the die above 100%.

.. image:: r05_congestion_r04.png
   :width: 480

.. image:: r05_congestion.png
   :width: 480

The pictures show r04 and r05, one panel a layer, M2 and M3 in the top row,
M4 and M5 in the middle and M6 and M7 at the bottom, with the SRAMs grey and
the channel outlined. The hot gcells sit on the horizontal layers over the
middle of each eta group. The route guides in the channel point to what fills
them: nets of the sliced registers take 23,000 to 36,000 gcells on each of
M2, M3 and M4, where the SRAM pins' nets take 2,400 to 6,400, the clock 1,100
to 5,400, and the pass bus 5,600 on M7 and 2,400 on M5, where the channel is
least used. Each bank's lane select gathers 64 read bits into one 16-bit adder
and spreads its sum back over 64 write bits, so these wires run along the
channel. In r04 the channel also held 2,185 hold buffers, about half of them on
the SRAM inputs (1,124 in the whole block): the SRAMs were clocked with their
registers, and their 37 ps hold time at FF needed about two buffers on each
data pin.

Two causes were fixed. Each SRAM now has a clock buffer of its own beside the
driver of the tree net two levels above its nearest leaf. In the flow's clock
report of the routed layout the SRAMs are clocked 24.5 ps ahead of the mean
register at FF and 39.4 ps at SS, where r04 had them 3.0 and 3.5 ps behind. The channel is sized for a 30% share of sliced registers, 45 rows
in place of 38. The hold buffers in the channel fell to 761, and in the whole
block from 6,864 to 5,250. Sign-off setup stayed within a picosecond of r04,
and every sliced register stayed within 1.134 um of its slot. A first buffer
placed beside each SRAM, on the same tree net, loaded that net: the 192
register leaves below the loaded nets arrived 14 ps later on average than the
other 115, the register spread at SS grew from 13 to 25 ps, and sign-off
setup fell to +36.0 ps. The buffer now stands beside the upper driver.

Two causes remain. The power grid takes a fixed share of each layer (47% of
M2's tracks by the rails, 37% to 39% of M6's by the straps over the channel):
a sparser grid there would cost IR margin over the densest logic of the block
and was not tried. The lane select's horizontal wires come from the
architecture of the update loop, and the slices already put each register in
its pin's column.

Figures
=======

===============================  ==================  ====================
figure                           r04                 r05
===============================  ==================  ====================
setup slack, func SS             +38.9 ps            +38.2 ps
hold slack, func SS              +19.6 ps            +17.2 ps
hold slack, func FF              +6.8 ps             +8.3 ps
hold slack, worst                +4.8 ps (removal,   +6.1 ps (scan input,
                                 shift FF)           shift FF)
removal, shift FF                +4.8 ps after the   +8.7 ps as routed
                                 ECO stage
clock latency, clk_core SS       261 ps              257 ps
clock skew                       13.7 ps             15.7 ps
port skew                        7.0 ps              8.2 ps
SRAM clock less register mean,   +3.0 ps             -24.5 ps
clk_core FF (flow report)
scan chains                      13 x 628, 2 x 629,  14 x 673 clk_core,
                                 1 x 885 clk_fab     442 and 443 clk_fab
channel M4 gcells at aim         1,124               769
channel M6 gcells at aim         291                 47
hold buffers, all and channel    6,864 and 2,185     5,250 and 761
cells after synthesis            41,192              41,192
placed cells                     51,801              50,242
cell area                        8,129 um2           7,995 um2
utilization, final               57.6%               57.1%
die                              25,675 um2          25,675 um2
power on the workload            43.6 mW             43.7 mW
static IR drop, worst rail       1.31%               1.31%
IR before routing, VDD and VSS   0.96%, 1.02%        0.99%, 1.22%
DRC, router violations           0, 0                0, 0
SLVT share                       4.4%                4.7%
slice distance, worst            1.134 um            1.134 um
line and branch coverage         100%, 100%          100%, 100%
mutants, all and control         30 of 30,           30 of 30,
                                 18 of 20            20 of 20
===============================  ==================  ====================

Power, IR drop and every SRAM timing arc rest on the generated SRAM views, so
those figures are estimates. The r04 hold buffer counts and channel figures
come from the r04 sources built again in this run's session, whose flow is
deterministic at a fixed thread count; the r04 removal miss is the flow's own
timing of that layout, not a sign-off run. The IR before routing is ``make
ir`` on the clock-tree netlist with the workload's activity (44.2 mW). The
own checks passed on the final layout: the scan shift through all 16 chains,
the four-state reset simulation of the synthesized and final netlists, SLVT
4.7% of 50,242 cells, 57.1% utilization, the pass-bus pin order, and the
slice report.

Not judged or left as they are: the DRC deck samples the die's windows as
the sign-off command does for a die of this size; markers in the rules that
stock blocks also break are not judged; ASAP7 has no antenna rules. The
sorted comparison of the read counts would not see a read moved between two
banks in one window. R18 has no test.
