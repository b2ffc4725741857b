// Pass bus pipeline

module pass_pipe (
  input  logic         clk,
  input  logic         reset,
  input  logic [383:0] in_data,
  input  logic         in_valid,
  output logic [383:0] out_data,
  output logic         out_valid
);

  logic [383:0] stage1_q;
  logic [383:0] stage2_q;
  logic valid1_q;
  logic valid2_q;

  // move the data, in reset too
  always_ff @(posedge clk) begin
    stage1_q <= in_data;
    stage2_q <= stage1_q;
  end

  // move the valid
  always_ff @(posedge clk) begin
    if (reset) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid1_q <= in_valid;
      valid2_q <= valid1_q;
    end
  end

  assign out_data = stage2_q;
  assign out_valid = valid2_q;

endmodule
