// Result formatter

module result_formatter
  import jet_finder_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic event_open,
  input  logic [8:0] event_cycle,
  input  logic [2:0] best_z,
  input  logic [23:0] best_ht,
  input  logic [4:0] best_count,
  input  logic [LIST_LENGTH-1:0] best_jet_valid,
  input  logic [LIST_LENGTH-1:0][19:0] best_jet_pt,
  input  logic [LIST_LENGTH-1:0][ETA_WIDTH-1:0] best_jet_eta,
  input  logic [LIST_LENGTH-1:0][4:0] best_jet_phi,
  input  logic [25:0] met_magnitude,
  input  logic [11:0] met_angle,
  output logic [63:0] result_data,
  output logic result_valid
);

  localparam int HT_WORD = LIST_LENGTH;
  localparam int MET_WORD = LIST_LENGTH + 1;

  // Count the words
  logic word_on_q;
  logic [4:0] word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_on_q <= 1'b0;
    end else if (event_open && event_cycle == 9'(RESULT_FIRST - 2)) begin
      word_on_q <= 1'b1;
    end else if (word_q == 5'(RESULT_WORDS - 1)) begin
      word_on_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!word_on_q) begin
      word_q <= '0;
    end else begin
      word_q <= word_q + 5'd1;
    end
  end

  // Format the word
  logic [63:0] word;
  logic [3:0] rank;

  assign rank = word_q[3:0];

  always_comb begin
    word = '0;
    if (word_q == 5'(MET_WORD)) begin
      word[63:60] = 4'd3;
      word[59:48] = met_angle;
      word[42:40] = best_z;
      word[25:0] = met_magnitude;
    end else if (word_q == 5'(HT_WORD)) begin
      word[63:60] = 4'd2;
      word[52:48] = best_count;
      word[42:40] = best_z;
      word[23:0] = best_ht;
    end else if (best_jet_valid[rank]) begin
      word[63:60] = 4'd1;
      word[51:48] = rank;
      word[42:40] = best_z;
      word[36:32] = best_jet_phi[rank];
      word[28:24] = 5'(best_jet_eta[rank]);
      word[19:0] = best_jet_pt[rank];
    end
  end

  // Register the outputs
  logic [63:0] result_data_q;
  logic result_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_data_q <= '0;
      result_valid_q <= 1'b0;
    end else if (word_on_q) begin
      result_data_q <= word;
      result_valid_q <= 1'b1;
    end else begin
      result_data_q <= '0;
      result_valid_q <= 1'b0;
    end
  end

  assign result_data = result_data_q;
  assign result_valid = result_valid_q;

endmodule
