====================================
r01: trial netlist through placement
====================================

The first synthesis of the full design at 16 eta bins, placed on the designed
floorplan at the real clock. It decided the eta-bin count and the outline.

Size
====

Synthesis at SS gave 41,844 cells, 41,836 of them standard cells and eight
SRAMs, in 6,398 um2 of standard cells and 5,791 um2 of SRAM (estimate), with
10,231 flops. By unit:

==================  ======  ========  =====
unit                cells   um2       flops
==================  ======  ========  =====
u_sorter            10,473  1,530.3   1,564
u_scan              7,714   1,152.8   1,761
u_met               5,998   831.7     765
g_bank (x8)         5,044   885.1     2,216
u_router            3,079   513.4     841
u_config            1,674   345.9     976
u_counters          1,502   245.6     582
u_ahb               1,394   218.2     367
u_pass              1,156   241.5     770
u_cordic            1,058   136.4     73
u_binner_0 and _1   964     151.5     200
u_formatter         419     64.1      71
u_sequencer         147     22.1      41
==================  ======  ========  =====

Placed, the design holds 43,612 cells plus 2,392 taps and end caps, before the
clock tree and hold repair add their buffers. At 20 eta bins the banks, the
row datapath and the scan grow by a quarter and the placed count would pass
55,000; at 12 it would fall near 38,000. 16 eta bins is therefore the count
nearest 50,000 placed cells, and the design stays at 16.

Floorplan
=========

The core came out at 191.3 x 127.4 um (aspect 1.501), sized for 53.0% from
6,398 um2 of cells, 745 um2 of scan-flop growth and 5,791 um2 of SRAM. The
SRAMs sit in two rows of four with their pins facing a channel, and the slice
placement put every listed register within 1.13 um of its slot:

==============  =====  ==========  =========
group           count  worst (um)  mean (um)
==============  =====  ==========  =========
read_data_q     512    1.134       0.037
write_data_q    512    1.080       0.022
sum_q           128    0.972       0.022
sum_d1_q        128    1.080       0.035
sum_d2_q        128    0.756       0.018
row_q           256    1.134       0.041
pass stage 1    384    0.702       0.010
pass stage 2    384    0.810       0.011
==============  =====  ==========  =========

Sixteen chains were stitched: fifteen of 622 to 628 ``clk_core`` flops and
one of 885 ``clk_fab`` flops. The floorplan check passed all 58 items.

Timing
======

Synthesis estimated a worst slack of -66 ps on its own wire model, on the
MET multiply (``u_met.g_lane[1].sin_a_q`` to ``sin_low_q``), the CORDIC step
count fanout and the scan's jet sums. After placement and repair at SS, with
ideal clocks, 5% OCV derate and 28 ps uncertainty, the worst slack is +49.6 ps
and no endpoint fails, so no RTL change was needed for the 47 ps target. The
worst paths:

==========================================================  =======
path                                                        slack
==========================================================  =======
``u_sorter.pair_sum_a_q[42]`` to ``step_sum_b_q[22]`` (HT)  +49.6
``u_met.g_lane[1].pt_a_q[0]`` to ``sin_low_q[21]``          +58.5
``u_scan`` cluster sums                                     +61.3
``u_counters`` increment adders                             +61.9
``u_cordic`` iteration                                      +62.7
==========================================================  =======

The global-route estimate left no overflow, with 16% of the tracks used and
one spot in the channel at 112% of what detailed routing can fill. SLVT cells
are 4.5% of all cells. The static IR estimate before routing, with the
timer's default activity and the grid fed over all its M9 pins, is 1.42% on
VDD and 1.37% on VSS.

Not run here: the clock tree, hold, routing and sign-off. The picture is
``r01_placed.png``.
