// Fabric reset pulses between two clk_fab edges in a commit's wait state
`timescale 1ns / 1ps

// the level's top, from the define that builds the RTL
`ifndef JET_FINDER_ETA20
`define JET_FINDER_TOP jet_finder
`else
`define JET_FINDER_TOP jet_finder_eta20
`endif

// A COMMIT completes, a second COMMIT is addressed at the same edge and waits behind the first one's transfer,
// and rst_fab_n falls and rises again before the next fabric edge. The pin sets HREADYOUT at once, so the bus
// sees the second COMMIT end at that edge. The bench checks that the port then loads the transfer register
// only for the first COMMIT, never while a handshake is in flight, and that the core ends with the first set.
// The trials run with test_mode low, where the synchronized reset covers the next edges, and then with
// test_mode high, where the logic is in reset at no edge. Between them, pulses at random moments of the
// counter snapshot handshake, which repeats without pause, leave the RTL's snapshot_settled_check to show a
// copy loaded on the acknowledge of a request that a pulse dropped, at fabric periods of 1.7 and 1.8 ns.
module fabric_pulse_tb;

  localparam real CORE_PERIOD_NS = 0.833;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam int TRIALS = 24;
  localparam int FREE_PULSES = 96;
  localparam int SETTLE_CYCLES = 40;
  localparam int REPORT_LIMIT = 8;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_JET_MIN = 12'h01C;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic test_mode = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [63:0] result_data;
  wire result_valid;
  wire [383:0] pass_out_data;
  wire pass_out_valid;
  wire [15:0] scan_out;

  // a single subordinate, so the bus ready is its ready out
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
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  // the fabric period changes at a rising edge
  real fabric_period = FABRIC_PERIOD_NS;
  real fabric_next = FABRIC_PERIOD_NS;

  initial begin
    #0.3;
    forever begin
      fabric_period = fabric_next;
      clk_fab = 1'b1;
      #(fabric_period / 2);
      clk_fab = 1'b0;
      #(fabric_period / 2);
    end
  end

  int faults = 0;
  int commits = 0;
  int trial_commits = 0;
  int trials_run = 0;

  task automatic fault(string what);
    if (faults < REPORT_LIMIT) begin
      $display("fabric_pulse_tb: %0t: %s", $realtime, what);
    end
    faults++;
  endtask

  // Watch every commit the port makes: the transfer register is loaded only with no handshake in flight.
  always @(posedge clk_fab) begin
    if (dut.u_ahb.commit === 1'b1) begin
      commits++;
      trial_commits++;
      if (dut.u_config.request_q !== 1'b0 || dut.u_config.acknowledge_seen !== 1'b0) begin
        fault("a commit loads the transfer register while a handshake is in flight");
      end
    end
  end

  // The port drives HREADYOUT high while the pin is low.
  always @(negedge rst_fab_n) begin
    #0.05;
    if (!rst_fab_n && ahb_hreadyout !== 1'b1) begin
      fault($sformatf("ahb_hreadyout is %b 50 ps after rst_fab_n fell", ahb_hreadyout));
    end
  end

  // drive the bus 200 ps after an edge
  task automatic after_edge();
    @(posedge clk_fab);
    #0.2;
  endtask

  task automatic address(logic [11:0] addr);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
  endtask

  task automatic no_address();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // finish the data phase that ends at the first edge with HREADYOUT high
  task automatic data_phase(logic [31:0] data, output int waits);
    waits = 0;
    ahb_hwdata = data;
    forever begin
      @(posedge clk_fab);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      waits++;
    end
    #0.2;
  endtask

  // one trial: a write of JET_MIN, two COMMITs back to back and the pulse in the second one's wait state
  task automatic trial(int index);
    logic [31:0] value;
    int waits;
    realtime fall;
    realtime rise;
    value = 32'($urandom_range(1, 4000));
    fall = (0.05 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0) * fabric_period;
    rise = (0.55 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0) * fabric_period;
    after_edge();
    address(ADDR_JET_MIN);
    after_edge();
    address(ADDR_COMMIT);
    data_phase(value, waits);
    trial_commits = 0;
    address(ADDR_COMMIT);
    data_phase(32'd0, waits);
    no_address();
    if (waits != 0) begin
      fault($sformatf("trial %0d: the first COMMIT waited %0d cycles", index, waits));
    end

    // the second COMMIT waits behind the first one's transfer, and the pin pulses before the next edge
    ahb_hwdata = 32'd0;
    @(posedge clk_fab);
    if (ahb_hreadyout !== 1'b0) begin
      fault($sformatf("trial %0d: the second COMMIT did not wait", index));
    end
    #(fall);
    rst_fab_n = 1'b0;
    #(rise - fall);
    rst_fab_n = 1'b1;
    @(posedge clk_fab);
    if (ahb_hreadyout !== 1'b1) begin
      fault($sformatf("trial %0d: the second COMMIT still waits at the edge after the pulse", index));
    end

    // let the handshake close and check what the core took
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    if (trial_commits != 1) begin
      fault($sformatf("trial %0d: the port made %0d commits, expected the first only", index, trial_commits));
    end
    if (dut.u_config.pending_q.jet_min !== 16'(value)) begin
      fault($sformatf("trial %0d: the core holds JET_MIN %0d, expected the committed %0d", index,
                      dut.u_config.pending_q.jet_min, value));
    end
    trials_run++;
  endtask

  initial begin
    $display("fabric_pulse_tb: clocks %0.3f and %0.3f ns, %0d trials in each test_mode, %0d free pulses at 1.7 and 1.8 ns",
             CORE_PERIOD_NS, FABRIC_PERIOD_NS, TRIALS, FREE_PULSES);
    repeat (4) @(posedge clk_fab);
    #0.2;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (200) @(posedge clk_core);
    for (int i = 0; i < TRIALS; i++) begin
      trial(i);
    end

    // pulses at random moments, each inside one fabric cycle
    for (int period_ps = 1700; period_ps <= 1800; period_ps += 100) begin
      fabric_next = real'(period_ps) / 1000.0;
      repeat (2) @(posedge clk_fab);
      for (int i = 0; i < FREE_PULSES; i++) begin
        realtime fall;
        realtime rise;
        repeat ($urandom_range(3, 12)) @(posedge clk_fab);
        fall = (0.05 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0) * fabric_period;
        rise = (0.55 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0) * fabric_period;
        #(fall);
        rst_fab_n = 1'b0;
        #(rise - fall);
        rst_fab_n = 1'b1;
      end
    end
    fabric_next = FABRIC_PERIOD_NS;
    repeat (SETTLE_CYCLES) @(posedge clk_fab);

    // raise test_mode with both domains out of reset
    test_mode = 1'b1;
    repeat (4) @(posedge clk_fab);
    for (int i = 0; i < TRIALS; i++) begin
      trial(TRIALS + i);
    end
    $display("fabric_pulse_tb: %0d trials, %0d commits", trials_run, commits);
    if (faults == 0 && trials_run == 2 * TRIALS) begin
      $display("PULSE PASS");
    end else begin
      $display("fabric_pulse_tb: %0d faults", faults);
      $display("PULSE FAIL");
      $error("the port took a commit that the pulse ended");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #((2 * TRIALS * 100 + 2 * FREE_PULSES * 20) * FABRIC_PERIOD_NS + 2000);
    $display("fabric_pulse_tb: watchdog");
    $display("PULSE FAIL");
    $fatal(1, "watchdog");
  end

endmodule
