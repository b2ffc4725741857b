=====================================
jet_finder design specification
=====================================

``jet_finder`` is the track-jet and missing-transverse-momentum (MET) finder of
the Level-1 track-trigger correlator ASIC. It takes up to 256 tracks per event
on two input lanes, bins them into z, phi and eta cells, sums their pT in eight
SRAM banks, scans the banks for three-cell eta clusters, merges the clusters
across neighbouring phi rows into jets, and sends the 16 highest jets of the
best z slice, then that slice's HT and MET. A 384-bit pass bus from the
particle-flow block crosses the block in two flop stages. Eighteen chips share
the trigger, so each chip sees every eighteenth event, and one event can start
every 478 cycles.

The block is one flat ASAP7 level closed at 1.2 GHz (833 ps) on ``clk_core``
from release 2.0, where 478 cycles take 398.2 ns and sixteen chips can share
the trigger ("Speed grade"). Releases 1.0 to 1.3 were closed at 1.0625 GHz
(941 ps, 449.8 ns an event), and release 1.3 remains that speed grade.
Configuration and counters are reached over AHB-Lite on
``clk_fab`` (500 MHz, asynchronous to ``clk_core``). Ports, registers and the
outcome of every collision at the ports are tabled in the interface document
(*jet_finder interface*). The bit-exact reference model in ``model/`` is
written from this text.

Size parameter
==============

The eta-bin count ``ETA_BINS`` (package ``jet_finder_pkg``) is 16. The
architecture accepts 12, 16 or 20. Every width and loop bound follows from it.

============================  =====================  ==========
item                          formula                at 16 bins
============================  =====================  ==========
eta groups ``G``              ``ETA_BINS / 4``       4
banks                         ``2 * G``              8
eta index width               ``clog2(ETA_BINS)``    4
row width (bits)              ``16 * ETA_BINS``      256
eta boundary registers        ``ETA_BINS - 1``       15
============================  =====================  ==========

The bin count was chosen from the first synthesis, as the cell count nearest
50,000 placed cells. The run records give the count.

Event schedule
==============

Cycle 0 of an event is the first cycle in which either lane shows a
start-of-event word at its pins. One event counter times everything from it,
so the latency is the same for every event. The schedule uses four fixed
numbers.

======  =====  ===========================================================
name    value  meaning
======  =====  ===========================================================
B       3      input depth: a track at the pins in cycle *a* is offered to
               its bank queue in cycle *a* + 2 and can issue in *a* + 3
D       4      update depth: a track issued in cycle *c* is written to its
               SRAM in cycle *c* + 4
A       153    last arrival cycle, 160 - D - B
L       440    cycle of the first result word
======  =====  ===========================================================

===============  ============================================================
cycles           activity
===============  ============================================================
0 to 153         tracks arrive, at most one a lane a cycle
2 to 155         tracks are offered to the bank queues
3 to 156         the queues issue into the update pipelines, one a bank a
                 cycle
157              every track still queued is dropped and counted
up to 160        the last update write lands
161 to 416       cluster scan, one phi row a cycle, z-major (z 0 to 7, phi 0
                 to 31); each row is cleared as it is read
417 to 439       last phi merge of slice 7, best-slice choice, CORDIC
440 to 457       16 jet words, the HT word and the MET word
478              earliest start of the next event
===============  ============================================================

An event is open from its cycle 0 to its cycle 477. A start on either lane
while no event is open opens one, so back-to-back events start 478 cycles
apart. The result latency from the first track word to the first result
word is therefore 440 cycles for every event. From cycle L + 18 = 458 the
event has sent its last result word and holds no state that a new event
would disturb, so a start that did not belong to it may open the next event
early (see "Event window and lanes").

Input lanes
===========

Track word
----------

Each lane carries a 96-bit word with ``valid`` and ``start``. ``start`` is
read only with ``valid`` high. Bits 95 to 60 are ignored.

=======  ========  =================================================
bits     field     meaning
=======  ========  =================================================
15:0     pt        transverse momentum, unsigned, 0.25 GeV a count
27:16    eta       eta code, unsigned
39:28    phi       phi code, unsigned, 4096 counts a turn
51:40    z0        z0 code, unsigned
55:52    stubs     number of stubs
59:56    chi2      chi-square bin
=======  ========  =================================================

Event window and lanes
----------------------

Each valid word is judged in the cycle it arrives, lane 0 before lane 1.

* With no event open, a start opens an event and its lane joins it. Both
  lanes join when both start in that cycle. A valid word without start is
  dropped.
* In an open event, a lane joins with its own start up to cycle A. A start
  on a lane that has joined, or a start after cycle A, is refused. A refused
  lane drops its words until the event closes.
* In cycles 458 to 477 of an open event, a start on a lane that has not
  joined it closes the event and opens the next one. A start on the other
  lane in the same cycle joins the new event, also on a lane that had joined
  the event that closes. Any other start on a joined lane in these cycles is
  refused as above.
* A word on a joined lane that has not been refused, in cycles 0 to A, is a
  track of the event, up to 256 tracks an event. The 257th and later are
  dropped.
* Every dropped valid word counts in ``INPUT_DROPS``, and every refused start
  also counts in ``REFUSED_STARTS``. A track counts in ``TRACK_COUNT`` and
  towards the 256 whether or not it passes the quality cut. Opened events
  count in ``EVENT_COUNT``.

Each track is tagged with its event at the input register. No later stage
judges a track by the event counter.

The early opening keeps the lanes aligned when one lane misses a start, for
example at the end of the bank clear after a core reset. Take a lane that
lags the other by *s* cycles with events 478 cycles apart. If only the
lagging lane's start is seen, it opens the event, and the leading lane's next
start arrives in cycle 478 - *s* of it. That start is too late to join, but
from cycle 458 on it opens the next event, which the lagging lane then joins
in its cycle *s*. The lanes therefore realign within one event for a skew of
up to 478 - (L + 18) = 460 - L = 20 cycles. With a larger skew the leading
lane's starts keep falling between cycles A and 458 and are refused, and its
tracks are lost until the lanes pause for longer than the skew.

Quality cut and binning
-----------------------

A track passes the quality cut when ``pt >= PT_MIN``, ``stubs >= STUB_MIN``
and ``chi2 <= CHI2_MAX``. A failing track is discarded and counts in no drop
counter. Boundaries are compared unsigned, and a bin is the number of
boundaries that the code reaches, so any programming gives a legal bin.

==========  ============================================  ==============
item        rule                                          range
==========  ============================================  ==============
z           count of i in 0..6 with ``z0 >= Z_BOUND[i]``  0 to 7
eta bin     count of i in 0..ETA_BINS-2 with
            ``eta >= ETA_BOUND[i]``                       0 to ETA_BINS-1
phi bin     ``phi[11:7]``                                 0 to 31
bank        ``phi_bin[0] * G + eta_bin / 4``              0 to 2G-1
address     ``{z, phi_bin[4:1]}``                         0 to 127
lane        ``eta_bin % 4``                               0 to 3
==========  ============================================  ==============

Banks 0 to G-1 hold even phi bins and banks G to 2G-1 odd ones. One phi row
of one z slice (``ETA_BINS`` cells) is one word at the same address in each of
the G banks of that phi's parity.

Bank queues
-----------

Each bank has a four-entry queue. In each cycle a queue first issues its
oldest entry, if it has one and the cycle is 156 or earlier. It then takes
lane 0's offer and lane 1's offer, in that order, while it holds fewer than
four entries. An offer that finds the queue full is dropped and counted in
``QUEUE_DROPS``. In cycle 157 every entry still queued is dropped and counted
in ``CUTOFF_DROPS``, so the last write lands by cycle 160 and the scan at 161
finds no write in flight.

Cell sums
=========

A bank is one ``sram_1r1w_128x64``: 128 words of four 16-bit cell sums. A
write is masked to one 16-bit lane. An issued track adds its pT to its cell
with saturation at 65535. Because every addition is non-negative, a cell ends
at ``min(65535, sum of the written pT)``, whatever the order.

The update pipeline is a read-modify-write over D = 4 cycles.

=========  =================================================================
cycle      step
=========  =================================================================
c          issue from the queue into the address register
c + 1      SRAM read; forwarding matches are compared and registered
c + 2      registered SRAM read data
c + 3      lane select, forwarding mux, saturating add into the sum register
           and the 64-bit write data register
c + 4      masked SRAM write
=========  =================================================================

A read and a write of one address in one cycle return the old word, so an
update reads stale data when an earlier update of the same {address, lane} is
1, 2 or 3 cycles ahead of it (D - 1 distances, including the write that shares
the read's cycle). Forwarding takes the nearest such sum: the sum register at
distance 1, and two delayed copies at distances 2 and 3. Matches are compared
a cycle early and registered, so the loop from the sum register back to itself
holds one 2:1 mux and the adder. A track may update the word updated in the
previous cycle without a stall.

Cluster scan
============

The scan reads row r (z = r / 32, phi = r % 32) in cycle 161 + r. It reads the
word at ``{z, phi[4:1]}`` from the G banks of parity ``phi[0]`` and writes zero
to the same word in the same cycle, which clears it for the next event. Scan
and update never use a bank at once, so they share the bank's read data
register and write port.

A bank's read port (``csb1`` low) is enabled in cycle c + 1 of each track
issued to that bank, in each scan cycle that reads a row of the bank's parity,
and in each of the 128 cycles of the clear after a core reset, and in no other
cycle. The clear shares the scan's port, and its read data is not used. In an
event that runs to its end, each bank is therefore read 128 times by the scan
and once for each track written to it. Its write port (``csb0`` low) is
enabled in cycle c + 4 of each track issued to it, in each scan cycle that
reads it, and in each cycle of the clear, and in no other cycle.

Row clusters
------------

For the cells ``c[0..E-1]`` of one row (E = ``ETA_BINS``), cell e is a peak
when

* ``c[e] > 0`` and ``c[e] >= SEED_MIN``,
* ``c[e] > c[e-1]``, where e > 0, and
* ``c[e] >= c[e+1]``, where e < E - 1.

Two peaks are never adjacent. The cluster of peak e sums ``c[e]``,
``c[e+1]`` (where e < E - 1) and ``c[e-1]`` (where e > 0 and e - 2 is not a
peak). A cell between two peaks therefore goes to the lower one, and every
cell belongs to at most one cluster. A cluster sum has 18 bits.

Merge across phi
----------------

Each slice's rows are merged in phi order with wrap. A cluster of the
previous row at position p is absorbed by the current row's peak at p, or
else at p - 1, or else at p + 1, the first that exists. A current peak may
absorb up to two previous clusters, and a previous cluster goes to at most one
peak. A jet's position is that of the cluster that absorbs, or of a cluster
that finishes alone.

================  ==========================================================
row               step
================  ==========================================================
phi 0             every cluster is carried to the next row
phi 1             carried clusters that are absorbed join their peak, and
                  the rest are held for the wrap; a peak that absorbs
                  finishes as a jet; other peaks are carried
phi 2 to 31       carried clusters that are absorbed join their peak, and the
                  rest finish alone; a peak that absorbs finishes as a jet;
                  other peaks are carried
wrap              the held phi-0 clusters act as the current row against the
                  clusters carried from phi 31; every held cluster finishes,
                  with what it absorbs, and the phi-31 clusters that are not
                  absorbed finish alone
================  ==========================================================

A jet's pT is the sum of its clusters, up to 20 bits. At most eight jets
finish in one step, because the positions that finish in one step are never
adjacent.

Jet lists and HT
----------------

A jet with ``pT >= JET_MIN`` counts in its slice. Each slice keeps the 16
highest such jets, ordered by pT, high first. Ties go to the jet that
finished in the earlier step, then to the lower eta position. HT of a slice is
the sum of the pT of all its counted jets (24 bits, no overflow for 256
tracks). The best slice is the one with the highest HT, the lower z on a tie.

MET
===

MET uses every track that passes the quality cut among the event's accepted
tracks, whether or not its bank write is dropped later. Each lane looks up
cos and sin of its track's phi in a 64-entry quarter-wave table over
``phi[11:4]``, multiplies, truncates and adds into signed 25-bit x and y sums
of the track's z slice. The sums cannot overflow: 256 tracks at full pT reach
16,776,960, below 2^24.

The table holds ``T[i] = round(4095 * cos(2 pi (i + 0.5) / 256))`` for i = 0 to
63:

.. code-block:: text

   4095 4092 4087 4080 4070 4058 4043 4026 4006 3984 3960 3933 3904 3872 3838 3802
   3764 3723 3680 3635 3588 3538 3486 3433 3377 3319 3259 3197 3133 3068 3000 2931
   2860 2787 2713 2636 2559 2480 2399 2317 2233 2148 2062 1975 1886 1796 1705 1613
   1521 1427 1332 1237 1141 1044  946  848  750  651  551  451  351  251  151   50

With quadrant ``q = phi[11:10]`` and index ``i = phi[9:4]``:

========  ================  ================
q         cos               sin
========  ================  ================
0         ``+T[i]``         ``+T[63-i]``
1         ``-T[63-i]``      ``+T[i]``
2         ``-T[i]``         ``-T[63-i]``
3         ``+T[63-i]``      ``-T[i]``
========  ================  ================

The x term is ``floor(pt * |cos| / 4096)`` with the sign of cos, and the y term
likewise with sin. The multiply takes two pipeline stages.

CORDIC
------

An iterative vectoring CORDIC, one iteration a cycle, turns the best slice's
sums (Sx, Sy) into the MET magnitude and angle. MET points against the
summed track momentum, so the input is ``X = -Sx`` and ``Y = -Sy`` (26-bit
signed).

1. If X < 0, set ``X = -X``, ``Y = -Y`` and the angle ``A = 32768``, else
   ``A = 0``. The angle counts 65536 a turn, modulo 65536.
2. For i = 0 to 15, with the old X and Y on the right and arithmetic shifts
   (rounding toward minus infinity): if Y >= 0 then ``X += Y >> i``,
   ``Y -= X >> i``, ``A += ATAN[i]``, else ``X -= Y >> i``, ``Y += X >> i``,
   ``A -= ATAN[i]``.
3. The magnitude is X (26 bits, unsigned, with the CORDIC gain of about
   1.6468) and the angle is ``A[15:4]`` (4096 counts a turn, like the track
   phi).

``ATAN[i] = round(atan(2^-i) * 65536 / (2 pi))``: 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Pipeline timing
===============

The internal schedule is free within the fixed numbers above, and the RTL
uses the following one.

===============  ==========================================================
spec cycle       step
===============  ==========================================================
a + 1            the sequencer judges the lane words in the input registers,
                 and the binners compare them against the event's set
a + 2            offers reach the queues
2                the event counter starts; the MET sums clear
a + 2 to a + 5   MET table lookup, two partial products, truncation and sign,
                 and the add into the slice sums (final by cycle 159)
164 + r          row r in the row register
167 + r          row r's finished jets leave the scan (slice 7's wrap at 423)
427              best slice known; the CORDIC starts
444              the CORDIC is done (17 cycles)
===============  ==========================================================

At 20 bins the scan has one stage more and the last three rows move by one
cycle ("Derivative at 20 eta bins").

The configuration set of an event is fixed from the cycle the opening word
is in the input registers (spec cycle 1), since the binners compare that
word's fields in the same cycle. Outside events the core's active copy follows
its pending copy.

Result words
============

In cycles L to L + 17 ``result_valid`` is high and ``result_data`` carries the
best slice's jet list (rank 0 first), the HT word and the MET word. A rank
without a jet gives an all-zero word. In every other cycle ``result_valid`` is
low and ``result_data`` is zero. Bits not listed are zero.

===========  ========  ========  ========  ========  ========  ============
word         [63:60]   [59:48]   [42:40]   [36:32]   [28:24]   low bits
===========  ========  ========  ========  ========  ========  ============
jet k        1         k in      best z    phi bin   eta       [19:0] pT
                       [51:48]                       position
HT           2         count in  best z                        [23:0] HT
                       [52:48]
MET          3         angle     best z                        [25:0]
                                                               magnitude
===========  ========  ========  ========  ========  ========  ============

The HT word's count is the number of jets in the list (0 to 16).

Pass bus
========

``pass_out_data`` is ``pass_in_data`` two cycles earlier, always, in reset
too. ``pass_out_valid`` is ``pass_in_valid`` two cycles earlier, and is low
while the core logic is in reset and in the cycle that begins with the first
normal edge. The data flops have no reset.

Configuration and counters
==========================

The registers live on ``clk_fab`` and are tabled in *jet_finder interface*.
A write of a configuration register changes only the fabric's register and
never waits. A write of ``COMMIT`` sends the whole set to the core, so you can
change any number of registers over several writes and make them apply
together. The set crosses to the core as a handshake of held data. The commit
loads the fabric's transfer register, which has no reset, with the whole set
and raises a request. The core loads a pending copy on the synchronized
request and acknowledges at once, with or without events. The pending copy
becomes the active copy when the next event opens. A committed set therefore
applies from the first event that opens after the core has loaded it, and
every event is binned, clustered and judged with one complete committed set.
A commit waits (HREADYOUT low) while an earlier commit's transfer is open, a
few fabric cycles. A fabric reset drops a commit whose request has not risen,
and no request that is up: the core takes that transfer's whole set, and a
commit after the reset waits until its handshake has closed.

The core load is a ``clk_core`` edge. An event that opens in the cycle that
begins with that edge, or later, gets the new set, and one that opens earlier
keeps the old one. This holds for every opening, also for a start that opens
the next event early from cycle 458. The fabric raises the request at the
first ``clk_fab`` rising edge after the edge that ends the COMMIT write's data
phase, and the core loads the set at the third ``clk_core`` rising edge after
the request rises, two to synchronize it and one to load. In a simulation
without delays, where no ``clk_fab`` edge falls on a ``clk_core`` edge, the
load edge is therefore known exactly. In silicon the synchronizer can take
one ``clk_core`` cycle more.

While the core is in reset the fabric opens no transfer. It cancels an open
request as soon as it sees the core's in-reset status, and starts none until
that status falls. Register writes and commits then complete without waiting
for the core, except that a commit waits until a cancelled handshake has
closed, a few fabric cycles. The transfer register keeps the last committed
set, and the fabric sends it again when the core leaves reset. After its own
reset the core acknowledges a request only once it has seen the request low,
so a request raised before the reset is never taken.

The six counters are 32 bits and wrap. The fabric requests a snapshot of all
six, the core copies them into a held register on the synchronized request
and acknowledges, and the fabric then loads its readable copy. The core holds
each snapshot unchanged from the synchronized request until the fabric has
loaded it, so all six in one snapshot are from one core cycle. This holds
across a core reset too. While the fabric sees the core in reset it keeps its
snapshot request low and its copy at zero, and after its own reset the core
takes a snapshot request only once it has seen the request low, so a snapshot
acknowledged before the reset stays unchanged until the fabric has loaded it.
Snapshots
repeat without pause, so from the first snapshot after a core or a fabric
reset a read returns counts from 3 to 20 fabric cycles old, counted from the
edge that samples a word to the read's address phase.

Both crossings are four-phase handshakes. The fabric raises a new request only
after it has seen the last acknowledge fall, and a fabric reset drops no
request that is up, so no acknowledge is taken for a later request. They work
at any ratio of the clock frequencies within two bounds, also with ``clk_fab``
faster than ``clk_core``. ``clk_fab`` must run with a period of at most 15
``clk_core`` periods, so that the fabric sees every core reset, and of at
least 417 ps, so that the counter copy is loaded at least 833 ps after the
snapshot changes.

Derivative at 20 eta bins
=========================

``jet_finder_eta20`` is ``jet_finder`` built from the same sources with
``ETA_BINS`` = 20. You select it with the define ``JET_FINDER_ETA20``, which
sets ``ETA_BINS`` in the package and gives the top module its name. Below the
top every name of ``jet_finder`` stands at both sizes, and the stages of
"Latency and pipeline" add their own. By the formulas of
"Size parameter" the derivative has 5 eta groups, 10 banks and ten
``sram_1r1w_128x64``, a 5-bit eta index, a 320-bit scan row and 19 eta
boundary registers. Ports, clocks, modes, the four schedule numbers of "Event
schedule" and the budgets are those of ``jet_finder``, and so is every rule
that this section does not name.

Banks
-----

The eta group of a track is ``eta_bin[4:2]`` (0 to 4). Its bank is
``phi_bin[0] * 5 + eta_bin[4:2]``, which is not a concatenation of the two
fields. The lane in a word is ``eta_bin[1:0]`` and the address
``{z, phi_bin[4:1]}``, as at 16 bins.

==========  ==========  =================  ================
eta bins    eta group   bank, even phi     bank, odd phi
==========  ==========  =================  ================
0 to 3      0           0                  5
4 to 7      1           1                  6
8 to 11     2           2                  7
12 to 15    3           3                  8
16 to 19    4           4                  9
==========  ==========  =================  ================

The scan reads one word from each of the five banks of a row's parity and
places group g in bits ``64g + 63`` to ``64g`` of the row, so cell e of the
row is bin e.

Registers
---------

The register map of *jet_finder interface*, section "Register map", holds
with two changes. ID reads ``0x4A46_0114``. The 19 registers ETA_BOUND[0] to
ETA_BOUND[18] start at the same base, 0x040, and end at 0x088, so 0x08C to
0x0FC are unmapped.

=============  ==================  =====  ======  ===========================
address        name                acc.   field   reset value
=============  ==================  =====  ======  ===========================
0x000          ID                  R      [31:0]  0x4A46_0114
0x040 + 4i     ETA_BOUND[i], i<19  RW     [11:0]  ``floor(4096 * (i + 1) / 20)``
=============  ==================  =====  ======  ===========================

The reset values of ETA_BOUND[0] to ETA_BOUND[18] are therefore 204, 409,
614, 819, 1024, 1228, 1433, 1638, 1843, 2048, 2252, 2457, 2662, 2867, 3072,
3276, 3481, 3686 and 3891.

Jets and result words
---------------------

At most ten jets finish in one step, and the sorter merges a step's ten jet
slots into the 16-entry list by the rules of "Jet lists and HT". The jet word
of "Result words" carries the 5-bit eta position (0 to 19) in bits 28:24.
Every other field is unchanged.

Latency and pipeline
--------------------

The first result word stays at L = 440 for every event, and the 18 words
take cycles 440 to 457 as at 16 bins. Two stages exist only at 20 bins.

* The scan registers the pairs of positions before their add. Each jet slot
  keeps its three operands reduced to two carry-save terms, and the next
  stage adds them. The jets therefore leave the scan one cycle later.
* The sorter compares a step's jets with the list one stage ahead of the
  merge, so it adds no cycle. While the list merges step n, the stage before
  compares each jet of step n + 1 with every list entry and with every jet of
  step n, and sorts these results with the jets. The merge records where each
  entry of the new list came from, and step n + 1 takes its compare results
  by that source. This is right only while the steps of a slice follow each
  other in consecutive cycles, which the scan guarantees and an assertion
  checks. The first step of a slice treats the list as empty and uses no
  compare result.

The schedule of "Pipeline timing" then moves in these rows:

===============  ==========================================================
spec cycle       step
===============  ==========================================================
168 + r          row r's finished jets leave the scan (slice 7's wrap at 424)
428              best slice known; the CORDIC starts
445              the CORDIC is done
===============  ==========================================================

The jet words read the best slice from cycle 439 and the MET word reads the
CORDIC from cycle 456, so both keep 11 cycles to spare.

Clocks, resets and test
=======================

``clk_core`` clocks everything but the AHB registers and their half of the
synchronizers. ``rst_core_n`` and ``rst_fab_n`` are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain. The logic behind them uses the synchronized reset synchronously, but
for the AHB port's ready register, which ``rst_fab_n`` sets asynchronously
(see "Fabric reset alone"). The
logic of a domain is held in reset at every rising edge of its clock while the
pin is low, and at the first two rising edges after the pin rises. The third
rising edge after the pin rises is its first normal edge.

Clock trees
-----------

Each clock enters at its own pin, ``clk_core`` on the west edge and
``clk_fab`` on the east edge, and drives a buffered tree that the tree builder
balances over that clock's registers and clock gates, with a BUFx16f root,
buffers that it sizes level by level from BUFx4f to BUFx12f, leaf clusters of
up to 32 sinks within 40 um, and clock wires on M4 to M7. The builder's skew
target is 20 ps. The clock gates (see "Clock gating") are sinks of the tree,
and each gate's output drives its registers directly, so a gated register sees
the latency of its gate plus the gate's own delay. The builder balances these
branches against the free ones.

From release 2.1 the leaf clusters take 32 sinks within 40 um, against 24
within 30 um before. The synthesis at 833 ps spreads the registers so that
the smaller clusters left 316 leaves of eight registers or fewer and put
6,509 registers nine levels deep. The larger clusters build 846 buffers for
``clk_core`` against 1,204, put 8,745 registers eight levels deep, and take
0.7 mW off the clock network on the workload. Clusters of 40 within 45 um
gave no more, and ran the SRAMs too far ahead (see below).

The SRAMs are not sinks of the tree. Their clock pins are set aside before the
tree is built and join the ``clk_core`` tree once it stands, so that they can
be clocked ahead of the registers rather than balanced with them. Each SRAM gets
a BUFx12f of its own beside the driver of the tree net two levels above its
nearest register leaf, a leaf that is reached through buffers alone, so that
the SRAM sees no clock gate and no inverted edge. The SRAM is then clocked
ahead of the registers, about 24 ps at FF and 45 ps at SS on ``jet_finder``'s
layout of release 2.3 (run r19a, 15 and 29 ps in release 2.1). Its hold time at FF
is met with few hold cells on its inputs, and the read path, which has about
500 ps to spare, gives up nothing that matters. Because the buffer stands
beside the upper driver, the upper net carries only its input pin and none of
the SRAM's wire, and the register leaves below it keep their latency. The
advance is bounded by the hand-off views: their clock arcs take the SRAMs in,
and a tree that clocked them 40 ps ahead at SS put the SS view's earliest
insertion 18 ps below flat timing's at the port registers, over the views'
16.7 ps tolerance (release 2.0's trial r10e).

The pass bus's first stage is clocked ahead of the other registers too. Its
385 registers hang, in the groups of their leaves, on 27 buffers of their own
on the tree net two levels above their leaf, which clocks them 8 to 24 ps
before the mean register arrival at SS and 1 to 13 ps at FF. The port
budgets count from the mean, and a hold check launches the input at the
early arrival of the register nearest the mean and captures it at the port
register's late arrival, with no common path credited. At the mean, each
bit needed about 45 ps of hold delay at FF, over half of it the early and
late spread of the insertion, and took five buffers. Clocked early, a
typical bit needs 35 ps, which one delay cell behind its port buffer gives
("Hold cells"). The input has 290 ps of the period to spare and gives up at
most 24 ps of it. The paths out of the stage, to the second stage and along
the scan chain, lose the same lead and needed 9 hold cells. Sign-off holds
a register on a port path within 5% of the period (41.65 ps) of the mean at
every corner. The lead of a group is the delay of the tree levels it skips,
which is larger where those levels drive long wires, and the derivative's
release layout gained 7.8 ps of lead from the tree to sign-off. The
clock-tree stage therefore hangs a group that leads by more than 30 ps at SS
one level lower, and fails if an early register still leads by more than
36 ps. The track inputs stay on the common tree: clocked early in
the same way, the binners' input registers needed on their outgoing paths as
many hold cells as their inputs saved.

The trees are judged by sign-off: a clock slew of at most 60 ps at the
registers, and a skew at the port registers of at most 5% of the period
(41.7 ps for ``clk_core`` at 833 ps). The record run r14a of release 2.1
measured these at the mean register arrival:

============  ======  =======  ===============  ===================
clock         corner  latency  register spread  SRAM less registers
============  ======  =======  ===============  ===================
``clk_core``  SS      265 ps   44.1 ps          -28.9 ps
``clk_core``  FF      160 ps   27.2 ps          -15.5 ps
``clk_fab``   SS      196 ps   3.9 ps
``clk_fab``   FF      118 ps   4.0 ps
============  ======  =======  ===============  ===================

The latency is sign-off's mean clock arrival, and the spread and the SRAM
offset come from the flow's clock report of the routed layout. Sign-off gave
a clock skew of 41.7 ps, a port register skew of 24.0 ps and a clock slew of
27.5 ps. The skew and the spread take in the early pass-bus registers. Release 2.0 (run r12) had 295 and 175 ps of ``clk_core`` latency and
27.0 ps of skew, and release 1.3 (run r09) 261 and 155 ps and 15.8 ps.
Release 1.2 (run r08) had 270 and 163 ps of ``clk_core`` latency and
20.5 ps of skew, and release 1.1 (run r07), with 23 gates and BUFx12f buffers
throughout, 257 and 155 ps and 15.7 ps. The root buffers stand beside their
clock pins, whose rows the spare cells leave free ("Spare cells").

Clock gating
------------

Most register groups load in a small part of the event: the update pipelines
only while tracks arrive (cycles 0 to 160), the scan and sorter pipelines
only in the scan (161 to about 420), the MET lanes only behind a track and
the CORDIC only in its iterations. From release 1.2 the clocks of these groups
are gated. Every gate is an ICGx1 cell, and ``scan_en`` drives its test enable.
There are two kinds:

* the 23 ``clock_gate`` wrappers of the RTL, in front of the configuration
  copies, the counters and their copies, the sorter's list and best list, the
  MET slice sums and the CORDIC;
* gates that synthesis infers from the register enables of the RTL, one for
  each group of 4 to 24 bits that share an enable. The enables are listed in
  *Design review*, section "Release 1.2 register enables", with the reason
  why each held value is never read.

At TT and 1.0625 GHz a flip-flop draws about 1.35 uW from its clock pin alone,
and an idle ICGx1 about 0.45 uW. A gate therefore pays for itself once it
stops more than one flip-flop's clock for half the cycles or so. Synthesis
asks for four bits at least, which leaves room for the enable's wire and the
extra sink in the tree, and for 24 at most, the leaf cluster of the tree, so
that no gate needs a tree of its own. With the enables of release 1.2 about
88% of the registers stand behind a gate.

An enable is timed at SS against the clock at its gate, which arrives one
gate delay earlier than the clock at the registers behind it. Every enable is
therefore taken from registers (valid bits and decoded phases) through a
gate or two, and placement puts each gate among its registers. The cell's
setup and hold arcs on its enable make every gate an end point of its own, so
the sign-off's setup and hold slack covers each of them in both modes.

The pass bus is not gated. Its outputs follow its inputs in every cycle,
valid or not, and the workload changes them in nearly every cycle, so a gate
on it would save nothing and could only change a port. The result register,
the binners' input registers (whose only enable would be the ``track_valid``
pin, 425 ps into the cycle), the event sequencer and the reset synchronizers
load without a gate too.

Core reset alone
----------------

A core reset empties the pipelines and queues, drops the event in flight,
clears the counters, and returns the core's configuration copies to the
register defaults. From the first rising edge after ``rst_core_n`` falls,
``result_valid`` and ``pass_out_valid`` are low. After the logic leaves reset
the core clears all bank words, one address a cycle for 128 cycles. The first
input word judged is the one at the pins in the cycle that begins with the
128th rising edge, counting the first normal edge as the first. Words of
earlier cycles are ignored and not counted. When the fabric sees the core
leave reset it sends the last set committed since the fabric reset again, so
the first event after a core reset uses it. With no commit since the fabric
reset the core keeps the register defaults. A core reset of any length never
holds a bus transfer (see "Configuration and counters").

Fabric reset alone
------------------

A fabric reset returns the registers to their defaults. The core keeps the
configuration it holds until the next transfer, and a transfer whose request
is up when the pin falls still completes. While ``rst_fab_n`` is low the
port drives ``ahb_hreadyout`` high with an OKAY response, as AHB-Lite requires,
and the fabric must address no transfer to the block. A transfer whose address
phase is taken after the pin rises, while the register logic is still in
reset, is held with wait states and then completed normally. The pin sets
the ready register of the port asynchronously, so ``ahb_hreadyout`` goes high
as soon as the pin falls, and a transfer that waits then, also one held after
the pin rises, ends at the next edge with nothing written or committed. This
holds where the pin rises again before that edge, so that the logic is in
reset at no edge (``test_mode`` high). A counter read
returns zero without waiting while the core is in reset and until the first
snapshot after a core or a fabric reset.

Scan
----

Every flop except the reset synchronizers, the first stage of each
clock-domain synchronizer and the AHB port's ready register, which
``rst_fab_n`` sets asynchronously, is a scan flop (SDFH, which has no
asynchronous reset). Sixteen chains are stitched by placement and never mix clocks.
Chains 0 to 13 hold the ``clk_core`` flops and chains 14 and 15 the
``clk_fab`` flops, and each clock's flops are shared out equally among its
chains in bands across the die. With about 9,400 ``clk_core`` and 900
``clk_fab`` flops, no chain is longer than about 680 flops, so the shift of
one pattern takes about 680 cycles. Every clock gate takes ``scan_en`` on
its test enable, so that in shift it passes every edge to the registers
behind it. Synthesis ties the test enable of the gates it infers low, and the
scan swap of the flow moves it to ``scan_en``. ``test_mode`` makes each reset synchronizer pass its pin
straight through, so that the tester controls the resets. With ``test_mode``
high and ``scan_en`` low the block works as in functional operation, except
that the logic of each domain follows its reset pin at once, and the first
rising edge after the pin rises is the first normal edge. ``scan_in`` and
``scan_out`` stand in the RTL, with ``scan_out`` tied low until the chains are
stitched.

=========  ========  ==========================================
mode       clocks    held inputs
=========  ========  ==========================================
func       833 ps    ``scan_en`` = 0, ``test_mode`` = 0
           and 2 ns
shift      10 ns     ``scan_en`` = 1, ``test_mode`` = 1
           both
=========  ========  ==========================================

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, with their
shift budgets, so that the timer sees the shift paths through the clock gates
and repairs their hold. Only the sign-off mode definitions hold them. For the
same reason the flow bounds the reset pins' paths through the synchronizers'
test-mode bypass by the shift period. In ``func`` those paths do not exist.

The chains are first stitched in bands after global placement. Once the clock
tree stands, each chain is stitched again leaf by leaf. It keeps its flops and
their order within each leaf, and the leaves follow in the order in which the
chain first reached them, except that each run of four leaves is put in
falling order of clock arrival at FF. A scan input fed from a flop on another
leaf sees the skew between the leaves, and on release 1.3's tree most such
inputs needed hold buffers at FF, while on one leaf almost none did. A path
from a later leaf into an earlier one has hold to spare. The runs are short,
so that the chain still follows its band.

Timing budget
=============

At SS (0.63 V, 100 C) the 833 ps period, less 28 ps of setup uncertainty, 5%
OCV derate and about 100 ps of flop overhead, leaves about 670 ps of logic and
wire a stage. The SRAM read at SS is about 320 ps to the read data register
(an estimate that rests on the SRAM views).

=====================  ============  ==============  =====================
interface              port budget   left in block   first or last flop
=====================  ============  ==============  =====================
track lanes (west)     425 ps in     380 ps          input register
results (east)         375 ps out    430 ps          output register
pass bus in (south)    515 ps in     290 ps          pass stage 1
pass bus out (north)   470 ps out    335 ps          pass stage 2
AHB (east)             800 ps each   1,172 ps        AHB registers
=====================  ============  ==============  =====================

Every port register therefore stands beside its pins. SLVT cells are held to
28% of all cells, so LVT is the main flavour and SLVT is used only where a path
needs it.

Speed grade
===========

Release 2.0 runs ``clk_core`` at 1.2 GHz (833 ps) with the function, the cycle
counts, the outline, the ports, the pins and the pin order of release 1.3. An
event then takes 478 cycles, 398.2 ns, so it fits in sixteen bunch crossings
of 25 ns where 449.8 ns at 941 ps needed eighteen. The first result word
leaves 440 cycles, 366.5 ns, after the first track word. ``clk_fab``, the port
budgets, the uncertainties and the shift mode are unchanged, and the crossings
and the reset pins are bounded by the new period.

Paths of release 1.3 at 833 ps
------------------------------

Release 1.3's finished layout, timed at 833 ps, misses setup at SS by 59.7 ps
in sign-off (687 of 21,607 endpoints) and by 72.1 ps in the flow's own
extraction (``make slack-bands``), which sorts the endpoints by slack:

==============  ==========
slack (ps)      endpoints
==============  ==========
+20 or more     30,777
0 to +20        470
0 to -20        361
-20 to -50      392
-50 to -100     88
below -100      0
==============  ==========

Every failing path runs from a register to a register, most of them inside
one unit, and the groups below cover them. Depth counts the cells of the path, and skew is the
capture clock less the launch clock, both averaged over the group.

=============================================  =======  =========  =====  ====  ====
path group                                     worst    endpoints  depth  wire  skew
=============================================  =======  =========  =====  ====  ====
sorter insertion (``new_pt_q``, ``list_pt_q``  -72.1    401        17     15    2
to the list)
MET lane products (``sin_a_q``, ``cos_a_q``,   -70.8    37         22     4     0
``pt_a_q`` to the product halves)
cluster scan (``cell_q``, ``peak_q``,          -61.6    114        20     7     -1
``stage_slot_q`` to ``cluster_pt_q``,
``jet_pt_q``; ``jet_pt_q`` to the sorter)
sorter HT and best slice                       -61.5    8          26     5     -2
CORDIC iterations                              -55.5    16         21     4     4
counters (increments to ``counter_q``)         -55.3    19         25     6     4
MET slice sums (``z_c_q`` to ``sum_x_q``,      -33.5    102        21     14    0
``sum_y_q``, ``term_*_q``)
read-modify-write (``match1_q``, ``lane3_q``   -31.7    133        19     9     -2
to ``write_data_q``)
binner bank select                             -29.9    10         18     6     -2
one clock-gate enable (``ht_q`` to the best    -51.8    1          17     7     -130
list's gate)
=============================================  =======  =========  =====  ====  ====

Times are in ps. The paths are deep: 16 to 30 cells, with 3 to 20 ps of wire
and skew within 8 ps. The gate's enable is timed against the gate's own
clock, which arrives one gate delay before its registers' clock by design.
No SRAM arc, port, crossing or reset path misses, so the floorplan, the
slices and the pins are not the limit.

Levers
------

The levers, in the order in which they were taken, with what each gave on
the trial layouts (flow timing at SS on extracted wires):

* Synthesis at 833 ps. Release 1.3's netlist was built for 941 ps. Built
  again for 833 ps, the deep groups above get faster structures. The new
  netlist placed with +29.8 ps, and the routed layout has +27.3 ps in the
  flow and +37.3 ps in sign-off, where release 1.3's had -72.1 and -59.7 ps.
* Threshold voltage. SLVT cells may make up 28% of the cells, and release 1.3
  used 5.7%. The setup repair first keeps each cell's flavour and then swaps
  only cells on failing paths. Release 2.0 uses 6.5% SLVT.
* Constraints. The flow timed the reset pins' path through the reset
  synchronizers' test-mode bypass against one core period. That path exists
  only with ``test_mode`` high, in shift, so the flow now bounds it by the
  shift period ("Scan"). The functional mode's own timing, which holds
  ``test_mode`` low, has no such path.
* Clock tree, tried and dropped. Leaf clusters of up to 40 registers within
  45 um, against 24 within 30 um, took one level off the ``clk_core`` tree
  and 38 ps off its insertion at SS, and 148 hold buffers, since every port
  hold path pays the early and late spread of the insertion (see "Hold
  buffers"). But the SRAM clock, two levels above a leaf, then ran 40 ps
  ahead of the registers at SS against 25, and the SS timing view's earliest
  clock insertion fell 18 ps below flat timing's, outside the views' 16.7 ps
  tolerance. Release 2.0's tree kept release 1.3's settings, and release
  2.1 takes clusters of 32 within 40 um ("Clock trees").
* Not taken. No RTL change was needed: the latency budget (440 of 448
  cycles) and the pipeline are release 1.3's, so the design review gains no
  row. In release 2.0 the SRAMs kept their clock advance and no register was
  clocked early or late on purpose. Release 2.1 clocks the pass bus's first
  stage early ("Clock trees").

Hold buffers
------------

Release 1.3's final layout holds 6,965 hold buffers, 13% of its cells. After
its tree, hold stood at -64.4 ps at SS on ``u_binner_1.word_phi_q[6]``, an
input register of track lane 1. A port's budget counts from the register
nearest the mean clock arrival, and a hold check launches at that register's
early arrival and captures at the port register's late arrival. No part of
the two clock paths is credited as common, so every input path pays the whole
spread between the early (0.95) and late (1.05) arrival of the insertion,
about 49 ps at SS on a 320 ps tree, plus 8 ps of uncertainty and the hold
time. The tree's skew adds only a few ps. Every pass-bus and track input bit
therefore takes about 50 ps of delay at SS. In release 2.0 a shorter tree
was the only lever tried, and it moves little: the spread is a tenth of the
insertion, so 40 ps less insertion saves about 4 ps. Release 2.1 clocks the
pass bus's first stage early and delays with fewer cells ("Hold cells"). A trial tree 41 ps
shorter, with the SRAMs one level ahead, left the pass bus's hold buffers at
the tree stage where they were (1,881 against 1,781) and needed 5,603 in all
against 4,197, most of the rise at the SRAM inputs.

The repair also fixed 3,569 endpoints against 1,073 failing at FF, because it
repairs every hold to its margin, and 2,847 of release 1.3's hold buffers sit
on scan paths. The chains were stitched in bands before the tree, and a scan
input fed from another leaf saw the skew between the leaves. Stitched again leaf by leaf
("Scan"), the scan inputs needed 731 hold buffers at the tree stage against
3,333. The margin is now 6 ps in place of 10: it covers what detailed
routing and extraction take from a path repaired on estimated wires (about
5 ps on release 1.3's worst path, 0.5 ps on release 2.0's) and the 0.4 ps by
which sign-off read release 1.3's worst path better than the flow. On release
2.0 the worst hold is +6.4 ps at FF in both the flow and sign-off, on a scan
input of the pass bus's second stage.

``make power-by-unit`` sorts the hold buffers by the paths they delay. The
release 1.3 column comes from the same script on release 1.3's layout.

==================================  ===========  ===========
class                               release 1.3  release 2.0
==================================  ===========  ===========
pass bus                            2,211        1,975
other ports                         353          368
SRAM inputs                         499          832
scan paths                          2,847        537
register to register, one unit      449          643
register to register, two units     606          553
total                               6,965        4,908
area                                553 um2      404 um2
==================================  ===========  ===========

The SRAM inputs take more than before because the SRAMs are clocked 25 ps
ahead of the registers at SS, against 30 ps in release 1.3.

Hold cells
----------

Release 2.1 takes the hold buffers of release 2.0 down to 1,685 cells by
four changes to the flow. The margin of every hold repair stays 6 ps.

* Hold repair may use HB4xp67, the kit's largest delay cell, which the
  don't-use pattern ``*xp*`` of the platform bars everywhere else. It gives
  about 37 ps at FF in 0.10 um2 (Liberty, 15 ps slew, 1 fF), where BUFx2
  gives 13 ps in 0.07 um2, so one cell does the work of three and fewer cells
  switch with the data they delay. Given the smaller HB sizes too, the repair
  chose the smallest for most ends, so only HB4xp67 is freed.
* The input ports get their buffers before the repairs, so that hold repair
  counts their delay and puts no cell between a port and its buffer.
* The repairs on estimated and global-route wires pad only the ends that miss
  the margin. The repair on global routes had also padded about a thousand
  ends that met it, against later losses in routing. A repair on the routed,
  extracted wires now mends the few ends that detailed routing takes below
  the margin, and routes them again.
* The pass bus's first stage is clocked early ("Clock trees").

``make power-by-unit`` sorts the hold cells by the paths they delay:

==================================  ===========  ===========
class                               release 2.0  release 2.1
==================================  ===========  ===========
pass bus                            1,975        479
other ports                         368          173
SRAM inputs                         832          711
scan paths                          537          163
register to register, one unit      643          95
register to register, two units     553          64
total                               4,908        1,685
area                                404 um2      154 um2
power on the workload, TT           1.42 mW      0.25 mW
==================================  ===========  ===========

Hold after routing
------------------

Each level's last fix is an engineering change on its finished layout (stage
``13_eco``). Sign-off's own extraction reads hold at FF up to 3.7 ps worse
than the flow's extraction of the same layout (the derivative's release 3.0
layout, a median 0.4 ps), and up to 2.0 ps worse on release 2.1's. The stage
therefore reads sign-off's parasitics of the finished layout, which make gets
from a run of the sign-off command's parasitics check alone, pads each end
under 6.5 ps and routes the new cells. In a trial at 6 ps, the routing of the
change took up to 0.4 ps from other track inputs, so the stage's margin is
0.5 ps above the flow's. On the layouts of release 2.3 and 3.1 it adds 21
buffers to ``jet_finder`` and 14 to the derivative, and sign-off then reads
+6.7 ps at FF on both (run r19a).

Hold in metal alone
-------------------

A layout whose base layers are taped out can take the same fix on its spare
cells alone. Stage ``13_metal_hold`` does that. It was ``jet_finder``'s last
stage in release 2.2 (commit a1bd80c), on release 2.1's base layers, and it
stays in the flow outside the build (``make metal-hold``):

1. Make runs the sign-off command's parasitics check alone on the finished
   layout.
2. ``flow/metal_hold.tcl`` times the layout on those parasitics and lists
   every hold end under 6.5 ps at SS or FF, worst first. Each end takes the
   nearest free spare BUFx2, or two INVx2 of one cluster where those stand
   more than 4 um nearer, within 40 um of its pin. An end that finds no free
   spare within reach, or that has under 60 ps of setup slack at SS, stops the
   stage. The step writes the edits and the table of spares used
   (``build/jet_finder/layout/reports/metal_hold_spares.tsv``).
3. ``flow/metal_eco.tcl``, the metal-only stage of the trial, takes each spare
   off its tie net, cuts the end's net in front of the end, clears the wires
   of the changed nets and routes them. No cell is added, moved or resized,
   and no fill is removed.

The flow's constraints, which leave ``scan_en`` free, time both modes' kinds
of path, so the stage reads those. ``make hold-ends`` and ``make
hold-ends-base`` list the ends under 8 ps by class in each mode for the final
and the finished layout, with the flow's slack beside sign-off's and the
nearest free spares.

Floorplan
=========

The outline is a rectangle, 1.5:1, wider east-west, sized for 53% utilization
of the measured standard-cell and macro area. The first synthesis sets it and
the RTL freeze fixes it. The SRAMs sit in two rows of four in the middle:
parity 0 (banks 0 to 3) in the south row and parity 1 (banks 4 to 7) in the
north row, mirrored about x, so that all signal pins face a channel between
the rows. Eta groups 0 to 3 run west to east.

The channel holds the bit-sliced registers of each eta group: the read data,
write data and forwarding registers of both banks and the group's 64 bits of
the row register, each in the column of its SRAM data pin. The cluster compares
and sums follow in the same columns. The channel is sized so that the sliced
registers fill 30% of its rows, which gives 45 rows (14.3 um between the SRAM
rows). The rest holds each bank's lane select and adder, the cluster logic and
the buffers, and it leaves the horizontal layers room for later changes. The
track pins, input registers,
binners, bank router and MET datapath sit west of the SRAMs. The jet sorter,
CORDIC, result formatter, AHB registers and synchronizers sit east, with the
result, AHB and test pins. Pass-bus stage 1 lies in a band along the south edge
and stage 2 along the north edge. The 384 wires between them run on M7, with
each output pin straight above its input pin, so that they cross the slice
columns without taking their rows.

The SRAM views are written by the project's generator: a 128x64 1R1W macro
with a 4-bit lane write mask, about twice the area of the kit's 128x64
single-port abstract, with every signal pin on one long edge in bit order,
each data input beside its data output, and M1 to M4 obstructed. Timing at TT
follows the kit's 128x64 abstract (218 ps clock to output, 50 ps setup and
hold) and is scaled to SS and FF by the kit's flop clock-to-output ratio at
those corners. Every figure that rests on these views is an estimate.

The power grid uses M1 and M2 rails, M5 and M6 straps (dense over the SRAM
rows, where each macro draws 3.6 mA a rail, sparse elsewhere), M7 straps that
join M6 to the M8 and M9 mesh, and the block's supply pins on M9. Signals
route on M2 to M7. Static IR is analysed with 2.83 mW for each SRAM, 2.5 mW
at 1.0625 GHz scaled with the clock to 833 ps.

Floorplan at 20 eta bins
------------------------

``jet_finder_eta20`` keeps the plan above: a 1.5:1 outline, wider east-west,
sized for 53% starting utilization of its own standard-cell, scan-flop and
SRAM area, two rows of banks whose pins face a channel of sliced registers,
and release 2.1's pins, grid, scan and spare cells. The floorplan stage sized
the outline from each synthesis until the derivative's RTL freeze ("RTL
freeze"), which fixed it in the flow's settings as the level's frozen core.
The sizes below are those of the frozen RTL's synthesis, and the SRAM area is
an estimate from the SRAM views.

====================  ======================  =====================================
item                  size                    from
====================  ======================  =====================================
cell area             16,410.5 um2            8,238.7 um2 of cells, 933.3 um2 more
                                              as scan flops, 7,238.5 um2 of SRAM
core                  215.514 x 143.640 um    16,410.5 um2 / 0.53 at 1.5:1, on the
                                              site grid and 532 rows (53.0%)
die                   219.834 x 147.960 um    2.16 um margin on each side
SRAM column pitch     41.148 um               40.014 um SRAM and 1.08 um gap on the
                                              0.108 um grid of sites and M3 tracks
SRAM rows             y = 56.970 um (R0),     south row at 59% of the free height
                      89.640 um (MX)
channel               46 rows, 14.58 um       2,080 sliced registers (758.2 um2)
                      between the rows        at 30% of its rows, and two 1.08 um
                                              halos
south band            54.81 um                59% of the 92.88 um outside the
                                              banks and channel
north band            38.07 um                the other 41%
====================  ======================  =====================================

The ten SRAMs stand in two rows of five. Banks 0 to 4 (parity 0) are in the
south row at R0 and banks 5 to 9 (parity 1) in the north row at MX, so that
every pin faces the channel. The two banks of an eta group share a column,
groups 0 to 4 from west to east, at x = 7.668 + 41.148g um. An SRAM is never
turned by 90 degrees, since the FinFET devices of ASAP7 take one gate
direction.

Five SRAMs take 200.07 um of the 215.5 um core, so ``jet_finder``'s 3.24 um
gaps and 1.62 um side halos (216.27 um in all) don't fit. The gaps carry no
pins, because every pin is on the long edge that faces the channel, so they
need no cells and no routes on M1 to M4, which the SRAM obstructs anyway. The
side halo is therefore 0.54 um, the halo of the SRAM grid, so that the rows
beside a bank begin where the core straps do. The gap is two halos, and no
row lies between the banks. Above and below, the halo stays 1.08 um. The
array spans 204.606 um and leaves about 5 um of rows at each end of the SRAM
rows.

The channel is sized by the rule of ``jet_finder``, so that the sliced
registers fill 30% of its rows. The rows outside the banks and channel are not
shared evenly. The south band takes 59% of them, since it holds the block's
widest data flow, from the scan's cluster logic through the sorter to the
formatter and the result pins. With an even share the sorter's list logic
filled the south band and left a global route with the router's layer
adjustments one track over its capacity. Cells then filled 50% of the south
band and 35% of the north band, and at 59% they fill 44% and 39%. Placement
puts the scan's cluster logic in the west of the south band and the sorter and
formatter in its east half. The router stands along the north row, the
configuration, AHB registers and counters in the west of the north band, and
the MET datapath and CORDIC in its east. No region or padding holds a unit in
place.

Global routing keeps 10% of M2 and M4, 20% of M3 and 10% of M5 to M7 for
detailed routing, and weighs nets by congestion alone. With 15% of M4 kept,
or with the nets weighed by their slack, which draws the critical nets onto
the shortest ways through the channel, layouts of the final RTL ended one or
two tracks over on single M4 edges of the channel or the south band. The
repair on the global routes then gives the setup slack back.

Pins follow ``jet_finder``'s edges, order and layers:

=====  =========================================================  =====  =====
edge   ports                                                      pins   layer
=====  =========================================================  =====  =====
west   track inputs, ``clk_core``, ``rst_core_n``                 198    M4
east   result, AHB, scan, ``test_mode``, ``clk_fab``,             187    M4
       ``rst_fab_n``
south  ``pass_in_data``, ``pass_in_valid``                        385    M5
north  ``pass_out_data``, ``pass_out_valid``                      385    M5
=====  =========================================================  =====  =====

Each edge's pins are spread evenly from 4 um inside its corners, and each
pass-bus output pin stands straight above its input pin. Pass-bus stage 1
lies along the south edge and stage 2 along the north edge.

The power grid is release 2.1's, with the dense M5 and M6 straps over each
SRAM. The supply pins are ten VDD straps on M9 centred at x = 11.36 + 21.6i um
and ten VSS straps at x = 8.16 + 21.6i um (i = 0 to 9), 1.6 um wide, from
y = 2.151 to 145.809 um. Sign-off feeds each net from 16 um pads every 43.2 um
in x and y, laid as a checkerboard with the other net's pads half a pitch away
in both directions. The VDD pads are centred at x = 11.36 + 43.2i um and
y = 19.98 + 43.2j um, the VSS pads at x = 29.76 + 43.2i um and
y = 41.58 + 43.2j um (i = 0 to 4, j = 0 to 2), and each is fed at three points
6 um apart along its strap. The rows stand symmetric about the middle of the
die (y = 73.98 um), VDD just south of it, and the columns start at the
westmost VDD strap that holds a whole pad. The same rule gives back
``jet_finder``'s sign-off points from its own grid. ``make TOP=jet_finder_eta20
feed_points`` writes the points from the power grid, so you must write them
again into the sign-off's ``[power]`` table whenever the outline changes.

The 11,821 ``clk_core`` and 981 ``clk_fab`` scan flops give chains of at most
845 and 491 flops in the sixteen chains of "Scan". The spare grid has 9
columns and 8 rows, a point every 23.95 x 17.95 um. The two rows of points
that fall on the SRAM rows are dropped, which leaves 54 clusters, 1,296 cells
and 151.2 um2, 1.5% of the placed cell area.

Spare cells
===========

The base layers of a started wafer can't change, so a late fix must be made in
the metal layers alone. The block carries spare cells for such a fix, placed
and fixed before global placement. Each of the 43 clusters holds the 24 cells
below, chosen from the kinds that the block's logic uses most and that release
1.1's fix needed (NOR2, NAND2, AND2, inverter and AND-OR gates). NAND2 and NOR2
come four to a cluster, since a wide compare or enable is built of them.

=============  ===========================  ======  ==================================
role           cell                         count   inputs
=============  ===========================  ======  ==================================
inverter       INVx2_ASAP7_75t_L            2       tie low
buffer         BUFx2_ASAP7_75t_L            2       tie low
NAND2, NOR2    NAND2x1, NOR2x1              4, 4    tie low
AND2, OR2      AND2x2, OR2x2                1, 1    tie low
AOI, OAI       AOI21x1, OAI21x1, AOI22x1,   1 each  tie low
               OAI22x1
XOR, XNOR      XOR2x2, XNOR2x2              1, 1    tie low
scan flop      SDFHx1_ASAP7_75t_L           2       D and SE tie low, SI tie high,
                                                    CLK on the clk_core tree
ties           TIEHIx1, TIELOx1             1, 1
=============  ===========================  ======  ==================================

The 1,032 cells take 120.4 um2, about 1.5% of the standard-cell area.
Together they offer 860 gates and 86 flops. A fix of up to 20 gates and two flops finds every cell
in one cluster, and one of about 40 gates reaches into the next clusters,
about 24 um away. The metal-only trial of release 1.3 needed 39 gates and one
flop and took them from eight clusters (*jet_finder interface*, "Metal-only
ECOs").

The clusters stand on a grid of 8 columns and 7 rows over the core, a point
every 23.87 um east-west and 18.17 um north-south. A point that falls on an
SRAM or its halo moves up to 6 um to free rows, which puts two clusters of
the SRAM rows into the west and east strips, and the other points there are
dropped. The rows within 12 um of the clk_core and clk_fab pins are kept for
the trees' root buffers, because a cluster there pushed the clk_core root
buffer 18 um away and added 34 ps to the tree's insertion. So 43 of the 56
points hold a cluster. Each cluster fills two rows, a site clear of the slice
registers, taps and halos. No register of the block is more than 29.4 um
(along x plus along y) from the centre of its nearest cluster, and the mean is
10.8 um. The farthest are the result registers beside the clk_fab pin.
``make spare-cells`` writes the table of spares and a picture of the clusters
over the units.

Every input of a spare gate is tied to its cluster's TIELOx1 cell, and every
output is left open, so no spare's logic switches. The spare flops are sinks
of the clk_core tree with their data tied low. A flop with a tied clock, or
one behind a gate held off, has no clock in the timer, and the flow's check of
the constraints stopped on 84 such unclocked clock pins when the first layout
tied them. A flop that a fix takes therefore needs no new clock wire and
stands in the tree's balance. The 86 flops stay out of the 16 scan chains, and
a flop that a fix takes stays out too, with SE tied low.

The clocked flops are what the spares cost. On the bench's workload at TT the
spares draw 0.16 mW (``make power-by-unit`` on the release layout): 0.115 mW
in the flops' clock pins, 0.044 mW in the leaf buffers that clock mostly spare
flops and 1 uW of leakage. The 86 sinks are 0.9% of the tree's pins, and the
tree's skew came out at 15.8 ps, below release 1.2's 20.5 ps. A gate held off
in front of the flops would save most of the 0.16 mW, but it would leave them
unclocked in the functional mode.

The spares are named ``spare_kNN_ROLE`` (``spare_k23_nor2_3``,
``spare_k23_flop_1``), and their tie nets ``spare_kNN_low`` and
``spare_kNN_high``. They are fixed and marked dont-touch, the flops without
the mark so that the tree builder reaches their clocks, and no later step
moves, resizes, buffers or removes them. The spare stage writes a table of
every spare, and ``make check-spares`` fails when a spare of the final layout is
missing, moved or resized, when an input is off its tie or an output drives a
load. A spare that a metal-only hold change used must instead sit on the
nets that the change's table lists for it.

RTL freeze
==========

The RTL is frozen at commit c8dd0ac, and the outline with it. The core is
190.944 x 127.170 um (24,282 um2) inside a die of 195.264 x 131.490 um
(25,675 um2), with a margin of 2.16 um on each side. It is what 53% starting
utilization gives at 1.5:1 for the frozen RTL's measured area: 6,339 um2 of
standard cells, 751 um2 more once the flops are swapped for scan flops, and
5,791 um2 of SRAM (an estimate from the SRAM views). The outline stays fixed
for every later change. A change of the design after sign-off is made as an
ECO on the frozen database, so that make still rebuilds it.

Release 1.1 is such an ECO. The RTL of release 1.0 stayed in ``rtl/``, and the
changes were patches in ``eco/`` that make applied to a copy. The copy was
synthesized, and the cells whose inputs differ from release 1.0's synthesis
got their new logic on the routed layout of release 1.0, with every other cell
and wire kept (finding R19 in *Design review*). Both releases are built from
their own commits (``make release-1.0`` and ``make release-1.1``).

Release 1.2 gates register clocks to cut the block's own power. ``rtl/`` holds
release 1.1's RTL with the register enables of "Clock gating", and the block is
laid out again in the same outline, with the same ports, pins and pin order.
The floorplan, the SRAM places, the grid and the slice slots are kept. The
sign-off's frozen check compares the new layout with release 1.1's on those
items, and ``make compare-releases`` shows that every port keeps release
1.1's value in every cycle of the bench runs.

Release 1.3 adds the spare cells of "Spare cells" and lays the block out
again in release 1.2's outline, with the same RTL, ports, pins and pin order,
floorplan, SRAM places, grid and slice slots. The sign-off's frozen check
compares it with release 1.2's final layout (``make release-1.2``). A later
fix to a started wafer is a metal-only ECO on release 1.3's layout, which
keeps every cell of the base layers in its place (*jet_finder interface*,
"Metal-only ECOs").

Release 2.0 is the 1.2 GHz speed grade ("Speed grade"). The RTL, the
function and the cycle counts are release 1.3's. The block is synthesized
and laid out again at 833 ps in release 1.3's outline, with its ports, pins
and pin order, floorplan, SRAM places, grid, slice slots and spare grid, and
the sign-off's frozen check compares it with release 1.3's final layout
(``make release-1.3``).

A second review of the plan changed the event window and the configuration
transfer before hand-off (findings R15 to R17 in *Design review*). Those RTL
changes added two flops and a few gates, and the design was taken through the
whole flow again inside the frozen outline, as an RTL revision rather than an
ECO.

Releases 2.3 and 3.1 are RTL revisions of both levels in the same way. They
mend three faults at resets (the MET lanes' assertion, the AHB port in a
fabric reset that falls again, and the counter snapshot across a short core
reset), and each level is laid out again in its own outline, with its ports,
pins and pin order, floorplan, SRAM places, grid, slice slots and spare grid.
The sign-off's frozen check compares ``jet_finder`` with release 2.1's final
layout on its ports, pins, pin order and outline.

Releases 2.4 and 3.2 are RTL revisions of both levels in the same way. They
mend three faults at fabric resets (a late acknowledge of a dropped request
taken for the next one in both crossings, a waiting COMMIT completed by a
pulse of ``rst_fab_n`` with no fabric edge inside, and the bound of
``snapshot_settled_check``), and each level is laid out again in the same
way.

The derivative ``jet_finder_eta20`` has an RTL freeze and an outline of its
own. Its RTL is frozen at commit a8d1db8, with the pipelining of
"Derivative at 20 eta bins"; commit 342e439 then changed only the define that
selects the level, and both levels' netlists stayed the same (md5 83eb3ad5
and 795403a4). ``make synth-units`` counts the synthesized cells by unit, each logic
cell in the unit whose registers it feeds, with the areas of the Liberty
views:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 16 bins
     - cells, 20 bins
     - um2, 16 bins
     - um2, 20 bins
     - flops, 16 bins
     - flops, 20 bins
   * - ``bank_update``, every bank
     - 4,897
     - 6,043
     - 905
     - 1,128
     - 2,224
     - 2,780
   * - ``cluster_scan``
     - 7,789
     - 9,021
     - 1,190
     - 1,459
     - 1,761
     - 2,633
   * - ``jet_sorter``
     - 11,034
     - 19,206
     - 1,604
     - 2,758
     - 1,648
     - 2,303
   * - ``bank_router``
     - 2,755
     - 3,432
     - 447
     - 559
     - 841
     - 1,049
   * - ``track_binner``, both
     - 984
     - 1,095
     - 154
     - 170
     - 200
     - 204
   * - ``met_accumulator``
     - 4,865
     - 4,737
     - 706
     - 699
     - 765
     - 765
   * - ``met_cordic``
     - 1,090
     - 1,113
     - 141
     - 143
     - 73
     - 73
   * - AHB, configuration and counters
     - 4,465
     - 4,907
     - 801
     - 883
     - 1,925
     - 2,117
   * - ``pass_pipe``
     - 1,156
     - 1,156
     - 242
     - 242
     - 770
     - 770
   * - other
     - 2,249
     - 2,470
     - 183
     - 198
     - 117
     - 117
   * - standard cells
     - 41,284
     - 53,180
     - 6,373
     - 8,238
     - 10,324
     - 12,811
   * - SRAMs
     - 8
     - 10
     - 5,791
     - 7,239
     - 0
     - 0

The growth is in area. The sorter grows most, since at 20 bins it compares
a step's ten jets with the list and with each other a stage ahead of the
merge. The outline is 53% starting utilization at 1.5:1 of 8,238.7 um2 of
standard cells, 933.3 um2 more once the flops are swapped for scan flops and
7,238.5 um2 of SRAM (an estimate from the SRAM views): a core of
215.514 x 143.640 um (30,956 um2) in a die of 219.834 x 147.960 um
(32,527 um2). It stays fixed for every later change of the derivative.


Verification
============

The testbench plays the cases in ``tests/cases/``, which
``model/make_cases.py`` writes from the reference model, and compares every
result word, each bank's SRAM reads and writes, every bus read and the
counters with the model's. It drives ``clk_fab`` at 2 ns (600 ps in one part
of ``core_reset``) and ``clk_core`` at the period of its ``+period_ns``
argument, 833 ps in sign-off. The core side of a case is timed in core
cycles, and its bus operations run on the fabric clock from a queue, so a case
holds only over the range of core periods in which its bus operations end
where it expects them to.

The bench was run on the RTL at every core period from 0.750 to 1.000 ns in
steps of 5 ps with ``make period-sweep`` (run r11):

==========================  ====================================================
case                        core periods at which it passes
==========================  ====================================================
``core_reset``              every step, 0.750 to 1.000 ns
``reset_release``           0.810 to 1.000 ns, and 0.770 ns
every other case            every step, 0.750 to 1.000 ns
==========================  ====================================================

The bench therefore holds from 0.81 to 1.0 ns, which includes both speed
grades. ``reset_release`` fails below that range and is left as it is. It
holds ``rst_fab_n`` low 30 core cycles after it has queued two writes, five
reads and a three-cycle fabric reset. At 0.805 ns and below those operations
can still be running, and the bench then stops with "rst_fab_n is held low
with a bus operation open".

Before release 2.0, ``core_reset`` spaced the steps of its commit sweep 186
to about 208 core cycles apart, and it passed only from 0.86 ns up. Below
that, the next step's core reset could start before the last step's 64-read
STATUS watch ended, and the watch then read 10 (core in reset). Each step now
begins in a segment of its own, so that the core reset waits for the watch.

The commit sweep was written for one fault: a fabric side that raises a
request before it has seen the last acknowledge fall. In a scratch copy of
the RTL with that term removed from the transfer start in ``config_sync``,
``core_reset`` fails at 0.75, 0.833, 0.941 and 1.0 ns with "STATUS
transfer bit set again with no commit since it read clear", in 2, 1, 5 and 6
of its 36 steps. On the RTL as it is, 6 commits completed at the fabric edge
where the core left reset at each of those four periods, and between 3 and 7
at every 5 ps step, against 6 for the earlier case at 0.941 ns.

Three runs test the resets at their edges. ``test_mode_reset`` pulls
``rst_core_n`` low across exactly one edge with ``test_mode`` high, seven
times, while a lane sends a track in every cycle from the start of the event.
``fabric_reset_again`` lets ``rst_fab_n`` fall again in the wait state of a
write addressed at the first fabric edge after the pin rises, seven times, and
then reads and writes the registers at once or after a wait. The bench can
pull the pin only in the wait state of a write, so a read held there is not
given. The run also resets the fabric eight times in the wait state of a
commit behind an open transfer, each time followed by an event whose words
tell the committed set from the waiting commit's. ``counter_reset`` pulls
``rst_core_n`` low for one or two cycles 257 times, at odd offsets against
the free fabric clock, with aged and exact counter reads. The RTL assertion
``snapshot_settled_check`` fails when the fabric loads its counter copy
within 833 ps of a snapshot change, the delay to which the constraints time
that crossing, since a simulation without delays reads the right counts either
way.

Three runs test fabric resets across the handshakes. ``fabric_reset_snapshot``
resets the fabric 32 times at each of 1.7 and 1.8 ns, across one to three
edges, and 48 times across one edge with ``test_mode`` high, at random moments
of the counter snapshot handshake, with exact counter reads. With
``test_mode`` low the bench's resets hold the logic in reset at three edges or
more, so only the test-mode section shows a fabric that takes the acknowledge
of a dropped request for its next one. ``fabric_reset_commit`` commits a set,
resets the fabric at once while its request is up, commits the defaults or a
new write as soon as the pin has risen and runs an event whose words tell the
two sets apart, 30 times at each of 470 and 540 ps and, with ``test_mode``
high, of 540 and 700 ps. ``snapshot_bound`` reads the counters at a core
period of 1.001 ns, which its folder names in ``period_ns``, and a fabric
period of 469 ps, so that the copy is loaded less than a core period but more
than 833 ps after the snapshot changes.

The locked bench moves ``rst_fab_n`` only 10% of a period after a fabric edge
and for whole fabric cycles, so it never gives a pulse with no fabric edge
inside. ``make check-fabric-pulse`` (``tests/reset/fabric_pulse_tb.sv``,
in ``make checks`` and CI) does, on the RTL: 24 times with each
``test_mode``, a COMMIT completes, a second one waits behind its transfer and
the pin falls and rises again before the next edge, and the check requires
the port to commit only the first, never with a handshake in flight, and the
core to hold its set; in between, 96 pulses at each of 1.7 and 1.8 ns fall at
random moments of the counter snapshot handshake under
``snapshot_settled_check``.

Sign-off's bench takes twelve runs at most, and the locked runs are twelve.
Its list therefore names ``resets`` in place of ``fabric_reset``: the run
plays ``fabric_reset``'s sequence, whose stimulus records it repeats but for
the closing counter reads, and then those of ``fabric_reset_again``,
``counter_reset`` and ``test_mode_reset``, and shorter sections of
``fabric_reset_commit`` (three trials at each fabric period, events of 24
tracks) and the test-mode section of ``fabric_reset_snapshot`` (24 resets),
within the bench's 8,192 stimulus records. ``bash tests/run_bench.sh`` plays
every folder, the separate runs included.

20 eta bins
-----------

The derivative ``jet_finder_eta20`` has nineteen bench runs of its own, named
as the 16-bin runs, in ``tests/cases/eta20/``. ``python3 model/make_cases.py
--eta-bins 20`` writes them. The reference model takes its eta-bin count from
``JET_FINDER_ETA_BINS`` in the environment, or from ``set_eta_bins``, and
otherwise from the package default of 16. The 16-bin cases are locked with
release 2.1, so the sections that the generator adds for the derivative run
only at other sizes, and it writes the 16-bin cases unchanged.

The testbench takes its level from the define that builds the RTL. With
``JET_FINDER_ETA20`` defined it instantiates ``jet_finder_eta20`` and reads
its cases from ``tests/cases/eta20/``, and otherwise it instantiates
``jet_finder`` and reads ``tests/cases/``. Run
``bash tests/run_bench.sh jet_finder_eta20`` (or ``tests/period_sweep.sh``
with the same argument) to build the bench with the level's defines, which
come from its design file unless ``BENCH_DEFINES`` gives them, in a build
folder of the level's own. The scan shift and reset benches also instantiate
the level's top by the same define.

=========================  =====================================================
run                        what it adds at 20 eta bins
=========================  =====================================================
``workload``               13 full events with tracks over all 20 eta bins, so
                           that jets at eta 16 to 19 set bit 4 of the eta field
``hot_bank``               banks 4, 9, 5 and 0, the first and last of each
                           parity, filled from both lanes past cycle A, then
                           one event with a cluster in each of the ten banks and
                           one with clusters across each group boundary and at
                           the end of the row
``sparse``                 track eta drawn over all 20 bins, a track in bin 19
``lane_skew``              the 16-bin sequence on the wider rows
``reset_release``          a one-cycle core reset with a full queue in each of
                           the ten banks
``config_transfer``        ID 0x4A460114, each of the 19 ETA_BOUND registers
                           written with a pattern and then its complement and
                           read back, 0x08C unmapped, and cancelled transfers
                           with events whose words tell the two sets apart
``core_reset``             19 boundaries written and committed during a long
                           reset, and the commit sweep at the end of a core
                           reset over eight reset lengths (144 steps)
``fabric_reset``           the 16-bin sequence on the wider rows
``saturation``             256 isolated peaks at full pT, ten in a row, and the
                           largest clusters also at eta 15 to 19
``merge``                  merges at the end of the row, across the group
                           boundaries and over the wrap at eta 19, ten peaks in
                           each of 25 rows, phi-0 clusters held at ten positions,
                           up to ten new jets a step placed in the list, and
                           jets in steps that follow each other, with ties and
                           one-count margins between the steps
``random_configs``         random sets of 19 boundaries, sorted, unsorted and at
                           the extremes
``early_hold``             the 16-bin sequence on the wider rows
``test_mode_reset``        the 16-bin sequence on the wider rows
``fabric_reset_again``     the 16-bin sequence on the wider rows
``counter_reset``          the 16-bin sequence on the wider rows
``resets``                 the 16-bin sequence on the wider rows
``fabric_reset_snapshot``  the 16-bin sequence on the wider rows
``fabric_reset_commit``    the 16-bin sequence on the wider rows
``snapshot_bound``         the 16-bin sequence on the wider rows
=========================  =====================================================

At 20 bins the sorter compares a step's jets with the list while it merges
the step before, so a compare takes its result by where each list entry came
from in that step. ``merge`` therefore plays 106 slices whose jets finish
in neighbouring steps. They show 551 of the 576 compare sources that the
generator aims at: each rank reached from each order of new jet up to 8 and
from each move down by up to 9, beaten or not, and each jet slot meeting a
fresh entry of each order at a tie and one count above it. The 25 left out
are of order 7 or 8, which need eight or nine jets in one step and leave
room for at most two in the next.

The 36 steps of the commit sweep catch the transfer-start fault described
above at 16 bins but not at 20, where the two clocks meet the edge at other
phases. With 144 steps the derivative's ``core_reset`` fails in 2 of them at
833 ps.
