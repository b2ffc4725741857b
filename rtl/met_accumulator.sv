// MET sums

module met_accumulator
  import jet_finder_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        event_open,
  input  logic [8:0]                  event_cycle,
  input  logic [1:0]                  track_valid,
  input  logic [1:0][15:0]            track_pt,
  input  logic [1:0][11:4]            track_phi,
  input  logic [1:0][2:0]             track_z,
  output logic signed [7:0][24:0]     met_x,
  output logic signed [7:0][24:0]     met_y
);

  localparam int CLEAR_CYCLE = 2;

  // quarter-wave cosine table
  localparam logic [11:0] COSINE [64] = '{
    12'd4095, 12'd4092, 12'd4087, 12'd4080, 12'd4070, 12'd4058, 12'd4043, 12'd4026,
    12'd4006, 12'd3984, 12'd3960, 12'd3933, 12'd3904, 12'd3872, 12'd3838, 12'd3802,
    12'd3764, 12'd3723, 12'd3680, 12'd3635, 12'd3588, 12'd3538, 12'd3486, 12'd3433,
    12'd3377, 12'd3319, 12'd3259, 12'd3197, 12'd3133, 12'd3068, 12'd3000, 12'd2931,
    12'd2860, 12'd2787, 12'd2713, 12'd2636, 12'd2559, 12'd2480, 12'd2399, 12'd2317,
    12'd2233, 12'd2148, 12'd2062, 12'd1975, 12'd1886, 12'd1796, 12'd1705, 12'd1613,
    12'd1521, 12'd1427, 12'd1332, 12'd1237, 12'd1141, 12'd1044, 12'd946,  12'd848,
    12'd750,  12'd651,  12'd551,  12'd451,  12'd351,  12'd251,  12'd151,  12'd50
  };

  logic clear_q;
  logic [1:0] valid_c_q;
  logic [1:0][2:0] z_c_q;
  logic signed [1:0][24:0] term_x_q;
  logic signed [1:0][24:0] term_y_q;
  logic signed [Z_SLICES-1:0][24:0] sum_x;
  logic signed [Z_SLICES-1:0][24:0] sum_y;
  logic pair;
  logic signed [1:0][24:0] add_x;
  logic signed [1:0][24:0] add_y;

  // decode the clear when the event opens
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= event_open && event_cycle == 9'(CLEAR_CYCLE);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane

    logic valid_a_q;
    logic valid_b_q;
    logic [2:0] z_a_q;
    logic [2:0] z_b_q;
    logic [15:0] pt_a_q;
    logic [11:0] cos_a_q;
    logic [11:0] sin_a_q;
    logic [1:0] negative_a_q;
    logic [1:0] negative_b_q;
    logic [21:0] cos_high_q;
    logic [21:0] cos_low_q;
    logic [21:0] sin_high_q;
    logic [21:0] sin_low_q;

    logic [1:0] quadrant;
    logic [5:0] index;
    logic [11:0] direct;
    logic [11:0] mirror;
    logic [15:0] cos_term;
    logic [15:0] sin_term;

    // look up both table entries
    assign quadrant = track_phi[l][11:10];
    assign index = track_phi[l][9:4];
    assign direct = COSINE[index];
    assign mirror = COSINE[~index];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_a_q <= 1'b0;
      end else begin
        valid_a_q <= track_valid[l];
      end
    end

    // pick magnitudes and signs by quadrant
    always_ff @(posedge clk) begin
      if (track_valid[l]) begin
        z_a_q <= track_z[l];
        pt_a_q <= track_pt[l];
        cos_a_q <= quadrant[0] ? mirror : direct;
        sin_a_q <= quadrant[0] ? direct : mirror;
        negative_a_q[0] <= quadrant[1] ^ quadrant[0];
        negative_a_q[1] <= quadrant[1];
      end
    end

    // multiply, first half
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_b_q <= 1'b0;
      end else begin
        valid_b_q <= valid_a_q;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_a_q) begin
        z_b_q <= z_a_q;
        negative_b_q <= negative_a_q;
        cos_high_q <= pt_a_q * cos_a_q[11:6];
        cos_low_q <= pt_a_q * cos_a_q[5:0];
        sin_high_q <= pt_a_q * sin_a_q[11:6];
        sin_low_q <= pt_a_q * sin_a_q[5:0];
      end
    end

    // multiply, second half, then truncate
    assign cos_term = 16'(({cos_high_q, 6'd0} + 28'(cos_low_q)) >> 12);
    assign sin_term = 16'(({sin_high_q, 6'd0} + 28'(sin_low_q)) >> 12);

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_c_q[l] <= 1'b0;
      end else begin
        valid_c_q[l] <= valid_b_q;
      end
    end

    // apply the signs
    always_ff @(posedge clk) begin
      if (valid_b_q) begin
        z_c_q[l] <= z_b_q;
        term_x_q[l] <= negative_b_q[0] ? -25'(cos_term) : 25'(cos_term);
        term_y_q[l] <= negative_b_q[1] ? -25'(sin_term) : 25'(sin_term);
      end
    end

  end

  // Add through two shared adders rather than one in each slice. Lane 0's
  // adder also takes lane 1's term when both tracks fall in one slice.
  assign pair = valid_c_q[0] && valid_c_q[1] && z_c_q[0] == z_c_q[1];

  assign add_x[0] = sum_x[z_c_q[0]]
                  + (valid_c_q[0] ? term_x_q[0] : 25'sd0)
                  + (pair ? term_x_q[1] : 25'sd0);
  assign add_y[0] = sum_y[z_c_q[0]]
                  + (valid_c_q[0] ? term_y_q[0] : 25'sd0)
                  + (pair ? term_y_q[1] : 25'sd0);
  assign add_x[1] = sum_x[z_c_q[1]] + term_x_q[1];
  assign add_y[1] = sum_y[z_c_q[1]] + term_y_q[1];

  // write the slices that the tracks fall in
  for (genvar s = 0; s < Z_SLICES; s++) begin : g_slice

    logic [1:0] hit;
    logic gated_clk;
    logic signed [24:0] sum_x_q;
    logic signed [24:0] sum_y_q;

    assign hit[0] = valid_c_q[0] && z_c_q[0] == 3'(s);
    assign hit[1] = valid_c_q[1] && z_c_q[1] == 3'(s);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_q || hit != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (clear_q) begin
        sum_x_q <= 25'sd0;
        sum_y_q <= 25'sd0;
      end else if (hit[0]) begin
        sum_x_q <= add_x[0];
        sum_y_q <= add_y[0];
      end else begin
        sum_x_q <= add_x[1];
        sum_y_q <= add_y[1];
      end
    end

    assign sum_x[s] = sum_x_q;
    assign sum_y[s] = sum_y_q;

  end

  assign met_x = sum_x;
  assign met_y = sum_y;

  // Check that every lane stage is empty after a reset edge, so that no track
  // offered as a reset begins reaches a slice sum
  reset_clears_lanes_check: assert property (@(posedge clk) reset |=> !g_lane[0].valid_a_q && !g_lane[1].valid_a_q
                                               && !g_lane[0].valid_b_q && !g_lane[1].valid_b_q && valid_c_q == 2'b00);

endmodule
