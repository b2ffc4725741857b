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
  // Keep the selected reset as a net of its own. Synthesis otherwise merges the test bypass into the reset logic
  // of every register, where holding test_mode low no longer cuts the path from the pin.
  (* keep *) logic selected;

  assign selected = test_mode ? !pin_n : !stage2_q;
  assign reset = selected;

endmodule
