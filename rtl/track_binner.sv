// Track input and binning

module track_binner
  import jet_finder_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]          track_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 track_valid,
  input  logic                 track_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t              active_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 accept,
  output logic                 word_valid,
  output logic                 word_start,
  output logic                 offer_valid,
  output logic [BANKS-1:0]     offer_bank_select,
  output logic [6:0]           offer_address,
  output logic [1:0]           offer_lane,
  output logic [15:0]          offer_pt,
  output logic [11:4]          offer_phi,
  output logic [2:0]           offer_z
);

  localparam int GROUP_WIDTH = ETA_WIDTH - 2;

  // input registers
  logic word_valid_q;
  logic word_start_q;
  logic [15:0] word_pt_q;
  logic [11:0] word_eta_q;
  logic [11:4] word_phi_q;
  logic [11:0] word_z0_q;
  logic [3:0] word_stubs_q;
  logic [3:0] word_chi2_q;

  // offer registers
  logic offer_valid_q;
  logic [BANKS-1:0] bank_select_q;
  logic [6:0] address_q;
  logic [1:0] lane_q;
  logic [15:0] pt_q;
  logic [11:4] phi_q;

  logic quality;
  logic [2:0] z_bin;
  logic [ETA_WIDTH-1:0] eta_bin;
  logic [GROUP_WIDTH-1:0] group;
  logic [BANKS-1:0] bank_select;

  // register the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
      word_start_q <= 1'b0;
    end else begin
      word_valid_q <= track_valid;
      word_start_q <= track_valid && track_start;
    end
  end

  // unpack the word, leaving out the unused phi bits
  always_ff @(posedge clk) begin
    word_pt_q <= track_data[15:0];
    word_eta_q <= track_data[27:16];
    word_phi_q <= track_data[39:32];
    word_z0_q <= track_data[51:40];
    word_stubs_q <= track_data[55:52];
    word_chi2_q <= track_data[59:56];
  end

  assign word_valid = word_valid_q;
  assign word_start = word_start_q;

  // apply the quality cut
  assign quality = word_pt_q >= active_config.pt_min
                && word_stubs_q >= active_config.stub_min
                && word_chi2_q <= active_config.chi2_max;

  // count the boundaries reached
  always_comb begin
    z_bin = 3'd0;
    for (int i = 0; i < Z_BOUNDS; i++) begin
      z_bin = z_bin + 3'(word_z0_q >= active_config.z_bound[i]);
    end
  end

  always_comb begin
    eta_bin = '0;
    for (int i = 0; i < ETA_BOUNDS; i++) begin
      eta_bin = eta_bin + ETA_WIDTH'(word_eta_q >= active_config.eta_bound[i]);
    end
  end

  // decode the bank from phi parity and eta group
  assign group = eta_bin[ETA_WIDTH-1:2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = (word_phi_q[7] == (b >= ETA_GROUPS)) && 32'(group) == b % ETA_GROUPS;
    end
  end

  // register the offer
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= accept && quality;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      bank_select_q <= bank_select;
      address_q <= {z_bin, word_phi_q[11:8]};
      lane_q <= eta_bin[1:0];
      pt_q <= word_pt_q;
      phi_q <= word_phi_q;
    end
  end

  assign offer_valid = offer_valid_q;
  assign offer_bank_select = bank_select_q;
  assign offer_address = address_q;
  assign offer_lane = lane_q;
  assign offer_pt = pt_q;
  assign offer_phi = phi_q;
  assign offer_z = address_q[6:4];

endmodule
