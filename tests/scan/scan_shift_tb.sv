// Scan shift bench
`timescale 1ns / 1ps

// the level's top, from the define that builds the RTL
`ifndef JET_FINDER_ETA20
`define JET_FINDER_TOP jet_finder
`else
`define JET_FINDER_TOP jet_finder_eta20
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;
  localparam int EXTRA_BITS = 128;
  localparam real PERIOD_NS = 10.0;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [63:0] result_data;
  wire result_valid;
  wire [383:0] pass_out_data;
  wire pass_out_valid;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift at the tester's rate, in phase
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_fab = ~clk_fab;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_BITS];
  int first_defined [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int cycles;
  int failed;

  // Read the traced chains
  initial begin
    int value;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: chain %0d has no traced length", chain);
        $display("SCAN FAIL");
        $fatal(1, "no chain length");
      end
      inverted[chain] = value != 0;
      if (length[chain] < 1 || length[chain] + EXTRA_BITS > MAX_BITS) begin
        $display("scan_shift_tb: chain %0d has a length of %0d, outside 1 to %0d", chain, length[chain],
                 MAX_BITS - EXTRA_BITS);
        $display("SCAN FAIL");
        $fatal(1, "chain length out of range");
      end
      cycles = length[chain] + EXTRA_BITS > cycles ? length[chain] + EXTRA_BITS : cycles;
      first_defined[chain] = -1;
    end
  end

  // Make a different pattern for each chain
  // Each pattern opens with 0011 to show a stuck or doubled bit, then runs a
  // 16-bit LFSR seeded by the chain number.
  initial begin
    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        if (bit_index < 4) begin
          sent[chain][bit_index] = bit_index >= 2;
        end else begin
          sent[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift and compare
  // Before rising edge n the bench reads scan_out, which holds the bit driven
  // before edge n - length, and then drives bit n.
  initial begin
    failed = 0;
    #1;
    $display("scan_shift_tb: shifting %0d cycles at %0.1f ns, scan_en and test_mode high, resets released",
             cycles, PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (seen !== 1'bx && seen !== 1'bz && first_defined[chain] < 0) begin
          first_defined[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (seen !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", chain, cycle,
                       seen, expected, cycle - length[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk_core);
      if (cycle % 256 == 255) begin
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain);
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan_shift_tb: %0d chains failed", failed);
      $display("SCAN FAIL");
      $error("scan chains failed");
    end
    $finish;
  end

  // Report one chain
  // From an all-X start the output stays unknown until the first bit has
  // passed every flop, so the first defined cycle measures the length too.
  task automatic judge_chain(int chain);
    bit ok;
    ok = mismatches[chain] == 0 && first_defined[chain] == length[chain] && compared[chain] >= EXTRA_BITS;
    $display("scan_shift_tb: chain %2d length %4d %s defined from cycle %4d, %4d bits compared, %0d wrong: %s",
             chain, length[chain], inverted[chain] ? "inverted" : "same    ", first_defined[chain],
             compared[chain], mismatches[chain], ok ? "pass" : "FAIL");
    if (!ok) begin
      failed++;
    end
  endtask

  // Stop a hung run
  initial begin
    #(PERIOD_NS * (MAX_BITS + 100));
    $display("scan_shift_tb: watchdog after %0d cycles", MAX_BITS + 100);
    $display("SCAN FAIL");
    $fatal(1, "watchdog");
  end

endmodule
