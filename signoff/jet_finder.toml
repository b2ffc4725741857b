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

# Feed points where the chip's bumps land on the M9 straps, 43.2 um apart for each net
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["M9", 11.360, 5.880], ["M9", 11.360, 11.880], ["M9", 11.360, 17.880], ["M9", 54.560, 5.880], ["M9", 54.560, 11.880], ["M9", 54.560, 17.880], ["M9", 97.760, 5.880], ["M9", 97.760, 11.880], ["M9", 97.760, 17.880], ["M9", 140.960, 5.880], ["M9", 140.960, 11.880], ["M9", 140.960, 17.880], ["M9", 184.160, 5.880], ["M9", 184.160, 11.880], ["M9", 184.160, 17.880], ["M9", 11.360, 49.080], ["M9", 11.360, 55.080], ["M9", 11.360, 61.080], ["M9", 54.560, 49.080], ["M9", 54.560, 55.080], ["M9", 54.560, 61.080], ["M9", 97.760, 49.080], ["M9", 97.760, 55.080], ["M9", 97.760, 61.080], ["M9", 140.960, 49.080], ["M9", 140.960, 55.080], ["M9", 140.960, 61.080], ["M9", 184.160, 49.080], ["M9", 184.160, 55.080], ["M9", 184.160, 61.080], ["M9", 11.360, 92.280], ["M9", 11.360, 98.280], ["M9", 11.360, 104.280], ["M9", 54.560, 92.280], ["M9", 54.560, 98.280], ["M9", 54.560, 104.280], ["M9", 97.760, 92.280], ["M9", 97.760, 98.280], ["M9", 97.760, 104.280], ["M9", 140.960, 92.280], ["M9", 140.960, 98.280], ["M9", 140.960, 104.280], ["M9", 184.160, 92.280], ["M9", 184.160, 98.280], ["M9", 184.160, 104.280]]
sources.VSS = [["M9", 29.760, 27.480], ["M9", 29.760, 33.480], ["M9", 29.760, 39.480], ["M9", 72.960, 27.480], ["M9", 72.960, 33.480], ["M9", 72.960, 39.480], ["M9", 116.160, 27.480], ["M9", 116.160, 33.480], ["M9", 116.160, 39.480], ["M9", 159.360, 27.480], ["M9", 159.360, 33.480], ["M9", 159.360, 39.480], ["M9", 29.760, 70.680], ["M9", 29.760, 76.680], ["M9", 29.760, 82.680], ["M9", 72.960, 70.680], ["M9", 72.960, 76.680], ["M9", 72.960, 82.680], ["M9", 116.160, 70.680], ["M9", 116.160, 76.680], ["M9", 116.160, 82.680], ["M9", 159.360, 70.680], ["M9", 159.360, 76.680], ["M9", 159.360, 82.680], ["M9", 29.760, 113.880], ["M9", 29.760, 119.880], ["M9", 29.760, 125.880], ["M9", 72.960, 113.880], ["M9", 72.960, 119.880], ["M9", 72.960, 125.880], ["M9", 116.160, 113.880], ["M9", 116.160, 119.880], ["M9", 116.160, 125.880], ["M9", 159.360, 113.880], ["M9", 159.360, 119.880], ["M9", 159.360, 125.880]]
