# Track-jet and MET finder limits, the 20-eta-bin derivative at 1.2 GHz

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 56,000-cell estimate at 20 eta bins
cells = 112000

[limits]
ir_drop_pct = 3

# SRAM power for the power and drop analysis: 2.5 mW at 1.0625 GHz, scaled
# with the clock to 833 ps
[power]
macro_mw.sram_1r1w_128x64 = 2.83

# M1 to M7 for signals, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings settle within one core period
[timing]
max_delay_ns = 0.833

# Functional clocks: clk_core at 1.2 GHz, clk_fab at 500 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Functional port budgets by interface
[[timing.port]]
name = "track*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "pass_in*"
modes = ["func"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "pass_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: one event per 478 cycles with no loss
[[goal]]
figure = "bench_event_interval_cycles"
max = 478

# Fixed latency from an event's first track word to its first result word
[[goal]]
figure = "bench_result_latency_cycles"
max = 448

# Pass bus latency
[[goal]]
figure = "bench_pass_latency_cycles"
min = 2
max = 2

# Outline fixed at the derivative's RTL freeze: 53% starting utilization of
# its cell and macro area at 1.5:1, a die of 219.834 x 147.960 um
[[goal]]
figure = "die_area_um2"
max = 32527
