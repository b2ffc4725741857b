// Four-state reset bench
`timescale 1ns / 1ps

// the level's top, from the define that builds the RTL
`ifndef JET_FINDER_ETA20
`define JET_FINDER_TOP jet_finder
`else
`define JET_FINDER_TOP jet_finder_eta20
`endif

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam int RESET_CYCLES = 20;
  localparam int HELD_EDGES = 2;
  localparam int AFTER_CYCLES = 300;
  localparam int REPORT_LIMIT = 8;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n;
  logic rst_fab_n;
  wire [63:0] result_data;
  wire result_valid;
  wire [383:0] pass_out_data;
  wire pass_out_valid;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  // Hold every other input at its idle value
  `JET_FINDER_TOP dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .track0_data    (96'd0),
    .track0_valid   (1'b0),
    .track0_start   (1'b0),
    .track1_data    (96'd0),
    .track1_valid   (1'b0),
    .track1_start   (1'b0),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .pass_in_data   (384'd0),
    .pass_in_valid  (1'b0),
    .pass_out_data  (pass_out_data),
    .pass_out_valid (pass_out_valid),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD_NS / 2) clk_fab = ~clk_fab;

  int faults = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  bit core_checking = 0;
  bit fabric_checking = 0;
  bit core_released = 0;
  bit fabric_released = 0;
  int unknown_count [string];
  int wrong_count [string];
  int released_faults [string];

  // Judge one output against its idle value
  // The idle values are those of the interface's reset table and of an idle
  // port: no result, the pass bus input of two cycles earlier (zero here), an
  // OKAY response that is ready and zero read data.
  task automatic judge(string name, logic [383:0] value, logic [383:0] idle, int width, bit released);
    logic [383:0] mask;
    bit unknown;
    mask = width == 384 ? '1 : (384'd1 << width) - 1;
    unknown = $isunknown(value & mask);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      wrong_count[name] = 0;
      released_faults[name] = 0;
    end
    if (!unknown && (value & mask) == (idle & mask)) begin
      return;
    end
    if (faults < REPORT_LIMIT) begin
      $display("reset_tb: %0t ps %s: %s is %s, idle is %0h", $realtime, released ? "after reset" : "in reset", name,
               unknown ? "unknown" : $sformatf("%0h", value & mask), idle & mask);
    end
    faults++;
    if (unknown) begin
      unknown_count[name]++;
    end else begin
      wrong_count[name]++;
    end
    if (released) begin
      released_faults[name]++;
    end
  endtask

  // Check the core outputs before each rising edge
  always @(negedge clk_core) begin
    if (core_checking) begin
      judge("result_valid", result_valid, 0, 1, core_released);
      judge("result_data", result_data, 0, 64, core_released);
      judge("pass_out_valid", pass_out_valid, 0, 1, core_released);
      judge("pass_out_data", pass_out_data, 0, 384, core_released);
      core_checks++;
    end
  end

  // Check the fabric outputs before each rising edge
  always @(negedge clk_fab) begin
    if (fabric_checking) begin
      judge("ahb_hreadyout", ahb_hreadyout, 1, 1, fabric_released);
      judge("ahb_hresp", ahb_hresp, 0, 1, fabric_released);
      judge("ahb_hrdata", ahb_hrdata, 0, 32, fabric_released);
      fabric_checks++;
    end
  end

  // Assert both resets from an all-X start, with the clocks running
  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    $display("reset_tb: both resets low from an all-X start, clocks %0.3f and %0.3f ns", CORE_PERIOD_NS,
             FABRIC_PERIOD_NS);
  end

  // Run the core reset
  // Outputs are held from the second rising edge after the pin falls, and the
  // pin rises between edges.
  initial begin
    repeat (HELD_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    core_checking = 1;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1;
    $display("reset_tb: %0t ps: rst_core_n released after %0d core cycles", $realtime, RESET_CYCLES);
  end

  // Run the fabric reset
  initial begin
    repeat (HELD_EDGES) @(posedge clk_fab);
    @(negedge clk_fab);
    fabric_checking = 1;
    repeat (RESET_CYCLES) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    fabric_released = 1;
    $display("reset_tb: %0t ps: rst_fab_n released after %0d fabric cycles", $realtime, RESET_CYCLES);
  end

  // Run past the core's bank clear and judge
  initial begin
    wait (core_released && fabric_released);
    repeat (AFTER_CYCLES) @(negedge clk_core);
    $display("reset_tb: checked the core outputs at %0d and the fabric outputs at %0d falling edges", core_checks,
             fabric_checks);
    foreach (unknown_count[name]) begin
      $display("reset_tb: %s unknown %0d times, wrong %0d times, %0d of them after reset", name,
               unknown_count[name], wrong_count[name], released_faults[name]);
    end
    if (faults == 0) begin
      $display("RESET PASS");
    end else begin
      $display("reset_tb: %0d faults", faults);
      $display("RESET FAIL");
      $error("outputs left their idle values");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #((RESET_CYCLES + AFTER_CYCLES) * FABRIC_PERIOD_NS * 4);
    $display("reset_tb: watchdog");
    $display("RESET FAIL");
    $fatal(1, "watchdog");
  end

endmodule
