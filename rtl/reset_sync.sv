// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic pin_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // clear at once and release after two edges
  always_ff @(posedge clk or negedge pin_n) begin
    if (!pin_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // let the tester drive the reset in test mode
  // Keep the bypass and the selected reset as nets of their own. Synthesis otherwise merges the bypass into one
  // complex gate with the synchronizer output, where holding test_mode low no longer cuts the path from the pin.
  (* keep *) logic bypass;
  (* keep *) logic selected;

  assign bypass = test_mode && !pin_n;
  assign selected = bypass || (!test_mode && !stage2_q);
  assign reset = selected;

endmodule
