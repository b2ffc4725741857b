# Layout settings

# inputs
foreach name {TOP PLATFORM_DIR SYNTH_NETLIST FLOW_SDC SRAM_VIEWS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1 "The environment variable $name is not set."
  }
}
set design $::env(TOP)
if {$design ni {jet_finder jet_finder_eta20}} {
  utl::error FLW 5 "TOP is $design, which is not a level of this flow."
}
set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(SYNTH_NETLIST)
set flow_sdc $::env(FLOW_SDC)
set sram_master sram_1r1w_128x64
set sram_lef $::env(SRAM_VIEWS)/$sram_master.lef
set sram_liberty $::env(SRAM_VIEWS)/${sram_master}_ss.lib

# setup
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_flavours {L SL}
set cell_lefs {}
foreach flavour $cell_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set liberty_files {}
foreach flavour $cell_flavours {
  lappend liberty_files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*]]
}
lappend liberty_files $sram_liberty

# The constraints drive the ports with an RVT buffer, so its library is read
# for timing, and no RVT cell is placed.
lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* ICG*}

# Spare cells carry this prefix, so that the scan, the repairs and the checks
# can leave them out, and an ECO script can find them.
set spare_prefix spare_

# layers and wire models
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# floorplan
set core_utilization 0.53
set core_aspect 1.5

# Each level's outline was fixed at its RTL freeze, from 53% of the frozen RTL's measured cell and macro area at
# 1.5:1. The derivative's freeze measured 8,238.7 um2 of cells, 933.3 um2 more for the scan swap and 7,238.5 um2 of
# SRAMs.
if {$design eq "jet_finder"} {
  set frozen_core {190.944 127.170}
} else {
  set frozen_core {215.514 143.640}
}
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_margin 4.0
set pins_west {track0_data track0_valid track0_start rst_core_n clk_core track1_start track1_valid track1_data}
set pins_east {result_data result_valid clk_fab rst_fab_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
  ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp scan_en test_mode scan_in scan_out}
set pins_south {pass_in_data pass_in_valid}
set pins_north {pass_out_data pass_out_valid}

# macros
set bank_pattern {g_bank[\[_.]?([0-9]+)[\]_.]*u_memory[./]u_sram$}

# The side halos close the gap between banks to cells. The gaps carry no pins,
# so the derivative, whose five banks take 200.07 um of a core about 215 um
# wide, keeps only the SRAM grid's own halo at each side.
if {$design eq "jet_finder"} {
  set macro_halo {1.62 1.08}
  set macro_gap 3.24
} else {
  set macro_halo {0.54 1.08}
  set macro_gap 1.08
}
set macro_x_grid 0.108
set macro_south_orientation R0
set macro_north_orientation MX

# The channel is sized so that the sliced registers fill this share of it; the
# rest holds the cluster compares and sums, repair and hold buffers. At 0.35 (38
# rows) the horizontal layers between the banks' lane selects and adders ran
# at their limit; 45 rows give them 18% more tracks.
set channel_register_share 0.30

# Share of the rows outside the banks and channel that lie south of them. The
# derivative's scan, sorter and formatter fill the south band; with half the
# rows there, the sorter's list logic left the global route a track over.
if {$design eq "jet_finder"} {
  set south_band_share 0.5
} else {
  set south_band_share 0.59
}

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}

# The SRAM grid stops short of the cut rows, so the rails beside a bank reach
# the core straps.
set sram_grid_halo 0.54
set sram_strap_m5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3}
set sram_strap_m6 {-width 0.288 -spacing 0.096 -pitch 1.92 -offset 0.5}
set strap_m7 {-width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0}
set strap_m8 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set strap_m9 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 6.0}
set supply_pin_layer M9

# The default via arrays break V6 spacing and the M8 to M9 wires in the deck.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_chain_count 16

# Chains by clock, numbered in this order; the scan port budgets of the
# constraints give clk_fab the last two chains. jet_finder's 9,430 clk_core and
# 885 clk_fab flops give chains of at most 674 and 443 flops, and the
# derivative's 11,821 and 981 give at most 845 and 491. A single clk_fab chain
# would be the longest at either size.
set scan_clock_chains {clk_core 14 clk_fab 2}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_twin_format {SDFHx%s_ASAP7_75t_%s}
set scan_exclude_patterns {{(^|\.)stage1_q($|\$|_reg)} {^u_core_reset\.} {^u_fab_reset\.}}
set scan_chain_band 10.8

# slice placement
set slice_bands_from_pins {read_data write_data forward}
set slice_forward_lanes {sum_q 1 sum_d1_q 2 sum_d2_q 3}
set slice_pass_margin 2
set slice_pass_rows 4
set slice_max_distance 2.0

# spare cells
# Each cluster holds the kinds that the block's logic uses most, and a scan
# flop of the block's own kind. NAND2 and NOR2 come four to a cluster, since a
# wide compare or enable is built of them. Every input is tied, so that no
# spare switches.
set spare_mix {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2 NOR2x1_ASAP7_75t_L 4
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x2_ASAP7_75t_L 1
  xnor2 XNOR2x2_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tied_high {SI}

# The spare flops are sinks of the clk_core tree. A tied clock, or a gate held
# off, would leave them unclocked, which the timer reports as a constraint gap.
set spare_clock clk_core

# The grid puts a cluster about every 24 x 18 um; points on an SRAM move up to
# the limit to free rows, or are dropped.
set spare_clock_pins {clk_core clk_fab}
set spare_clock_pin_keepout 12.0
if {$design eq "jet_finder"} {
  set spare_columns 8
  set spare_rows 7
  set spare_min_clusters 40
} else {
  set spare_columns 9
  set spare_rows 8
  set spare_min_clusters 50
}
set spare_cluster_rows 2
set spare_snap_limit 6.0

# global placement
set place_density 0.60

# placement and repair
set repair_slew_margin 10
set repair_cap_margin 10
set setup_margin 10
set slvt_share_limit 28
# Each SRAM draws sign-off's estimate at 833 ps, 2.5 mW at 1.0625 GHz scaled
# with the clock.
set sram_power 2.83e-3
