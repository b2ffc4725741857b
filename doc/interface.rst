=====================
jet_finder interface
=====================

This is what you see at the ports and registers of ``jet_finder``. The
behaviour behind it is in *jet_finder design specification*. Cycle numbers
count from an event's cycle 0, the first cycle in which either lane shows a
start at its pins. All inputs are sampled at the rising edge of their clock.

Ports
=====

===================  =====  ====  =========  ======  ========================================================
port                 dir    bits  clock      edge    function
===================  =====  ====  =========  ======  ========================================================
clk_core             in     1                west    core clock, 833 ps
rst_core_n           in     1     async      west    core reset, active low
track0_data          in     96    clk_core   west    lane 0 track word
track0_valid         in     1     clk_core   west    lane 0 word valid
track0_start         in     1     clk_core   west    lane 0 start of event (with valid)
track1_data          in     96    clk_core   west    lane 1 track word
track1_valid         in     1     clk_core   west    lane 1 word valid
track1_start         in     1     clk_core   west    lane 1 start of event (with valid)
result_data          out    64    clk_core   east    result word, zero when not valid
result_valid         out    1     clk_core   east    result word valid
pass_in_data         in     384   clk_core   south   pass bus input
pass_in_valid        in     1     clk_core   south   pass bus input valid
pass_out_data        out    384   clk_core   north   pass bus output, bit i above input i
pass_out_valid       out    1     clk_core   north   pass bus output valid
clk_fab              in     1                east    fabric clock, 2 ns
rst_fab_n            in     1     async      east    fabric reset, active low
ahb_hsel             in     1     clk_fab    east    AHB select
ahb_haddr            in     12    clk_fab    east    AHB address (bits 1:0 ignored)
ahb_htrans           in     2     clk_fab    east    AHB transfer type
ahb_hwrite           in     1     clk_fab    east    AHB write
ahb_hsize            in     3     clk_fab    east    AHB size (ignored, every access is a word)
ahb_hwdata           in     32    clk_fab    east    AHB write data
ahb_hready           in     1     clk_fab    east    AHB bus ready
ahb_hrdata           out    32    clk_fab    east    AHB read data, zero outside a read's data phase
ahb_hreadyout        out    1     clk_fab    east    AHB ready out
ahb_hresp            out    1     clk_fab    east    AHB response, always OKAY (0)
scan_en              in     1     both       east    scan shift enable
test_mode            in     1     both       east    test mode, resets follow their pins
scan_in              in     16    both       east    scan chain inputs, 13:0 clk_core, 15:14 clk_fab
scan_out             out    16    both       east    scan chain outputs, 13:0 clk_core, 15:14 clk_fab
===================  =====  ====  =========  ======  ========================================================

The track word fields are in *jet_finder design specification*, section
"Track word".

Register map
============

Every register is 32 bits wide. Bits outside a field read zero and are not
written. Writes of any size write the whole register from ``ahb_hwdata``.
Unmapped addresses read zero and ignore writes. Every response is OKAY.

=============  ==================  =====  =====================  ==========================
address        name                acc.   field                  reset value
=============  ==================  =====  =====================  ==========================
0x000          ID                  R      [31:0]                 ``0x4A46_0100 + ETA_BINS``
0x004          STATUS              R      [0] transfer open,     0
                                          [1] core in reset
0x008          COMMIT              W      any value sends the    reads 0
                                          set to the core
0x010          PT_MIN              RW     [15:0]                 0x0008
0x014          QUALITY             RW     [3:0] STUB_MIN,        0x00C4
                                          [7:4] CHI2_MAX
0x018          SEED_MIN            RW     [15:0]                 0x0010
0x01C          JET_MIN             RW     [15:0]                 0x0028
0x020 + 4i     Z_BOUND[i], i<7     RW     [11:0]                 ``512 * (i + 1)``
0x040 + 4i     ETA_BOUND[i],       RW     [11:0]                 ``floor(4096 * (i + 1) /
               i < ETA_BINS - 1                                  ETA_BINS)``
0x100          EVENT_COUNT         R      [31:0]                 0
0x104          TRACK_COUNT         R      [31:0]                 0
0x108          INPUT_DROPS         R      [31:0]                 0
0x10C          QUEUE_DROPS         R      [31:0]                 0
0x110          CUTOFF_DROPS        R      [31:0]                 0
0x114          REFUSED_STARTS      R      [31:0]                 0
=============  ==================  =====  =====================  ==========================

STATUS bit 1 is set while the core logic is in reset and for 16 core cycles
after it, stretched so that a fabric sample cannot miss a short core reset
while ``clk_fab`` runs with a period of at most 15 ``clk_core`` periods, plus
the two fabric cycles of its synchronizer.

PT_MIN to ETA_BOUND are the configuration registers. A write changes only
the register, which reads back the new value at once. A write of any value to
COMMIT sends all of them to the core as one set. STATUS bit 0 is set from the
commit until the core has taken the set and the handshake has closed, and
reads 0 while the core is in reset. After a fabric reset with a transfer
open it reads 1 until that transfer has closed. ``JET_MIN`` is compared with the 20-bit jet pT,
zero-extended.

AHB-Lite timing
---------------

An address phase is taken at a rising edge of ``clk_fab`` with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. Its data phase is the next cycle,
extended while ``ahb_hreadyout`` is low. A read returns its data in the cycle
in which ``ahb_hreadyout`` is high. A write takes ``ahb_hwdata`` in that cycle.
Reads and register writes never wait, except after a fabric reset as below.
A write of COMMIT waits while an earlier transfer is open.

Reset timing
------------

The logic of each domain is in reset at every rising edge while its reset pin
is low and at the first two rising edges after the pin rises. The third rising
edge after the pin rises is the first normal edge. With ``test_mode`` high the
logic follows the pin at once. Change ``test_mode`` only while both reset pins
are low, or while both pins are high and the logic of both domains is out of
reset, so that the change puts no domain into or out of reset. Outputs are held as below within one cycle of
the pin falling.

===========================  ==================================================
state                        outputs
===========================  ==================================================
core logic in reset          ``result_valid`` low, ``result_data`` zero,
                             ``pass_out_valid`` low, ``pass_out_data`` still
                             the input two cycles earlier
core bank clear (128 cycles  outputs idle, and the first input word judged is
from the first normal edge)  the one at the pins in the cycle that begins with
                             the 128th rising edge, counting the first normal
                             edge as the first. Words of earlier cycles are
                             ignored and not counted
fabric pin low               ``ahb_hreadyout`` high at once (the pin sets
                             its register), ``ahb_hresp`` OKAY,
                             ``ahb_hrdata`` zero; a transfer that waits when
                             the pin falls ends at the next edge with nothing
                             written or committed, also where the pin rises
                             again before that edge
fabric logic in reset after  a taken address phase is held with
the pin rises                ``ahb_hreadyout`` low until the first normal edge,
                             then completed normally. If the pin falls again
                             first, the transfer is dropped and the outputs
                             are those of the pin low from the next edge
===========================  ==================================================

Collisions and order
====================

Where two requests can meet on one address or resource, the outcome is as
follows.

=====================================  ========================================
case                                   outcome
=====================================  ========================================
both lanes valid in one cycle          lane 0 is judged first, for the start,
                                       the 256-track limit and the counters
both lanes start in one cycle          both join the new event
second lane starts in cycles 1 to A    it joins; its earlier words are dropped
                                       and counted
start on a joined lane, or after A,    refused and counted; that lane drops
before cycle 478, except as below      its words until the event closes
start on a lane that has not joined,   closes the event and opens the next,
in cycles 458 to 477                   and a start on the other lane in the
                                       same cycle joins the new event, also
                                       on a lane that had joined the event
                                       that closes
valid word with no open event          dropped and counted
both lanes into one bank in one cycle  lane 0's offer enters first; if one
                                       entry is free, lane 1's is dropped and
                                       counted in QUEUE_DROPS
both lanes to one word, or one lane    both are written; the cell gets the
of one word, in one cycle              saturated sum, whatever the order
updates of one {address, lane} 1 to 3  forwarded; every update lands, and the
cycles apart                           cell gets the saturated sum
scan against update                    cannot meet: the last write lands by
                                       cycle 160, the scan starts at 161
configuration register write           completes at once; the core's set is
                                       unchanged until a commit
commit while a transfer is open        waits with HREADYOUT low, then takes
                                       the registers and opens the next
                                       transfer
commit during an event                 the event keeps its set; the new set
                                       applies from the first event that opens
                                       after the core loads it
commit with no events                  the core loads it into its pending
                                       copy; the next event uses it
register write or commit while the     completes without waiting for the core
core is in reset                       (a commit waits a few fabric cycles for
                                       a cancelled handshake); the last
                                       committed set is sent when the core
                                       leaves reset
commit open when the core reset        the request is cancelled and the set
begins                                 is sent again when the core leaves
                                       reset
fabric reset with a transfer open      a commit whose request has not risen
                                       is dropped; a request that is up stays
                                       up, and the core takes its whole set;
                                       a commit after the reset waits until
                                       that handshake has closed
counter read while it counts           returns a snapshot 3 to 20 fabric
                                       cycles old, and an exact count once
                                       the core has been idle for 64 fabric
                                       cycles, except as in the next row
counter read while the core is in      returns zero without waiting
reset, or before the first snapshot
after a core or a fabric reset
core reset while a counter snapshot    the core keeps the snapshot until the
is in flight                           fabric has loaded it, so a read returns
                                       a count taken before the reset, or
                                       zero as in the row above
core reset in mid-event                the event is dropped and gives no
                                       result words; counters clear
core load of a committed set in the    the event gets the new set; an event
cycle that an event opens              that opens a cycle earlier keeps the
                                       old one, early openings from cycle
                                       458 included
fabric reset in mid-traffic            registers return to defaults; the core
                                       keeps its set; the core's events go on
first cycle after the core reset ends  input words are ignored (bank clear);
                                       counter reads return zero; the core
                                       holds the defaults until the last
                                       committed set arrives
first cycle after the fabric reset     the transfer is held with wait states
ends                                   and then completed normally
=====================================  ========================================

Integration notes
=================

The block is handed over as the files below, written by ``make handoff`` into
``build/jet_finder/handoff/`` from the signed-off layout. The figures in these
notes come from run r19a, the record run of the layouts of releases 2.3
and 3.1, except where another run is named.

Speed grade
-----------

Release 2.3 is the 1.2 GHz part. It takes release 2.2's place with the same
cycle counts, outline, pins and pin order, and new timing views (see
"Clocks").
Release 1.3 (commit c96cc25, ``make release-1.3``) is the 1.0625 GHz part,
with the same cycle counts, outline, pins and pin order, so either drops into
the same place of the chip's floorplan. It has the function of release 2.2,
without the three reset mends of release 2.3.

======================================  ==============  ==================
figure                                  release 2.3     release 1.3
======================================  ==============  ==================
``clk_core`` period                     833 ps          941 ps
event interval, 478 cycles              398.2 ns        449.8 ns
first result word after the first       440 cycles,     440 cycles,
track word                              366.5 ns        414.0 ns
last result word                        457 cycles,     457 cycles,
                                        380.7 ns        430.0 ns
pass bus, 2 cycles                      1.67 ns         1.88 ns
chips that share the trigger            16              18
======================================  ==============  ==================

The event interval at 833 ps fits in sixteen bunch crossings of 25 ns
(400 ns). ``clk_fab`` stays at 2 ns in both parts.

Hand-off files
--------------

=================================  ===============================================
file                               use
=================================  ===============================================
``jet_finder.gds``                 layout with the kit's cells merged; each SRAM
                                   is an empty cell of its name
``jet_finder.lef``                 abstract for placement and routing at the top
``jet_finder.v``                   final netlist, without fill and tap cells
``jet_finder.spef``                parasitics of the final layout as sign-off
                                   extracts them, for flat timing at the top
``jet_finder_func.sdc``            constraints of mode ``func``, as sign-off reads
                                   them, without port drivers
``jet_finder_shift.sdc``           the same for mode ``shift``
``jet_finder_func_ss.lib``         timing model, mode ``func``, SS; also ``_ff``
``jet_finder_shift_ss.lib``        timing model, mode ``shift``, SS; also ``_ff``
``jet_finder_pass_pins.csv``       pass-bus pin order of the final layout
``jet_finder_slice_placed.rpt``    slice report after the slice placement
``jet_finder_slice_final.rpt``     slice report on the final layout
=================================  ===============================================

Each constraint file writes the port budgets against a register clock pin of
this layout that stands at the mean clock arrival (``-reference_pin``), so it
reads as written on the block's netlist. Each model was written in a session
of its own from its mode's constraints and the hand-off parasitics, which
are sign-off's own extraction of the final layout. In run r17 the flow's
extraction, which the stages use, put the derivative's FF hold arcs on the
AHB inputs up to 8.8 ps lower, and its clock-to-output arcs up to 6 ps
apart. Take the
mode's own model: the ``func`` model has no scan arcs, and the ``shift`` model
holds ``scan_en`` and ``test_mode`` high.

The model writer leaves out false paths to outputs and every path delay
bound, so each view is written to carry them where it can, and the top
applies the rest:

====================================  ============================================
exception of the constraints          at the top
====================================  ============================================
``func``: false path to ``scan_out``  carried: the ``func`` views have no
                                      ``scan_out`` arcs
``func``: hold false path from        carried: the views have no hold arcs on
``rst_core_n`` and ``rst_fab_n``      those pins
``func``: 833 ps path delay bound     not carried, since it ignores the clock
from ``rst_core_n`` and               latency: the views leave the release without
``rst_fab_n``, clock latency ignored  a late check, and the top must deliver each
                                      pin within the bound below
both modes: path delay bounds and     inside the block only; nothing to apply
hold false paths between
``clk_core`` and ``clk_fab``
``func``: ``rst_fab_n`` to            not carried: the views have no arc from
``ahb_hreadyout`` through the ready   ``rst_fab_n`` to ``ahb_hreadyout``, whose
register's set pin                    fall the block meets within the 833 ps
                                      bound, and the top needs it only while the
                                      fabric is in reset
====================================  ============================================

The reset pins' bound, as the latest arrival at the pin from the top's
launching edge with the clock latency left out, is 612.7 ps (release) and
611.6 ps (assertion) for ``rst_core_n`` and 681.4 and 663.8 ps for
``rst_fab_n`` at SS, and 715.0, 713.2, 751.4 and 744.6 ps at FF.
``make check-models`` compares each view with flat timing of the final
netlist and its parasitics, port by port, within the larger of 2% of the
period and 5 ps (16.7 ps for ``clk_core`` at 833 ps). All four views were
within it in run r19a. In ``func`` the largest difference is the
``clk_fab`` insertion delay at SS (-9.2 ps, against 40 ps), whose clock-tree
arcs carry no derate, and the ``clk_core`` insertion differs by -5.3 ps at
SS and -4.9 ps at FF (against 16.7 ps). The views' delay arcs are written
without the 5% derate, so the top must apply it to the block's instance.

Pins
----

Signal pins lie on the die edge, on M4 on the west and east sides and on M5 on
the south and north sides. The table lists each side's pins in order of
rising coordinate (south to north, or west to east).

=====  =====  ======  ==============  ============  =================================================
side   layer  pins    span (um)       pitch (um)    order
=====  =====  ======  ==============  ============  =================================================
west   M4     198     y 6.44-125.05   0.576-0.624   ``track0_data[0:95]``, ``track0_valid``,
                                                    ``track0_start``, ``rst_core_n``, ``clk_core``,
                                                    ``track1_start``, ``track1_valid``,
                                                    ``track1_data[0:95]``
east   M4     187     y 6.49-125.00   0.624-0.672   ``result_data[0:63]``, ``result_valid``,
                                                    ``clk_fab``, ``rst_fab_n``, the AHB pins,
                                                    ``scan_en``, ``test_mode``, ``scan_in[0:15]``,
                                                    ``scan_out[0:15]``
south  M5     385     x 6.40-188.84   0.432-0.480   ``pass_in_data[0:383]``, ``pass_in_valid``
north  M5     385     x 6.40-188.84   0.432-0.480   ``pass_out_data[0:383]``, ``pass_out_valid``
=====  =====  ======  ==============  ============  =================================================

Each pass-bus output stands straight above its input, at the same x, so that
the stage before the block and the stage after it line up in columns.
``jet_finder_pass_pins.csv`` gives every bit's input and output pin, layer and
x position, read from the final layout. The AHB pins follow the order of the
port table above, each bus from bit 0 up.

Clocks
------

============  =====  ==================  ==========================
clock pin     side   insertion, SS, FF   port register skew, SS, FF
============  =====  ==================  ==========================
``clk_core``  west   266 ps, 158 ps      36.0 ps, 19.7 ps
``clk_fab``   east   201 ps, 119 ps      4.3 ps, 4.2 ps
============  =====  ==================  ==========================

The insertion delay is the mean clock arrival at the block's registers, which
is also the edge that the constraints' port budgets count from. Release 2.3's
``clk_core`` insertion is 1 ps longer (SS) and 2 ps shorter (FF) than release
2.2's, and ``clk_fab``'s 5 and 1 ps longer, so a top balanced to release 2.2's
views must take the new ones. The pass bus's first stage is clocked up to
36 ps (SS) and 20 ps (FF) before the mean, which is the port register skew
above. The 86 spare flops are sinks of the ``clk_core`` tree. The SRAMs are
clocked about 45 ps (SS) and 24 ps (FF) ahead of the registers, inside the
block. *jet_finder design specification*, section "Clock trees", describes
the trees.

Routing over the block
----------------------

The block routes signals on M1 to M7 and its supply grid on M8 and M9. The top
must route nothing over the block on M1 to M7, which the abstract obstructs
outside one track pitch around each signal pin. On M8 and M9 the top may
route between the block's straps, which the abstract obstructs:

* M8: horizontal straps 1.6 um wide, VSS from y = 5.36 + 21.6j um
  (x = 3.888 to 188.032 um) and VDD from y = 8.56 + 21.6j um (x = 4.912 to
  189.056 um), lower edges given, j = 0 to 5;
* M9: the supply pins, vertical straps 1.6 um wide from y = 2.151 to
  129.339 um, VDD centred at x = 11.36 + 21.6i um and VSS at
  x = 8.16 + 21.6i um, i = 0 to 8.

Power
-----

On the bench's workload at TT and 833 ps the block draws 38.3 mW, of which
22.6 mW is the fixed estimate of 2.83 mW for each SRAM (sign-off's figure, an
estimate). Its own cells draw 15.7 mW: 6.7 mW in registers, 5.0 mW in the
clock network with its gates and 3.9 mW in other logic, leakage (0.1 mW)
included. An event takes 15.3 nJ, 6.2 nJ of it in the block's own cells.
Release 2.2 drew 38.3 mW as well, and release 1.3 draws 34.3 mW at 941 ps
with 2.5 mW for each SRAM, 15.4 nJ an event. Most register clocks are gated,
so the power follows the traffic: the update pipelines work only while
tracks arrive and the scan pipelines only during the scan.

VDD and VSS are the M9 straps above, each a pin of its net. Feed the block
through bumps over its core. Place a 16 um pad of each net no farther than
43.2 um from the next in both directions, centred on an M9 strap of that net.
Release 1.3 allowed 64.8 um, which leaves too little margin at 833 ps. The
straps of each net repeat every 21.6 um, so the pad
pitch must be a multiple of 21.6 um. Sign-off feeds each net every 43.2 um,
with the VDD pads centred at x = 11.36 + 43.2i um and y = 11.745 + 43.2j um
and the VSS pads at x = 29.76 + 43.2i um and y = 33.345 + 43.2j um in die
coordinates, at three points under each pad. Wider feeds leave too little
margin, as the table shows.

=============================  ==============  ==============
feed                           VDD             VSS
=============================  ==============  ==============
pads every 43.2 um (sign-off)  7.6 mV, 1.08%   5.9 mV, 0.85%
pads every 64.8 um             13.6 mV, 1.94%  10.3 mV, 1.47%
pads every 86.4 um             17.5 mV, 2.50%  23.3 mV, 3.33%
strap ends only                19.9 mV, 2.84%  18.2 mV, 2.60%
=============================  ==============  ==============

The table gives the worst static drop of each rail on the final layout at
the typical corner (0.7 V), from the flow's own analysis (``make ir-feed``)
with the switching activity of the bench's workload at 833 ps on the final
netlist and 2.83 mW for each SRAM, so it is an estimate. Each pad grid starts at the
sign-off's south-west pad of its net and steps by its pitch in both
directions. The strap-end feed has one point at each end of every M9 strap,
on the core's south and north edges. The worst drop lies at clock buffers
half-way up the die and at the east edge. At the sign-off feed this analysis
reads about a sixth below the sign-off's own (1.08% against 1.28%), since it
takes the wires from placement estimates, so the margins are smaller than the
table shows. The 86.4 um feed goes over the 3% limit on VSS, and the
strap-end feed comes close to it on VDD.

SRAM black box
--------------

The eight ``sram_1r1w_128x64`` SRAMs are black boxes. Their LEF and Liberty
views are written by the project's generator (``scripts/sram_views.py``) from
the kit's 128x64 abstract, so every SRAM timing arc, the SRAM power and all
figures that rest on them are estimates. The hand-off GDS holds an empty cell
of that name at each SRAM, and LVS checked the block at the SRAM pins.

Chip integration must supply the real memory: its GDS, to fill the empty
cells, and its LEF, Liberty at SS, TT and FF, simulation model and supply
current. The floorplan relies on the abstract's size (40.014 x 18.090 um) and
on its pins, all on one long edge on M3 in bit order, each data input beside
its data output. When the real views arrive, put them in ``views/`` and run
``make signoff`` again, which takes the layout through the whole flow and
sign-off again. A real LEF with other pin places moves the slice slots and
the channel, and a real hold time other than the estimate's 37 ps at FF
changes the hold buffers on the SRAM inputs and the SRAMs' clock advance.
The IR analysis assumes 2.83 mW for each SRAM, the requirements' 2.5 mW at
1.0625 GHz scaled with the clock to 833 ps.

Scan
----

=========  =========  ======  =====================================
chain      clock      flops   ``scan_out`` against the bit shifted in
=========  =========  ======  =====================================
0, 2, 5,   clk_core   673     inverted
8, 11
1, 3, 4,   clk_core   674     same
6, 7, 9,
10, 12,
13
14         clk_fab    441     inverted
15         clk_fab    442     same
=========  =========  ======  =====================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. For shift, hold
``test_mode`` and ``scan_en`` high and run both clocks at up to 100 MHz; the
scan ports' budgets are 3 ns in and out of the 10 ns period. The SDFH scan
flops have only an inverted output, so each flop holds the inverse of the one
before it. Every clock gate, those that synthesis inferred included, passes
the clock while ``scan_en`` is high. With
``test_mode`` high each reset synchronizer passes its pin straight through,
so the tester holds the resets with the pins.

Metal-only ECOs
---------------

The block carries 43 clusters of spare cells in its base layers, so that a
late fix can be made in the metal layers alone (*jet_finder design
specification*, "Spare cells"). The table of spares, with each cell's name,
kind, place and cluster, is ``build/jet_finder/layout/spare_cells.tsv``, and
``make spare-cells`` writes the report and the picture of the clusters over
the units. A fix can use these cells:

===============================================  ============  ==========
kind                                             a cluster     the block
===============================================  ============  ==========
INVx2, BUFx2                                     2 each        86 each
NAND2x1, NOR2x1                                  4 each        172 each
AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1,        1 each        43 each
OAI22x1, XOR2x2, XNOR2x2
SDFHx1, rising edge of clk_core, no reset pin    2             86
TIEHIx1, TIELOx1 (constants for the fix)         1 each        43 each
===============================================  ============  ==========

A spare flop is already a sink of the clk_core tree, so a fix that takes one
needs no clock wire. It keeps SE tied low and stays out of the scan chains.
No spare offers a clock gate, a flop on the falling edge or on clk_fab, a
latch or a delay cell, and a change that needs one can't be made in metal.
The cells that drove a changed input before the fix keep their places and
may then drive nothing.

``make metal-eco-trial`` shows the whole procedure on a trial change, and
``METAL_PATCH`` names another RTL patch:

1. The patch is applied to a copy of ``rtl/``, and the copy is synthesized as
   the release was.
2. The two syntheses are compared register by register. The cells whose
   inputs differ, and the registers that only the patched RTL has, are the
   points of the change. Their input cones are taken from the patched
   netlist, and every net of a cone whose logic the layout already carries is
   taken from the layout.
3. The remaining gates are synthesized onto the spare kinds, once with every
   kind and once with the inverting kinds and the buffer. Each cell, and each
   new register, takes the nearest free spare of its kind, and the mapping
   whose spares lie closest to what they connect is kept. The step fails when
   the change needs a kind or a count that the spares do not offer
   (``tests/cases/metal_eco/falling_edge_flag.patch`` needs a falling-edge
   flop).
4. The metal-only stage takes the spares off their ties, connects them,
   moves the changed inputs and routes every net whose pins changed. It fails
   if any cell was added, removed, resized or moved, or if the router leaves a
   violation; antennas may be mended with jumpers only.
5. Sign-off judges the result under ``signoff/jet_finder_metal_trial.toml``,
   with ``[frozen]`` keeping the base layers, ports, pins, pin order and
   outline of the release layout, equivalence with the patched synthesis,
   timing in both modes, routing, DRC and LVS. The bench, coverage and
   mutants test the released function, and don't run.

The trial change makes the event counter (EVENT_COUNT) hold at its top in
place of wrapping: a flag, set by the increment that reaches the top, holds
the counter's clock gate off. It took 39 gates and one flop from 8 clusters,
and no cell was added, removed, resized or moved (run r09b).

Every spare of the table above is free in release 2.3. A fix finds a spare
as free only while its inputs sit on its cluster's tie nets, and ``make
spare-cells`` marks the spares that the final stage has used, if any.

Derivative at 20 eta bins
-------------------------

``jet_finder_eta20`` (release 3.1) has the ports, pin sides, pin order
rules, budgets, modes and cycle counts of ``jet_finder``, and its own
outline, so the two take different places in the chip's floorplan. Every
hand-off file carries the level's name (``jet_finder_eta20.gds``, ``.lef``,
``.v``, ``.spef``, ``_func.sdc``, ``_shift.sdc``, ``_func_ss.lib`` and so on)
in ``build/jet_finder_eta20/handoff/``, and so do the GDS top cell, the LEF
macro, the netlist module and the Liberty cell, so both levels can stand in
one library. Software tells them apart by ID (0x4A46_0114) and finds 19
ETA_BOUND registers, 0x040 to 0x088 (*jet_finder design specification*,
"Derivative at 20 eta bins").

=====================  =================================================
figure                 ``jet_finder_eta20``
=====================  =================================================
die                    219.834 x 147.960 um (core 215.514 x 143.640 um,
                       2.16 um margin)
SRAMs                  ten ``sram_1r1w_128x64`` in two rows of five
west and east pins     M4, y 6.49 to 141.47 um, 198 and 187 pins
south and north pins   M5, x 6.44 to 213.42 um, 385 pins each, each
                       output straight above its input
``clk_core``           mean insertion 267 ps SS, 160 ps FF; port
                       register skew 28.0 ps SS, 17.1 ps FF
``clk_fab``            mean insertion 219 ps SS, 133 ps FF
scan chains 0 to 13    ``clk_core``, 844 or 845 flops (the 845-flop
                       chains 2, 4, 6, 9, 11 and 13 shift out inverted)
scan chains 14, 15     ``clk_fab``, 489 and 490 flops (chain 14 inverted)
spare cells            1,296 in 54 clusters,
                       ``build/jet_finder_eta20/layout/spare_cells.tsv``
power on the workload  47.2 mW at TT and 833 ps, of which 28.3 mW is the
                       SRAMs' estimate; 18.8 nJ an event
static IR drop         1.76% VDD, 1.21% VSS (sign-off, an estimate)
hold inside the block  +6.7 ps at FF and +10.7 ps at SS in sign-off, on
                       sign-off's own extraction, both at an SRAM data
                       input and so estimates
=====================  =================================================

The M9 straps run from y = 2.151 to 145.809 um, VDD centred at
x = 11.36 + 21.6i um and VSS at x = 8.16 + 21.6i um, i = 0 to 9, and the M8
straps repeat every 21.6 um from y = 9.36 (VDD) and 6.16 um (VSS). Feed the
derivative by the rule above, pads of each net no farther than 43.2 um
apart: sign-off feeds VDD at x = 11.36 + 43.2i um, y = 19.98 + 43.2j um and
VSS at x = 29.76 + 43.2i um, y = 41.58 + 43.2j um, in die coordinates. The
flow's own drop analysis of the final layout (``make ir-feed``) reads 1.10%
at that feed, 2.36% with pads 64.8 um apart, 2.70% at 86.4 um and 3.17%,
over the 3% limit, fed only at the straps' ends, so the 43.2 um rule leaves
most of the 3% to the chip's grid. The figures come from the sign-off run
r19a and the checks of the same layout.

Start-up and configuration
--------------------------

1. Hold ``rst_core_n`` and ``rst_fab_n`` low, with both clocks running and
   ``scan_en`` and ``test_mode`` low, for at least two cycles of each clock.
2. Release both pins, in either order. Address no AHB transfer to the block
   while ``rst_fab_n`` is low; a transfer after it rises is held with wait
   states until the register logic leaves reset.
3. Write the configuration registers (PT_MIN to ETA_BOUND), then write any
   value to COMMIT. Poll STATUS until bit 0 reads 0: the core has taken the
   set, and it applies from the first event that opens after that.
4. Send events once the banks are clear. The first word judged is the one at
   the pins in the cycle that begins with the 128th ``clk_core`` rising edge,
   counting the core's first normal edge (the third rising edge after
   ``rst_core_n`` rises) as the first. Words of earlier cycles are ignored and
   not counted.

A core reset alone drops the event in flight and clears the banks again, and
the fabric sends the last committed set to the core when it leaves reset. A
fabric reset alone returns the registers to their defaults while the core
keeps its set; write the registers and COMMIT again to change it.

Rules
-----

* Address no AHB transfer to the block while ``rst_fab_n`` is low.
* Hold ``scan_en`` and ``test_mode`` low in functional operation.
* Drive every input from a register or a buffer no weaker than the
  Liberty driver named in the sign-off limits, and load each output with at
  most 4 fF beyond the block's pin.
