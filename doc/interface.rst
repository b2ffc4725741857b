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
clk_core             in     1                west    core clock, 941 ps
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
after it, stretched so that a fabric sample cannot miss a short core reset,
plus the two fabric cycles of its synchronizer.

PT_MIN to ETA_BOUND are the configuration registers. A write changes only
the register, which reads back the new value at once. A write of any value to
COMMIT sends all of them to the core as one set. STATUS bit 0 is set from the
commit until the core has taken the set and the handshake has closed, and
reads 0 while the core is in reset. After a fabric reset that cancelled a
request it can also read 1 for a few fabric cycles, until the cancelled
handshake has closed. ``JET_MIN`` is compared with the 20-bit jet pT,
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
core bank clear (128 cycles  outputs idle, input words ignored and not counted
from the first normal edge)
fabric pin low               ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY,
                             ``ahb_hrdata`` zero
fabric logic in reset after  a taken address phase is held with
the pin rises                ``ahb_hreadyout`` low until the first normal edge,
                             then completed normally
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
start on a lane that has not joined,   closes the event and opens the next;
in cycles 458 to 477                   a start on the other lane in the same
                                       cycle joins it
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
fabric reset with a transfer open      the request is cancelled; the core
                                       keeps either the whole old set or the
                                       whole new set
counter read while it counts           returns a snapshot 3 to 20 fabric
                                       cycles old; once the core has been
                                       idle for 64 fabric cycles a read is
                                       exact
counter read while the core is in      returns zero without waiting
reset, or before the first snapshot
after it
core reset in mid-event                the event is dropped and gives no
                                       result words; counters clear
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

* Address no AHB transfer to the block while ``rst_fab_n`` is low.
* Hold ``scan_en`` and ``test_mode`` low in functional operation.
* Drive every input from a register or a buffer no weaker than the
  Liberty driver named in the sign-off limits, and load each output with at
  most 4 fF beyond the block's pin.
* Feed VDD and VSS from bumps that land on the block's M9 supply straps, one
  16 um pad for each net every 43.2 um in both directions. The VDD pads are
  centred at x = 11.36 + 43.2i um and y = 11.745 + 43.2j um, the VSS pads at
  x = 29.76 + 43.2i um and y = 33.345 + 43.2j um, in die coordinates. The
  static IR analysis of the sign-off feeds the grid at three points under
  each of these pads.
