========================================
r02: first full pass to GDS and sign-off
========================================

The full design from synthesis through placement, clock trees, routing,
finishing and the ECO stage to a merged GDS, then one whole
``signoff run signoff/jet_finder.toml --record`` on it. The sources are
commit 20180f8; the layout was built from the RTL of d4bc5d0, which differs
from it only in documents and scripts.

The back end
============

Two trial runs of the back end on the r01 placement came first. Their
sign-off of slack, electrical and clocks failed on two lines:

.. code-block:: text

   fail port_buffers: 10 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel, ahb_htrans[1], scan_out[12], scan_out[14] and 5 more
   fail removal/shift/SS: -0.021809 ns (at least 0), rst_fab_n to u_fab_reset.stage2_q$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

Placement leaves a few ports on logic, so the clock-tree stage now buffers
every bare port. The shift mode times removal at the reset synchronizers'
clear pins from a tester release at the mean clock arrival, which the flow
constraints leave out with the reset ports' hold checks, so the ECO stage puts
a delay cell in front of each synchronizer's clear pins (finding R14). Both
lines then passed.

In the second trial run the clock tree of ``clk_core`` had 543 buffers; the spread of
register arrivals is 16.6 ps at SS, and the SRAM clock pins arrived 4.4 ps
after the registers' mean. Global routing left no overflow with layer
adjustments of 0.1 on M2 and M5 to M7, 0.2 on M3 and 0.15 on M4; the channel
between the SRAM rows runs at 105 to 110% before those settings. The router
left no DRC marker. Hold repair added 6,333 buffers there, about 12% of the
cells. Sign-off measured this pass's tree itself (skew below).

Sign-off
========

27 checks passed and one failed:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 587 s
           fail unlisted/func: 1067 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_sorter.step_b_q (clk_core).

Synthesis built the reset synchronizer's output, ``test_mode ? !pin : !stage2``,
as one OA222 cell together with the synchronizer output. Holding ``test_mode``
low makes no input of that cell constant on its own, so the timer keeps the
arc from the pin, and the raw reset reaches 1,067 registers around its
synchronizer in mode ``func``. Keeping only the selected reset as a net was
not enough. The fix keeps the bypass ``test_mode && !pin_n`` as a net of its
own, which case analysis makes constant (finding R13); r03 runs on it.

==============================  ==============================
figure                          r02
==============================  ==============================
setup slack, func SS            +40.0 ps
hold slack, worst (shift FF)    +2.3 ps
hold slack, func FF             +8.3 ps
clock skew, clk_core            19.2 ps
placed cells                    51,658
utilization, final              57.4%
die                             195.48 x 131.76 um, 25,756 um2
core                            191.16 x 127.44 um, 24,361 um2
power on the workload           43.4 mW (SRAMs 20.0 mW, estimate)
static IR drop, worst rail      1.24% (8.7 mV, estimate)
DRC                             0 (57,657 stock markers not judged)
router violations               0
wire length                     399,438 um
line and branch coverage        100% and 99.6%
mutants, all and control        96.7% and 90%
==============================  ==============================

The mutant check left three survivors. Two are the SRAM read enable held on
in ``bank_update``: extra reads whose data no output uses, which no port can
show. The third inverts the pin in the reset bypass, which shows only with
``test_mode`` high, and every bench run held it low, so a test-mode stretch
was added to the bench.

What closure does next, class by class: crossings by the RTL fix above;
hold at FF in mode shift has only 2.3 ps, so the hold margin of the repair
stays; the channel between the SRAM rows is one or two tracks from overflow,
so the placement density there is the first thing to watch if the logic
grows.
