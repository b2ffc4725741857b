# Jet finder metal-only ECO trial

include = "signoff/jet_finder.limits.toml"
design = "design.json"
patience = 3

# The trial change, made on the spares of the release layout. The synthesized
# netlist is the patched RTL's, which equiv proves the changed layout against.
[files]
synth = "build/jet_finder/metal_trial/synth/jet_finder.v"
def = "build/jet_finder/metal_trial/layout/jet_finder.def"
gds = "build/jet_finder/metal_trial/layout/jet_finder.gds"

# A metal-only change keeps every cell of the base layers in its place
[frozen]
start = "build/jet_finder/final/jet_finder.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# Bank SRAM, views from scripts/sram_views.py
[[macro]]
name = "sram_1r1w_128x64"
lef = "views/sram_1r1w_128x64.lef"
lib = { slow = "views/sram_1r1w_128x64_ss.lib", typical = "views/sram_1r1w_128x64_tt.lib", fast = "views/sram_1r1w_128x64_ff.lib" }
model = ["rtl/sram_1r1w_128x64.sv"]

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

# Feed points where the chip's bumps land on the M9 straps, 43.2 um apart for each net
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 11.360, 5.745], ["M9", 11.360, 11.745], ["M9", 11.360, 17.745], ["M9", 54.560, 5.745], ["M9", 54.560, 11.745], ["M9", 54.560, 17.745], ["M9", 97.760, 5.745], ["M9", 97.760, 11.745], ["M9", 97.760, 17.745], ["M9", 140.960, 5.745], ["M9", 140.960, 11.745], ["M9", 140.960, 17.745], ["M9", 184.160, 5.745], ["M9", 184.160, 11.745], ["M9", 184.160, 17.745], ["M9", 11.360, 48.945], ["M9", 11.360, 54.945], ["M9", 11.360, 60.945], ["M9", 54.560, 48.945], ["M9", 54.560, 54.945], ["M9", 54.560, 60.945], ["M9", 97.760, 48.945], ["M9", 97.760, 54.945], ["M9", 97.760, 60.945], ["M9", 140.960, 48.945], ["M9", 140.960, 54.945], ["M9", 140.960, 60.945], ["M9", 184.160, 48.945], ["M9", 184.160, 54.945], ["M9", 184.160, 60.945], ["M9", 11.360, 92.145], ["M9", 11.360, 98.145], ["M9", 11.360, 104.145], ["M9", 54.560, 92.145], ["M9", 54.560, 98.145], ["M9", 54.560, 104.145], ["M9", 97.760, 92.145], ["M9", 97.760, 98.145], ["M9", 97.760, 104.145], ["M9", 140.960, 92.145], ["M9", 140.960, 98.145], ["M9", 140.960, 104.145], ["M9", 184.160, 92.145], ["M9", 184.160, 98.145], ["M9", 184.160, 104.145]]
sources.VSS = [["M9", 29.760, 27.345], ["M9", 29.760, 33.345], ["M9", 29.760, 39.345], ["M9", 72.960, 27.345], ["M9", 72.960, 33.345], ["M9", 72.960, 39.345], ["M9", 116.160, 27.345], ["M9", 116.160, 33.345], ["M9", 116.160, 39.345], ["M9", 159.360, 27.345], ["M9", 159.360, 33.345], ["M9", 159.360, 39.345], ["M9", 29.760, 70.545], ["M9", 29.760, 76.545], ["M9", 29.760, 82.545], ["M9", 72.960, 70.545], ["M9", 72.960, 76.545], ["M9", 72.960, 82.545], ["M9", 116.160, 70.545], ["M9", 116.160, 76.545], ["M9", 116.160, 82.545], ["M9", 159.360, 70.545], ["M9", 159.360, 76.545], ["M9", 159.360, 82.545], ["M9", 29.760, 113.745], ["M9", 29.760, 119.745], ["M9", 29.760, 125.745], ["M9", 72.960, 113.745], ["M9", 72.960, 119.745], ["M9", 72.960, 125.745], ["M9", 116.160, 113.745], ["M9", 116.160, 119.745], ["M9", 116.160, 125.745], ["M9", 159.360, 113.745], ["M9", 159.360, 119.745], ["M9", 159.360, 125.745]]
