// MET CORDIC

module met_cordic (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [2:0]               slice,
  input  logic signed [7:0][24:0]  met_x,
  input  logic signed [7:0][24:0]  met_y,
  output logic [25:0]              magnitude,
  output logic [11:0]              angle,
  output logic                     done
);

  localparam int STEPS = 16;

  // arctangent of 2^-i, 65536 a turn
  localparam logic [15:0] ARCTANGENT [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic busy_q;
  logic done_q;
  logic [3:0] step_q;
  logic signed [25:0] x_q;
  logic signed [25:0] y_q;
  logic [15:0] angle_q;

  logic gated_clk;
  logic signed [25:0] sum_x;
  logic signed [25:0] sum_y;
  logic flip;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;

  // run the step count
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else if (busy_q && step_q == 4'(STEPS - 1)) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_q <= 4'd0;
    end else if (busy_q) begin
      step_q <= step_q + 4'd1;
    end
  end

  // Point the vector against the sums and fold it into the right half-plane
  // in one step. X = -Sx is negative exactly when Sx is positive.
  assign sum_x = 26'(signed'(met_x[slice]));
  assign sum_y = 26'(signed'(met_y[slice]));
  assign flip = !sum_x[25] && sum_x != 26'sd0;

  // rotate one step a cycle
  assign x_shifted = x_q >>> step_q;
  assign y_shifted = y_q >>> step_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      x_q <= flip ? sum_x : -sum_x;
      y_q <= flip ? sum_y : -sum_y;
      angle_q <= flip ? 16'd32768 : 16'd0;
    end else if (!y_q[25]) begin
      x_q <= x_q + y_shifted;
      y_q <= y_q - x_shifted;
      angle_q <= angle_q + ARCTANGENT[step_q];
    end else begin
      x_q <= x_q - y_shifted;
      y_q <= y_q + x_shifted;
      angle_q <= angle_q - ARCTANGENT[step_q];
    end
  end

  assign magnitude = x_q;
  assign angle = angle_q[15:4];
  assign done = done_q;

endmodule
