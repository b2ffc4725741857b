// Track-jet and MET finder

// The derivative's top takes its own name, and every name below the top,
// which the layout scripts query, is the same at each size.
`ifndef JET_FINDER_ETA20
module jet_finder
`else
module jet_finder_eta20
`endif
  import jet_finder_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic [95:0] track0_data,
  input  logic track0_valid,
  input  logic track0_start,
  input  logic [95:0] track1_data,
  input  logic track1_valid,
  input  logic track1_start,
  output logic [63:0] result_data,
  output logic result_valid,
  input  logic [383:0] pass_in_data,
  input  logic pass_in_valid,
  output logic [383:0] pass_out_data,
  output logic pass_out_valid,
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int JETS = ETA_BINS / 2;
  localparam int CUTOFF_WIDTH = $clog2(QUEUE_DEPTH * BANKS + 1);

  // Synchronize the resets
  logic core_reset;
  logic fabric_reset;

  reset_sync u_core_reset (
    .clk(clk_core),
    .pin_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_sync u_fab_reset (
    .clk(clk_fab),
    .pin_n(rst_fab_n),
    .test_mode(test_mode),
    .reset(fabric_reset)
  );

  // Hold the scan chain output until stitching
  assign scan_out = '0;

  // Configuration
  config_t active_config;
  config_t fabric_config;
  logic commit;
  logic commit_wait;
  logic transfer_open;
  logic core_in_reset;
  logic event_hold;

  config_sync u_config (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .clk_fab(clk_fab),
    .fabric_reset(fabric_reset),
    .scan_en(scan_en),
    .fabric_config(fabric_config),
    .commit(commit),
    .commit_wait(commit_wait),
    .transfer_open(transfer_open),
    .core_in_reset(core_in_reset),
    .event_hold(event_hold),
    .active_config(active_config)
  );

  // Input lanes
  logic [1:0] accept;
  logic [1:0] word_valid;
  logic [1:0] word_start;
  logic [1:0] offer_valid;
  logic [1:0][BANKS-1:0] offer_bank_select;
  logic [1:0][6:0] offer_address;
  logic [1:0][1:0] offer_lane;
  logic [1:0][15:0] offer_pt;
  logic [1:0][11:4] offer_phi;
  logic [1:0][2:0] offer_z;

  track_binner u_binner_0 (
    .clk(clk_core),
    .reset(core_reset),
    .track_data(track0_data),
    .track_valid(track0_valid),
    .track_start(track0_start),
    .active_config(active_config),
    .accept(accept[0]),
    .word_valid(word_valid[0]),
    .word_start(word_start[0]),
    .offer_valid(offer_valid[0]),
    .offer_bank_select(offer_bank_select[0]),
    .offer_address(offer_address[0]),
    .offer_lane(offer_lane[0]),
    .offer_pt(offer_pt[0]),
    .offer_phi(offer_phi[0]),
    .offer_z(offer_z[0])
  );

  track_binner u_binner_1 (
    .clk(clk_core),
    .reset(core_reset),
    .track_data(track1_data),
    .track_valid(track1_valid),
    .track_start(track1_start),
    .active_config(active_config),
    .accept(accept[1]),
    .word_valid(word_valid[1]),
    .word_start(word_start[1]),
    .offer_valid(offer_valid[1]),
    .offer_bank_select(offer_bank_select[1]),
    .offer_address(offer_address[1]),
    .offer_lane(offer_lane[1]),
    .offer_pt(offer_pt[1]),
    .offer_phi(offer_phi[1]),
    .offer_z(offer_z[1])
  );

  // Event time base
  logic event_open;
  logic [8:0] event_cycle;
  logic clear_pending;
  logic clearing;
  logic [6:0] clear_address;
  logic event_increment;
  logic [1:0] track_increment;
  logic [1:0] input_drop_increment;
  logic [1:0] refused_increment;

  event_sequencer u_sequencer (
    .clk(clk_core),
    .reset(core_reset),
    .word_valid(word_valid),
    .word_start(word_start),
    .accept(accept),
    .event_open(event_open),
    .event_cycle(event_cycle),
    .event_hold(event_hold),
    .clear_pending(clear_pending),
    .clearing(clearing),
    .clear_address(clear_address),
    .event_increment(event_increment),
    .track_increment(track_increment),
    .input_drop_increment(input_drop_increment),
    .refused_increment(refused_increment)
  );

  // Bank queues
  logic [BANKS-1:0] issue_valid;
  logic [BANKS-1:0][6:0] issue_address;
  logic [BANKS-1:0][1:0] issue_lane;
  logic [BANKS-1:0][15:0] issue_pt;
  logic [1:0] queue_drop_increment;
  logic [CUTOFF_WIDTH-1:0] cutoff_drop_increment;

  bank_router u_router (
    .clk(clk_core),
    .reset(core_reset),
    .event_open(event_open),
    .event_cycle(event_cycle),
    .offer_valid(offer_valid),
    .offer_bank_select(offer_bank_select),
    .offer_address(offer_address),
    .offer_lane(offer_lane),
    .offer_pt(offer_pt),
    .issue_valid(issue_valid),
    .issue_address(issue_address),
    .issue_lane(issue_lane),
    .issue_pt(issue_pt),
    .queue_drop_increment(queue_drop_increment),
    .cutoff_drop_increment(cutoff_drop_increment)
  );

  // Bank update and memory
  logic [BANKS-1:0] scan_read;
  logic [6:0] scan_address;
  logic [BANKS-1:0][63:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic scan_valid;
    logic [6:0] scan_word;
    logic memory_write_enable;
    logic [6:0] memory_write_address;
    logic [63:0] memory_write_data;
    logic [3:0] memory_write_mask;
    logic memory_read_enable;
    logic [6:0] memory_read_address;
    logic [63:0] memory_read_data;

    // Share the scan port between the clear sweep and the cluster scan
    assign scan_valid = clearing || scan_read[b];
    assign scan_word = clearing ? clear_address : scan_address;

    bank_update u_update (
      .clk(clk_core),
      .reset(core_reset),
      .issue_valid(issue_valid[b]),
      .issue_address(issue_address[b]),
      .issue_lane(issue_lane[b]),
      .issue_pt(issue_pt[b]),
      .clear_pending(clear_pending),
      .scan_valid(scan_valid),
      .scan_address(scan_word),
      .read_data(bank_read_data[b]),
      .memory_write_enable(memory_write_enable),
      .memory_write_address(memory_write_address),
      .memory_write_data(memory_write_data),
      .memory_write_mask(memory_write_mask),
      .memory_read_enable(memory_read_enable),
      .memory_read_address(memory_read_address),
      .memory_read_data(memory_read_data)
    );

    bank_memory u_memory (
      .clk(clk_core),
      .write_enable(memory_write_enable),
      .write_address(memory_write_address),
      .write_data(memory_write_data),
      .write_mask(memory_write_mask),
      .read_enable(memory_read_enable),
      .read_address(memory_read_address),
      .read_data(memory_read_data)
    );
  end

  // MET sums
  logic signed [7:0][24:0] met_x;
  logic signed [7:0][24:0] met_y;

  met_accumulator u_met (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .event_open(event_open),
    .event_cycle(event_cycle),
    .track_valid(offer_valid),
    .track_pt(offer_pt),
    .track_phi(offer_phi),
    .track_z(offer_z),
    .met_x(met_x),
    .met_y(met_y)
  );

  // Cluster scan
  logic step_valid;
  logic step_first;
  logic step_last;
  logic [2:0] step_slice;
  logic [JETS-1:0] jet_valid;
  logic [JETS-1:0][19:0] jet_pt;
  logic [JETS-1:0][ETA_WIDTH-1:0] jet_eta;
  logic [JETS-1:0][4:0] jet_phi;

  cluster_scan u_scan (
    .clk(clk_core),
    .reset(core_reset),
    .event_open(event_open),
    .event_cycle(event_cycle),
    .seed_min(active_config.seed_min),
    .read_data(bank_read_data),
    .scan_read(scan_read),
    .scan_address(scan_address),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_slice(step_slice),
    .jet_valid(jet_valid),
    .jet_pt(jet_pt),
    .jet_eta(jet_eta),
    .jet_phi(jet_phi)
  );

  // Jet lists and best slice
  logic best_valid;
  logic [2:0] best_z;
  logic [23:0] best_ht;
  logic [4:0] best_count;
  logic [LIST_LENGTH-1:0] best_jet_valid;
  logic [LIST_LENGTH-1:0][19:0] best_jet_pt;
  logic [LIST_LENGTH-1:0][ETA_WIDTH-1:0] best_jet_eta;
  logic [LIST_LENGTH-1:0][4:0] best_jet_phi;

  jet_sorter u_sorter (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .jet_min(active_config.jet_min),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_slice(step_slice),
    .jet_valid(jet_valid),
    .jet_pt(jet_pt),
    .jet_eta(jet_eta),
    .jet_phi(jet_phi),
    .best_valid(best_valid),
    .best_z(best_z),
    .best_ht(best_ht),
    .best_count(best_count),
    .best_jet_valid(best_jet_valid),
    .best_jet_pt(best_jet_pt),
    .best_jet_eta(best_jet_eta),
    .best_jet_phi(best_jet_phi)
  );

  // MET of the best slice
  logic [25:0] met_magnitude;
  logic [11:0] met_angle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic met_done;
  /* verilator lint_on UNUSEDSIGNAL */

  met_cordic u_cordic (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .start(best_valid),
    .slice(best_z),
    .met_x(met_x),
    .met_y(met_y),
    .magnitude(met_magnitude),
    .angle(met_angle),
    .done(met_done)
  );

  // Result words
  result_formatter u_formatter (
    .clk(clk_core),
    .reset(core_reset),
    .event_open(event_open),
    .event_cycle(event_cycle),
    .best_z(best_z),
    .best_ht(best_ht),
    .best_count(best_count),
    .best_jet_valid(best_jet_valid),
    .best_jet_pt(best_jet_pt),
    .best_jet_eta(best_jet_eta),
    .best_jet_phi(best_jet_phi),
    .met_magnitude(met_magnitude),
    .met_angle(met_angle),
    .result_data(result_data),
    .result_valid(result_valid)
  );

  // Registers and counters
  logic [5:0][31:0] fabric_counters;

  ahb_registers u_ahb (
    .clk(clk_fab),
    .reset(fabric_reset),
    .pin_n(rst_fab_n),
    .scan_en(scan_en),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .fabric_config(fabric_config),
    .commit(commit),
    .commit_wait(commit_wait),
    .transfer_open(transfer_open),
    .core_in_reset(core_in_reset),
    .fabric_counters(fabric_counters)
  );

  counter_sync u_counters (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .clk_fab(clk_fab),
    .fabric_reset(fabric_reset),
    .scan_en(scan_en),
    .event_increment(event_increment),
    .track_increment(track_increment),
    .input_drop_increment(input_drop_increment),
    .queue_drop_increment(queue_drop_increment),
    .cutoff_drop_increment(cutoff_drop_increment),
    .refused_increment(refused_increment),
    .core_in_reset(core_in_reset),
    .fabric_counters(fabric_counters)
  );

  // Pass bus
  pass_pipe u_pass (
    .clk(clk_core),
    .reset(core_reset),
    .in_data(pass_in_data),
    .in_valid(pass_in_valid),
    .out_data(pass_out_data),
    .out_valid(pass_out_valid)
  );

endmodule
