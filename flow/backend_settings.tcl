# Back-end settings

# corners
set fast_liberty_files {}
foreach flavour $cell_flavours {
  lappend fast_liberty_files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_FF_nldm_2*]]
}
lappend fast_liberty_files $::env(SRAM_VIEWS)/${sram_master}_ff.lib
lappend fast_liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_2*]
set typical_liberty_files {}
foreach flavour $cell_flavours {
  lappend typical_liberty_files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_TT_nldm_2*]]
}
lappend typical_liberty_files $::env(SRAM_VIEWS)/${sram_master}_tt.lib
lappend typical_liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*]
set extraction_rules $platform_dir/rcx_patterns.rules

# clock tree
# The builder sizes each level from BUFx4f to BUFx12f. Behind the clock gates a
# leaf cluster holds few gate pins for many registers, and BUFx12f throughout
# drew 0.8 mW more on the workload for the same skew.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
# Leaf clusters of up to 32 sinks within 40 um. With 24 within 30 um the
# synthesis at 833 ps left 316 leaves of eight registers or fewer and put most
# registers nine levels deep; the larger clusters take a level off and draw
# 0.7 mW less in the tree.
set clock_sink_cluster_size 32
set clock_sink_cluster_diameter 40
set sram_clock_pins {clk0 clk1}
# Clock each SRAM from a buffer of its own two levels above the nearest
# register leaf, about 10 ps ahead of the registers at FF. Its inputs then need
# far fewer hold buffers, which otherwise fill the channel, and its read data
# have time to spare. With no buffer the pins hang on the upper net itself.
set sram_clock_levels_ahead 2
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Clock the registers behind these inputs from buffers of their own, hung this
# many levels above their leaf. Their hold budget counts from the mean
# register's early arrival, so at the mean each pass-bus bit needed about
# 45 ps of hold delay at FF. Sign-off allows a port register 41.65 ps (5% of
# the period) from the mean at any corner; the stage fails at the lead below.
# The derivative's release layout gained 7.8 ps of lead from the tree to
# sign-off, so a group that leads by more than 30 ps at SS is hung one level
# lower.
set early_clock_inputs {pass_in_data pass_in_valid}
set early_clock_levels_ahead 2
set early_clock_group_lead 30
set early_clock_max_lead 36

# The chains are stitched again leaf by leaf, and runs of this many
# neighbouring leaves are put in falling order of clock arrival.
set scan_leaf_window 4

# A clock with this few registers may be left without a tree, which sign-off fails.
set small_clock_registers 10

# timing repair
set repair_setup_margin 10
# The hold margin covers what detailed routing and extraction take from a
# path repaired on estimated wires, about 5 ps on release 1.3's worst path,
# and the 0.4 ps by which sign-off read that path better than the flow.
set repair_hold_margin 6

# Hold repair alone may use the kit's delay cell HB4xp67, which the don't-use
# pattern *xp* bars elsewhere. It gives about 30 ps at FF in 0.10 um2, where
# the repair took three BUFx2 of 0.07 um2 each, so fewer cells switch with the
# data that they delay. Given HB1xp67 to HB4xp67, the repair took the smallest
# for most ends.
set hold_cells {HB4xp67_ASAP7_75t_L}

# Stages whose hold repair pads only the ends that miss the margin. Without
# this the repair on global routes also padded about a thousand ends that met
# it; the routed stage then mends the ends that routing takes below the margin.
set hold_repair_missed_stages {cts route}
set routed_hold_repair 1
set port_buffer_cell BUFx2_ASAP7_75t_L

# routing
# The horizontal layers keep the most capacity: the channel between the SRAM
# rows is the tightest place, and its horizontal M2 and M4 tracks decide the
# overflow there. With M4 at 0.15 the derivative's global route ended one or
# two tracks over on single M4 edges that still had free tracks, in each of
# five placements.
set route_layer_adjustments {M2 0.1 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
# Global routing weighs nets by congestion alone. By slack it drew the critical
# nets onto the shortest ways through the channel, where the derivative ended
# one track over on an M4 edge; on congestion alone four of its placements
# ended with none, and the repair on global routes gave the same setup slack.
set route_critical_nets_percentage 0
set route_bottom_layer M2
set route_top_layer M7
set route_iterations 64

# finishing
# Each threshold voltage needs fill of its own implant beside it.
set fill_cells {}
foreach flavour $cell_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
set supply_nets {VDD VSS}

# An engineering change clears the fill this far on each side of a cell that
# may move, and one row above and below, so that legalization finds sites close
# to the place that the patch gives the cell.
set eco_fill_window_um 2.0

# engineering change
# The change pads only the hold ends that miss its margin. It times them on
# sign-off's own parasitics of the finished layout where the level gives them,
# because the flow's extraction read hold at FF up to 3.7 ps better than
# sign-off's on the derivative. Routing the change then took up to 0.4 ps
# from the track inputs' hold in sign-off, so the margin is 0.5 ps above the
# flow's.
lappend hold_repair_missed_stages eco
set eco_hold_margin [expr {$repair_hold_margin + 0.5}]

# metal-only hold change
# jet_finder's last fix puts free spare buffers, or spare inverter pairs, in
# front of the hold ends that miss the margin on sign-off's parasitics of the
# finished layout, with new wires alone. On the base layout sign-off read the
# ends under 8 ps up to 2.0 ps worse than the flow (median 0.8 ps), so the
# ends are picked on its parasitics. Routing new wires took up to 0.4 ps from
# nearby ends on the derivative, so the margin is 0.5 ps above the flow's. A
# spare comes from the clusters within reach of the end, and an end must have
# room for the spare's delay at SS.
set metal_hold_margin [expr {$repair_hold_margin + 0.5}]
set metal_hold_reach 40.0
set metal_hold_setup_room 60
set metal_hold_buffer_preference 4.0
set metal_hold_buffer BUFx2_ASAP7_75t_L
set metal_hold_inverter INVx2_ASAP7_75t_L
set metal_hold_prefix metal_hold_net_

# power analysis
# Each net's bumps stand on a square grid over its supply-pin straps and feed
# them at points along the strap under the pad.
set ir_supply_voltage 0.7
set ir_limit_percent 3.0
set bump_pitch 43.2
set bump_pad 16.0
set bump_points {-6.0 0.0 6.0}
