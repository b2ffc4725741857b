=========================================
r04: sign-off after the second review
=========================================

The second review of the plan (findings R15 to R18 in *Design review*) gave
three bench cases, which were run on the signed-off RTL before any change.
On that RTL the ``lane_skew`` case lost lane 0's tracks from the second event
on, and the ``config_transfer`` case binned an event with a half-written set:

.. code-block:: text

   BENCH FAIL core cycle 1375 (segment 0 cycle 1066): result_valid expected 1 seen 0
   BENCH FAIL core cycle 1456 (segment 0 cycle 591): result_data expected 10000404050180c9 seen 1000040403018e59

The long core reset of the ``core_reset`` case (2,400 core cycles with writes
in it) passed there, because the fabric already cancelled the open request
while the core was in reset. It failed only on the new rule that register
writes take no wait state.

The sequencer now opens the next event for a start on an unjoined lane from
cycle 458, and the register file sends the set only on a write of
``COMMIT``. After its reset the core takes a request only once it has seen it
low, so a commit made during the core reset cannot change the transfer
register under a request raised before it. The RTL at commit f923646 was taken
through the whole flow in the frozen outline by ``make final handoff
picture`` (5.4 minutes at eight threads), then one whole ``signoff run
signoff/jet_finder.toml --record`` from a clean checkout of f923646 and
``make checks``. Every check passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 418 s
   PASS  gatesim      22 of 22 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  mutants      2 of 2 items passed
           note: survivor 103 (control): rtl/config_sync.sv:73: '!acknowledge_seen' stuck at 1
           note: survivor 106 (control): rtl/config_sync.sv:70: '!acknowledge_seen' stuck at 1
   SIGNOFF PASS jet_finder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two ``config_sync`` survivors let the fabric raise a request before it
has seen the last acknowledge fall. With the commit rule this only happens
when a second commit lands, during the core reset, on the fabric edge at
which the transfer of the first starts. The set stays whole, but STATUS bit 0
then reads clear for one cycle and set again. Commit 21e1504 adds a sweep to
``core_reset`` that reads STATUS in every fabric cycle there, and fails when
no commit lands on that edge. The bench, gate-level, coverage and mutant
checks were run again on 21e1504 with ``--only``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  gatesim      22 of 22 items passed, 299 s
   PASS  mutants      2 of 2 items passed, 549 s
           note: survivor 90 (control): rtl/bank_update.sv:142: g_bank[5].u_update.valid1_q stuck at 1
           note: survivor 105 (control): rtl/bank_update.sv:142: g_bank[0].u_update.scan_valid stuck at 1

==============================  ==============  ==============
figure                          r03             r04
==============================  ==============  ==============
setup slack, func SS            +42.7 ps        +38.9 ps
hold slack, func SS             +23.9 ps        +19.6 ps
hold slack, func FF             +3.2 ps         +6.8 ps
hold slack, worst               +3.2 ps         +4.8 ps
                                (FF)            (removal, shift FF)
clock latency, clk_core SS      248 ps          261 ps
clock skew                      17.8 ps         13.7 ps
port skew                       7.8 ps          7.0 ps
cells after synthesis           41,144          41,192
placed cells                    51,773          51,801
cell area                       8,109 um2       8,129 um2
utilization, final              57.5%           57.6%
die                             25,675 um2      25,675 um2
power on the workload           43.7 mW         43.6 mW
static IR drop, worst rail      1.32%           1.31%
DRC, router violations          0, 0            0, 0
line and branch coverage        100%, 100%      100%, 100%
mutants, all and control        100%, 90%       100%, 90%
                                                (21e1504)
==============================  ==============  ==============

Power, IR drop and every SRAM timing arc rest on the generated SRAM views, so
those figures are estimates. The r03 IR figure is the re-run at the moved feed
points. The flow's static IR estimate before routing (``make ir`` on the r04
clock-tree netlist with the workload's activity) gives 0.96% on VDD and 1.02%
on VSS at 44.1 mW.

The own checks passed on the final layout: the scan shift through all 16
chains (thirteen of 628 and two of 629 ``clk_core`` flops, one of 885
``clk_fab`` flops), the four-state reset simulation of the synthesized and
final netlists, SLVT 4.4% of 51,801 cells, 57.6% utilization, the pass-bus
pin order, and every sliced register within 1.134 um of its slot.

Not judged or left as they are: the DRC deck samples 56 of the die's 280
windows; markers in the 16 rules that stock blocks also break are not judged;
ASAP7 has no antenna rules. The two ``bank_update`` survivors hold the SRAM
read enable on, which only adds reads whose data no output uses. R18 has no
test: a commit right after a fabric reset that cancelled a request is safe
only for ``clk_fab`` up to about 2.1 GHz, and every bench run stays inside
that.
