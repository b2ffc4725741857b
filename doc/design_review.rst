=============
Design review
=============

Before any design work the architecture plan was reviewed against the
requirements alone. Concrete cases were worked through it step by step, one
review each for ordinary operation, for limits, errors and mode changes, and
for the budgets, and its budgets were recomputed. Each finding below gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Findings R1 to R8 come from that review.
Findings from R9 on were raised while the specification and RTL were written,
and were checked in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The queues issued until cycle 160 and a write lands three cycles after
       issue. A track issued in 158 or 159 to bank 0, word 0 wrote after the
       scan had read and cleared that word in 161, so the scan missed it, the
       clear and the update collided on the write port, and the late write
       left a sum in the cleared word for the next event.
     - The queues issue up to cycle 160 - D = 156 and drop everything still
       queued in cycle 157, so the last write lands by 160 and the scan starts
       at 161 with no write in flight.
     - Bench run ``hot_bank``: same-word tracks into one bank up to and past
       cycle A; the next event starts from empty cells and the drop counters
       match the model.
   * - R2
     - high
     - Tracks could arrive at any cycle and MET summed every track that passed
       the quality cut. A sparse event's track at cycle 468 came after the MET
       word had left, and one at 477 reached the queues when the shared event
       counter already counted the next event, so it landed in the next
       event's cells and MET.
     - One arrival window for banks and MET: tracks after cycle A = 153 are
       dropped and counted. Each track is tagged with its event at the input
       register.
     - Bench run ``sparse``: tracks at A, A + 1 and just before the next
       start; results and counters match the model.
   * - R3
     - high
     - Lane 0 starts in cycle 0 and lane 1 in cycle 1. A rule that refused
       any start within 478 cycles of the previous one dropped lane 1's start
       and lost that lane's tracks.
     - The first start on either lane opens the event, and the other lane's
       start joins it up to cycle A. Only a second start on a lane that has
       joined is refused. Valid words with no open event are dropped and
       counted.
     - Bench run ``lane_skew``: skews of 0 to several cycles both ways and an
       early second start on one lane.
   * - R4
     - high
     - ``rst_fab_n`` rises just before a fabric edge and a write's data phase
       falls before the reset synchronizer releases. Answering OKAY and
       discarding it leaves software believing a threshold was set that the
       core never gets.
     - While the pin is low the port answers OKAY with HREADYOUT high, and the
       integration notes forbid transfers then. From the pin's release until
       the logic leaves reset, a taken transfer is held with wait states and
       then completed.
     - Bench run ``reset_access``: a write and a read in the first fabric
       cycle after ``rst_fab_n`` rises, read back; tracks and a counter read
       in the first cycle after ``rst_core_n`` rises.
   * - R5
     - medium
     - The core took configuration only at an event start while the fabric
       held its data until the acknowledge. With no events after reset the
       second write either hung the bus or changed the held data under an
       open request. A fabric reset during a transfer also changed the held
       data while the core sampled it.
     - A transfer register without reset, loaded only when a request starts.
       The core loads a pending copy on the synchronized request and
       acknowledges at once, and moves it to the active copy at the next
       event. A fabric reset drops no request that is up, so the core takes
       that transfer's whole set (see R18).
     - Bench run ``config_transfer``: back-to-back writes with no events, a
       fabric reset in mid-transfer (the bench accepts the whole old or the
       whole new set for the next event, and the core always takes the new
       one), a write during an event applied from the next event.
   * - R6
     - medium
     - The shift mode held ``scan_en`` at 1. An ICG whose test enable is held
       at 1 passes no rising edge in the timer, so the flow left the gated
       registers' shift paths untimed and unrepaired for hold.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free with
       their shift budgets; only the sign-off modes fix them.
     - Flow report of shift-path hold after the clock tree; sign-off slack in
       mode ``shift`` at FF.
   * - R7
     - medium
     - One sparse M5 strap across a 24 um SRAM carries 3.6 mA a rail, 42 mV
       fed at one M6 crossing, against 21 mV (3%) for the whole path. With no
       M7 power, M8 meets M6 only where they happen to overlap.
     - Dense M5 and M6 straps over the SRAM rows, and M7 straps joining M6 to
       the M8 and M9 mesh.
     - IR analysis of each rail before routing, then sign-off ``ir``.
   * - R8
     - low
     - With SRAM views scaled from the kit's abstract, the SRAM inputs miss
       hold by about 4 to 10 ps at FF, which needs several hundred delay
       cells.
     - Room for hold buffers beside the SRAM pins in the channel. From run
       r05 on, each SRAM is also clocked about 25 ps ahead of its registers,
       which takes most of those buffers out of the channel.
     - Sign-off hold at FF (r05: +8.3 ps, +17.2 ps at the SRAM inputs at
       SS).
   * - R9
     - high
     - The active configuration copy was to load at the event start, which
       the sequencer sees a cycle after the start word arrives. The binners
       compare that word's fields in the same cycle, so cycle 0's tracks would
       be binned with the old set and later ones with the new set.
     - The set is fixed from the cycle the opening word is in the input
       registers, and outside events the active copy follows the pending copy.
     - Bench runs ``config_transfer`` and ``workload`` (a write during an
       event, applied from the next event).
   * - R10
     - high
     - Slice z's wrap step finishes jets in the same cycle as slice z + 1's
       phi-0 row. If both could finish jets, up to 16 jets of two slices would
       reach the sorter in one cycle.
     - A phi-0 row only carries its clusters, so it finishes nothing, and the
       positions that finish in one step are never adjacent, so a step
       finishes at most eight jets. The sorter takes eight a cycle.
     - Bench run ``merge`` (crafted and random cluster patterns, wraps in
       every slice).
   * - R11
     - medium
     - The AHB address-phase registers had no reset and settled only through
       their own feedback, so a four-state simulation kept ``ahb_hreadyout``
       and ``ahb_hrdata`` unknown through the whole reset.
     - The fabric reset pin sets the ready register asynchronously, and in
       reset the phase register keeps only a transfer that still waits, so
       an unknown start clears at the first edge, a transfer taken after the
       pin rises is still held, and one held when the pin falls again is
       dropped. No transfer completes while the port is in reset, and a
       transfer completes only when a clocked copy of the ready register
       ends it, so one that waits when the pin falls is dropped also where
       the pin rises again before the next edge (releases 2.4 and 3.2).
     - The four-state reset simulation (``make checks``), bench runs
       ``reset_release`` and ``fabric_reset_again`` (``resets`` in
       sign-off), and ``make check-fabric-pulse``.
   * - R12
     - medium
     - A core reset shorter than two fabric cycles could pass unseen by the
       fabric, which then would not send the configuration again, and the
       core would bin with the defaults.
     - The core stretches its in-reset status by 16 core cycles before the
       fabric synchronizes it.
     - Bench run ``core_reset`` (the configuration is relearned after each
       core reset).
   * - R13
     - medium
     - Synthesis merged the reset synchronizer's test-mode bypass into the
       reset logic of 1,069 registers. Holding ``test_mode`` low then no
       longer cut the path from ``rst_core_n``, so in functional mode the raw
       pin reached those registers around its synchronizer.
     - The selected reset is kept as a net of its own in ``reset_sync``, so
       the bypass stays one gate that case analysis closes.
     - Sign-off ``crossings`` in mode ``func``; bench run ``reset_release``
       (resets with ``test_mode`` high follow their pins at once).
   * - R14
     - low
     - Sign-off's shift mode times removal at the reset synchronizers' clear
       pins from a tester release at the mean clock arrival, which the flow
       constraints leave out with the reset ports' hold checks; the routed
       layout missed it by 22 ps.
     - The ECO stage puts a delay cell in front of each synchronizer's clear
       pins.
     - Sign-off ``slack`` (removal in mode ``shift``).

Second review
=============

A second review read the plan and the requirements again, after the first
sign-off, and worked three cases through them. Each case was then turned into
a bench case and run on the signed-off RTL before any change. R15 and R16
failed there and were fixed in the specification, the model and the RTL. R17
already held in the specification and the RTL, and its long reset passed
unchanged. R18 was found while the new cases were written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R15
     - high
     - Events 478 cycles apart with lane 1 five cycles behind lane 0. After a
       core reset the bank clear ends between the two starts, so lane 1 opens
       the event. Lane 0's next start falls in its cycle 473, too late to join
       and too early to open, and every later event loses lane 0's tracks
       while its results still come on time.
     - From cycle L + 18 = 458, when the event has sent its results, a start
       on a lane that has not joined opens the next event. The lanes realign
       within one event for a skew of up to 460 - L = 20 cycles.
     - Bench run ``lane_skew``: lane skews of 5, 20 and 21 cycles after a
       core reset, and starts of joined and unjoined lanes in cycles 458 to
       477.
   * - R16
     - medium
     - The 22 boundaries take 22 register writes, and each write started a
       transfer. An event that opened between the writes of two neighbouring
       eta boundaries in different registers was binned with a mix of the
       old and the new set, out of order, with no error shown.
     - Register writes change only the fabric's registers. A write of
       ``COMMIT`` sends the whole set, and the reload after a core reset sends
       the last committed set.
     - Bench run ``config_transfer``: an event that opens between the writes
       of boundaries 1000 and 1100 to 1200 and 1300 is binned with the old
       set, register writes take no wait state, and the commit applies the
       new set from the next event.
   * - R17
     - medium
     - ``rst_core_n`` held low while the fabric runs. The first configuration
       write opens a transfer that the core cannot acknowledge, and the
       second write waits with HREADYOUT low until the core reset ends, which
       deadlocks a system that releases the core through the same bus.
     - Already in the specification and the RTL: while the core is in reset
       the fabric cancels an open request and starts none, so writes complete
       at once, and the set is sent when the core leaves reset. After its
       reset the core now takes a request only once it has seen it low.
     - Bench run ``core_reset``: a core reset held for 2,400 core cycles
       with register writes (no wait state allowed) and commits (16 at most)
       in it, a commit open when the reset begins, and commits around the
       reset's end.
   * - R18
     - low
     - A fabric reset cancels a request just after the core's synchronizer
       has caught it, and a commit follows at once. The core takes and
       acknowledges the cancelled request up to two core cycles late, and the
       fabric takes that acknowledge for the commit's own, so STATUS bit 0
       reads 0 before the core has the new set, and the commit can be lost.
       The counter snapshot handshake has the same cause: the copy is loaded
       while the core changes the snapshot.
     - Releases 2.4 and 3.2: a fabric reset starts no request but drops none
       that is up, so the acknowledge of every request answers that request,
       at any clock ratio within the two bounds of the specification
       ("Configuration and counters"), and a commit after the reset waits
       until the open handshake has closed.
     - Bench runs ``fabric_reset_commit`` (fabric resets right after a
       commit at ``clk_fab`` up to 1.8 times the ``clk_core`` frequency) and
       ``fabric_reset_snapshot``, which fail on the RTL of releases 2.3 and
       3.1; ``make check-fabric-pulse`` for pulses with no fabric edge
       inside.
   * - R19
     - medium
     - A commit made while an event runs, whose set the core has loaded by
       cycle 457 of it, and a lane that opens the next event early in cycle
       458. The hold on the active configuration lasted to cycle 459, and the
       opening itself holds it, so the new event was binned with the old set.
       Found by a bench probe after release 1.0; the run ``early_hold``
       failed with 6 mismatches.
     - Release 1.1: the hold ends in cycle 458 (L + 18), where the event has
       sent its last result word, so an early opening in cycle 458 gets the
       set like any other opening. Made as an ECO on the routed layout of
       release 1.0 (patch ``eco/01_early_hold.patch`` of commit ab159ec,
       folded into ``rtl/`` for release 1.2).
     - Bench run ``early_hold``: the original case, a commit whose core load
       falls one cycle before, on and one cycle after an early opening at
       458, and early openings at 459 and 477, with the fabric clock locked
       to the core clock so that the load edge is known exactly.
   * - R20
     - medium
     - Release 1.2 gates register clocks by enables. A hold-zero enable on
       ``result_formatter``'s output register, without a reset term, leaves
       ``result_data`` unknown from power-up until the first result word,
       where release 1.1 drives zero from the first core edge. The bench and
       the two-state comparison start every register at zero and pass; a
       four-state comparison showed the difference in clk_core cycle 2.
     - The output register keeps loading every cycle and stays without a
       gate (about 0.09 mW). Every enable added for gating comes from a
       register with a reset or a valid that is low after reset.
     - ``make compare-releases`` and ``make compare-releases-4state``: every
       output against release 1.1, cycle by cycle, over the twelve bench
       runs, in two and four states.

Derivative at 20 eta bins
=========================

The plan's section for ``jet_finder_eta20``, the same design at 20 eta bins
with ten SRAMs, was reviewed against the requirements alone, for ordinary
operation, limits and mode changes, and the budgets, by reading and
arithmetic. The reviewed plan was then fixed. The cases below are covered by
the runs named in the last column, and the run records name the findings
where those runs stand.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - A draft turned each SRAM on its side to make room at the ends of the
       macro rows. ASAP7 is a FinFET kit, so a macro may be mirrored or
       turned by 180 degrees, never by 90. Turned, the pin edge would also
       face across the grid's straps, and a group's two banks would stand
       40 um or more apart, so the 320-bit row register could sit beside one
       parity's pins only.
     - SRAMs at R0 (south row, parity 0) or MX (north row, parity 1) only,
       each group's two banks in one column facing one shared channel, five
       columns across the core, with the west and east logic in the bands
       above and below the macro rows.
     - ``make check_floorplan`` fails on any other macro orientation; the
       placement run with its congestion map and worst paths; the slice
       report within 2 um on every row-register bit.
   * - D2
     - medium
     - The derivative's changes touch the files that ``jet_finder`` is built
       from: the bank index, which is no concatenation at 20 bins
       ({phi[0], eta[4:2]} would give banks 8 to 12), a package that reads a
       define, a longer scan or sorter pipeline, and a bench that picks its
       cases. An unconditional extra stage would move ``jet_finder``'s
       latency and layout away from release 2.1.
     - One source tree. Every 20-bin change is generated from ``ETA_BINS``,
       so that ``jet_finder`` still synthesizes to release 2.1's netlist and
       builds its final layout. A patched copy of the RTL, as for an
       engineering change, was not taken, since the derivative is a second
       product of the same sources.
     - ``make check-release-2.1`` in the release run (the head's netlist
       and final layout byte for byte release 2.1's, md5 795403a4 and
       f70754f6); the bank mapping of all ten banks in the 20-bin cases.
   * - D3
     - medium
     - Both levels had the top module ``jet_finder``. Their GDS top cells,
       LEF macros and Liberty cells would share one name with different
       outlines and pins, so a library that holds both keeps whichever it
       read first, and only the ID register tells them apart.
     - The derivative's top module is ``jet_finder_eta20``, and every
       hand-off view carries that name.
     - The views check (``make check-lef``) reads the macro's name and size
       against the level's outline.

Release 1.2 register enables
============================

Release 1.2 cuts the block's own power by gating register clocks. Synthesis
turns each enable below into ICG cells, one for each group of 4 to 24 bits.
The rule for every change is that each port keeps its release 1.1 value in
every cycle, valid or not: a register may hold a stale value only where
everything that reads it is qualified by a valid that is low then. The idle
share is the share of the workload's cycles with the enable off.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 36 10

   * - unit
     - registers (bits)
     - enable
     - why the held value is never read
     - idle
   * - ``bank_update``
     - ``address1_q`` to ``address5_q`` (280), ``lane1_q`` to ``lane5_q``
       (80), ``pt1_q`` to ``pt3_q`` (384)
     - the valid of the stage before (``issue_valid``, ``valid1_q`` to
       ``valid4_q``)
     - Each reader is qualified by the stage's valid: the read and write
       ports, the lane mask and the adder behind ``valid3_q``. The match
       compares keep the older stage's valid, and a stale key only feeds a
       result of an empty stage.
     - 94.5%
   * - ``bank_update``
     - ``sum_q``, ``sum_d1_q``, ``sum_d2_q`` (384)
     - ``valid3_q``, ``valid4_q``, ``valid5_q``
     - A forwarding match is set only under the valid of the stage that
       holds the sum, so a selected sum was loaded with its track.
     - 94.5%
   * - ``bank_update``
     - ``write_data_q`` (512)
     - ``clear_pending`` or ``valid3_q`` or ``valid4_q``
     - It loads the sum, zero in the next cycle, and holds zero after that.
       The pending clear, high from the reset on, loads the zero before the
       bank clear, so every write of the clear and the scan writes zero as
       before.
     - 90.6%
   * - ``bank_update``
     - ``read_data_q`` (512), with ``read_done_q`` (8) added
     - the read port's enable one cycle later
     - It loads after every update, scan and clear read. The SRAM output
       holds between reads, so the value equals release 1.1's in every
       cycle.
     - 68.2%
   * - ``cluster_scan``
     - ``stage_slot_q`` (45), ``row_q`` (256), ``peak_q`` and ``cell_q``
       (272), ``cluster_valid_q`` and ``cluster_pt_q`` (304), the jet and
       step registers (237)
     - ``request_on_q``, ``stage_valid_q[2]`` to ``[4]``, ``merge_valid``
     - The merge and the sorter read them only under their valids. The row
       loads zero at the wrap slot and holds it between scans.
     - 50.9%
   * - ``jet_sorter``
     - stage A (366), stage B (258)
     - ``step_valid``, ``step_a_q``
     - The list and HT update only under ``step_b_q``, and the last-step flag
       is qualified by it.
     - 51.1%
   * - ``met_accumulator``
     - lane stages a, b and c (358)
     - ``track_valid``, ``valid_a_q``, ``valid_b_q``
     - A slice sum loads only on a hit, which needs ``valid_c_q``.
     - 78%
   * - ``track_binner``
     - offer registers (41 a lane)
     - ``word_valid_q``
     - The offer valid is set only with ``word_valid_q``, and the router and
       MET read the offer only under it.
     - 75.5%

Not gated, with the reason: the pass bus (770 bits), whose data follow its
inputs in every cycle, valid or not, and change in nearly every cycle of the
workload; the result register, for finding R20; the binners' input word
registers, whose only enable is the ``track_valid`` pin, 425 ps into the
cycle; and the event sequencer and reset synchronizers, which work in every
cycle or hold too few bits.
