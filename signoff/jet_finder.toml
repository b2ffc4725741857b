# Jet finder sign-off

include = "signoff/jet_finder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/jet_finder/synth/jet_finder.v"
def = "build/jet_finder/final/jet_finder.def"
gds = "build/jet_finder/final/jet_finder.gds"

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

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL has the scan ports but no chains"

[power]
mode = "func"
workload = "test=workload"
