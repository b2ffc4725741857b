# Jet finder sign-off, the derivative at 20 eta bins

include = "signoff/jet_finder_eta20.limits.toml"
design = "designs/jet_finder_eta20.json"
patience = 3

# The folder of the layout that sign-off reads. The engineering change stage
# times its repair on sign-off's parasitics of the finished layout, which a run
# of the parasitics check alone gives with layout set to that layout's folder.
[vars]
layout = "build/jet_finder_eta20/final"

[files]
synth = "build/jet_finder_eta20/synth/jet_finder_eta20.v"
def = "$layout/jet_finder_eta20.def"
gds = "$layout/jet_finder_eta20.gds"

# Bank SRAM, views from scripts/sram_views.py
[[macro]]
name = "sram_1r1w_128x64"
lef = "views/sram_1r1w_128x64.lef"
lib = { slow = "views/sram_1r1w_128x64_ss.lib", typical = "views/sram_1r1w_128x64_tt.lib", fast = "views/sram_1r1w_128x64_ff.lib" }
model = ["rtl/sram_1r1w_128x64.sv"]

# The SRAM model stands for the hard macro and counts its reads and writes for the bench
[[mutants.keep]]
module = "sram_1r1w_128x64"
reason = "the simulation model of the SRAM macro, kept whole so that its read and write counts, which the bench compares with the reference model, stand in the mutant runs"

# The SRAM views as their generator writes them again
[[rebuilt]]
committed = "views/sram_1r1w_128x64*"
built = "build/jet_finder_eta20/views/sram_1r1w_128x64*"

# Bad inputs that each own check must fail on, planted again at a release
[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_slice_register.py build/jet_finder_eta20/final/jet_finder_eta20.def"
command = "make TOP=jet_finder_eta20 check-final-slice"
says = "slice_report: FAIL: worst distance 14.580 um is over 2.0 um"
needs = ["build/jet_finder_eta20/final/jet_finder_eta20.def", "build/jet_finder_eta20/layout/reports/slice_registers.rpt"]
release = true

[[fault]]
name = "layout_all_slvt"
build = "python3 tests/faults/make_all_slvt.py build/jet_finder_eta20/final/jet_finder_eta20.def"
command = "make TOP=jet_finder_eta20 check-final-layout"
says = "check_layout: FAIL: SLVT share 100.0 %"
needs = ["build/jet_finder_eta20/final/jet_finder_eta20.def"]
release = true

[[fault]]
name = "clock_gate_test_enable_low"
build = "python3 tests/faults/tie_scan_enable_low.py build/jet_finder_eta20/final/jet_finder_eta20.v"
command = "make TOP=jet_finder_eta20 check-final-scan"
says = "scan_shift: FAIL"
needs = ["build/jet_finder_eta20/final/jet_finder_eta20.v"]
release = true

[[fault]]
name = "pass_pins_swapped"
build = "python3 tests/faults/swap_pass_pins.py build/jet_finder_eta20/handoff/jet_finder_eta20_pass_pins.csv"
command = "make TOP=jet_finder_eta20 check-final-layout"
says = "check_layout: FAIL: pass bus pins in ascending bit order west to east, 2 out of order"
needs = ["build/jet_finder_eta20/final/jet_finder_eta20.def", "build/jet_finder_eta20/handoff/jet_finder_eta20_pass_pins.csv"]
release = true

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/jet_finder_eta20/handoff/jet_finder_eta20.lef"
command = "make TOP=jet_finder_eta20 check-lef"
says = "check_lef: FAIL: pin shapes in die coordinates"
needs = ["build/jet_finder_eta20/final/jet_finder_eta20.def", "build/jet_finder_eta20/handoff/jet_finder_eta20.lef"]
release = true

[[fault]]
name = "model_arc_edited"
build = "python3 tests/faults/edit_model_arc.py build/jet_finder_eta20/handoff/jet_finder_eta20_func_ss.lib"
command = "make TOP=jet_finder_eta20 check-model-func-ss"
says = "compare_models: outside: track0_valid     setup rise"
needs = ["build/jet_finder_eta20/handoff/jet_finder_eta20_func_ss.lib", "build/jet_finder_eta20/handoff/jet_finder_eta20.v", "build/jet_finder_eta20/handoff/jet_finder_eta20.spef"]
release = true

[[fault]]
name = "spare_cell_moved"
build = "python3 tests/faults/move_spare_cell.py build/jet_finder_eta20/final/jet_finder_eta20.def"
command = "make TOP=jet_finder_eta20 check-spares"
says = "spare_cells: FAIL: 1 moved"
needs = ["build/jet_finder_eta20/final/jet_finder_eta20.def", "build/jet_finder_eta20/layout/spare_cells.tsv"]
release = true

[[mode]]
name = "func"
sdc = ["constraints/jet_finder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_finder_shift.sdc"]

# Structure of the final netlist
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the subordinate answers every transfer OKAY, so HRESP is tied low as AHB-Lite allows"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "track0_data[28]", "track0_data[29]",
  "track0_data[30]", "track0_data[31]", "track0_data[60]", "track0_data[61]", "track0_data[62]", "track0_data[63]",
  "track0_data[64]", "track0_data[65]", "track0_data[66]", "track0_data[67]", "track0_data[68]", "track0_data[69]",
  "track0_data[70]", "track0_data[71]", "track0_data[72]", "track0_data[73]", "track0_data[74]", "track0_data[75]",
  "track0_data[76]", "track0_data[77]", "track0_data[78]", "track0_data[79]", "track0_data[80]", "track0_data[81]",
  "track0_data[82]", "track0_data[83]", "track0_data[84]", "track0_data[85]", "track0_data[86]", "track0_data[87]",
  "track0_data[88]", "track0_data[89]", "track0_data[90]", "track0_data[91]", "track0_data[92]", "track0_data[93]",
  "track0_data[94]", "track0_data[95]", "track1_data[28]", "track1_data[29]", "track1_data[30]", "track1_data[31]",
  "track1_data[60]", "track1_data[61]", "track1_data[62]", "track1_data[63]", "track1_data[64]", "track1_data[65]",
  "track1_data[66]", "track1_data[67]", "track1_data[68]", "track1_data[69]", "track1_data[70]", "track1_data[71]",
  "track1_data[72]", "track1_data[73]", "track1_data[74]", "track1_data[75]", "track1_data[76]", "track1_data[77]",
  "track1_data[78]", "track1_data[79]", "track1_data[80]", "track1_data[81]", "track1_data[82]", "track1_data[83]",
  "track1_data[84]", "track1_data[85]", "track1_data[86]", "track1_data[87]", "track1_data[88]", "track1_data[89]",
  "track1_data[90]", "track1_data[91]", "track1_data[92]", "track1_data[93]", "track1_data[94]", "track1_data[95]",
]
reason = "fields that the design does not use: the byte lane of the word address, HSIZE (every access is a word), HTRANS[0] (SEQ and NONSEQ act alike), write data above the widest 16-bit register, phi bits 3:0 below the 8-bit MET table index, and track word bits 95:60"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func"]
reason = "the core reset pin clears its two-stage synchronizer at once and is released through it"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.stage1_q", "u_fab_reset.stage2_q"]
modes = ["func"]
reason = "the fabric reset pin clears its two-stage synchronizer at once and is released through it"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_ahb.hreadyout_q"]
modes = ["func"]
reason = "not a synchronizer: AHB-Lite asks a subordinate in reset to drive HREADYOUT high, so the fabric reset pin sets the ready register at once, with no stage between; in reset the register's next state is high at every edge but one that takes a transfer, which the fabric addresses only after the pin has risen, and the pin's release is timed by the reset pins' delay bound"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_q", "u_config.acknowledge_q", "u_config.status_q", "u_counters.request_q", "u_counters.acknowledge_q"]
reason = "the levels of the two four-phase handshakes and the stretched core-in-reset status, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config.transfer_q"]
to = ["u_config.pending_q"]
reason = "a commit loads the configuration set into the transfer register only while no handshake is in flight, and it is held until the acknowledge; the core loads its pending copy on the synchronized request, and after a core reset only once it has seen the request low; a fabric reset drops no request that is up, so no acknowledge is taken for a later request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_q"]
to = ["u_counters.copy_q"]
reason = "the core holds the counter snapshot from the synchronized request until the fabric has loaded it on the synchronized acknowledge, two to three fabric cycles after it changes; a fabric reset drops no request that is up, so no acknowledge is taken for a later request"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL has the scan ports but no chains"

# The derivative's power target on its own workload: the ten SRAMs' locked
# 28.30 mW and at most 19.1 mW of the block's own cells
[[goal]]
figure = "power_mw"
max = 47.4

# Feed points where the chip's bumps land on the M9 straps, 43.2 um apart for
# each net, as written by make TOP=jet_finder_eta20 feed_points from the power
# grid of the present outline
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 11.360, 13.980], ["M9", 11.360, 19.980], ["M9", 11.360, 25.980], ["M9", 54.560, 13.980], ["M9", 54.560, 19.980], ["M9", 54.560, 25.980], ["M9", 97.760, 13.980], ["M9", 97.760, 19.980], ["M9", 97.760, 25.980], ["M9", 140.960, 13.980], ["M9", 140.960, 19.980], ["M9", 140.960, 25.980], ["M9", 184.160, 13.980], ["M9", 184.160, 19.980], ["M9", 184.160, 25.980], ["M9", 11.360, 57.180], ["M9", 11.360, 63.180], ["M9", 11.360, 69.180], ["M9", 54.560, 57.180], ["M9", 54.560, 63.180], ["M9", 54.560, 69.180], ["M9", 97.760, 57.180], ["M9", 97.760, 63.180], ["M9", 97.760, 69.180], ["M9", 140.960, 57.180], ["M9", 140.960, 63.180], ["M9", 140.960, 69.180], ["M9", 184.160, 57.180], ["M9", 184.160, 63.180], ["M9", 184.160, 69.180], ["M9", 11.360, 100.380], ["M9", 11.360, 106.380], ["M9", 11.360, 112.380], ["M9", 54.560, 100.380], ["M9", 54.560, 106.380], ["M9", 54.560, 112.380], ["M9", 97.760, 100.380], ["M9", 97.760, 106.380], ["M9", 97.760, 112.380], ["M9", 140.960, 100.380], ["M9", 140.960, 106.380], ["M9", 140.960, 112.380], ["M9", 184.160, 100.380], ["M9", 184.160, 106.380], ["M9", 184.160, 112.380]]
sources.VSS = [["M9", 29.760, 35.580], ["M9", 29.760, 41.580], ["M9", 29.760, 47.580], ["M9", 72.960, 35.580], ["M9", 72.960, 41.580], ["M9", 72.960, 47.580], ["M9", 116.160, 35.580], ["M9", 116.160, 41.580], ["M9", 116.160, 47.580], ["M9", 159.360, 35.580], ["M9", 159.360, 41.580], ["M9", 159.360, 47.580], ["M9", 202.560, 35.580], ["M9", 202.560, 41.580], ["M9", 202.560, 47.580], ["M9", 29.760, 78.780], ["M9", 29.760, 84.780], ["M9", 29.760, 90.780], ["M9", 72.960, 78.780], ["M9", 72.960, 84.780], ["M9", 72.960, 90.780], ["M9", 116.160, 78.780], ["M9", 116.160, 84.780], ["M9", 116.160, 90.780], ["M9", 159.360, 78.780], ["M9", 159.360, 84.780], ["M9", 159.360, 90.780], ["M9", 202.560, 78.780], ["M9", 202.560, 84.780], ["M9", 202.560, 90.780], ["M9", 29.760, 121.980], ["M9", 29.760, 127.980], ["M9", 29.760, 133.980], ["M9", 72.960, 121.980], ["M9", 72.960, 127.980], ["M9", 72.960, 133.980], ["M9", 116.160, 121.980], ["M9", 116.160, 127.980], ["M9", 116.160, 133.980], ["M9", 159.360, 121.980], ["M9", 159.360, 127.980], ["M9", 159.360, 133.980], ["M9", 202.560, 121.980], ["M9", 202.560, 127.980], ["M9", 202.560, 133.980]]
