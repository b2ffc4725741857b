// Jet finder testbench

module jet_finder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // bench sizes
  localparam int STIMULUS_DEPTH = 8192;
  localparam int RESULT_DEPTH = 4096;
  localparam int READ_DEPTH = 1024;
  localparam int BANKS_MAX = 12;
  localparam int ERROR_LIMIT = 8;
  localparam int START_CYCLES = 300;
  localparam int SYNC_LIMIT = 20000;
  localparam int POLL_LIMIT = 200;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int EVENT_CYCLES = 478;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // level, from the define that builds the RTL
`ifndef JET_FINDER_ETA20
`define JET_FINDER_TOP jet_finder
  localparam int ETA_BINS = 16;
`else
`define JET_FINDER_TOP jet_finder_eta20
  localparam int ETA_BINS = 20;
`endif

  // A counter read shows the dropped words sampled 3 to 20 fabric cycles before its address phase,
  // since the snapshot is held from the synchronized request until the fabric has loaded it.
  localparam int COUNT_AGE_MIN = 3;
  localparam int COUNT_AGE_MAX = 20;

  // stimulus opcodes
  localparam logic [7:0] OP_SEGMENT = 8'h01;
  localparam logic [7:0] OP_CYCLE = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_SYNC = 8'h05;
  localparam logic [7:0] OP_CHOICE_RESET = 8'h06;
  localparam logic [7:0] OP_END = 8'h07;
  localparam logic [7:0] OP_FABRIC_CLOCK = 8'h08;
  localparam logic [7:0] OP_TALLY = 8'h09;
  localparam logic [7:0] OP_TEST_MODE = 8'h0A;
  localparam logic [7:0] OP_FABRIC_HOLD = 8'h0B;
  localparam logic [7:0] OP_FABRIC_LOCK = 8'h0C;
  localparam logic [7:0] OP_BUS = 8'h10;

  // bus operation kinds
  localparam logic [7:0] BUS_WRITE = 8'd1;
  localparam logic [7:0] BUS_READ = 8'd2;
  localparam logic [7:0] BUS_WAIT_STATUS = 8'd3;
  localparam logic [7:0] BUS_WAIT = 8'd4;
  localparam logic [7:0] BUS_RESET = 8'd5;
  localparam logic [7:0] BUS_RESET_WAITING = 8'd6;
  localparam logic [7:0] BUS_READ_AGED = 8'd7;
  localparam logic [7:0] BUS_WATCH_STATUS = 8'd8;
  localparam logic [7:0] BUS_EDGE_CHECK = 8'd9;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;

  // A write record's count gives the most wait states allowed, and this value allows any number. Its bits
  // 127:112 give the fewest. A nonzero bit field 95:80 asks for the write to complete within bits 111:96 to
  // 95:80 core cycles of the cycle that queues it, which the bench notes in bits 79:48.
  localparam logic [15:0] WAITS_ANY = 16'hFFFF;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [95:0] track0_data = '0;
  logic track0_valid = 1'b0;
  logic track0_start = 1'b0;
  logic [95:0] track1_data = '0;
  logic track1_valid = 1'b0;
  logic track1_start = 1'b0;
  logic [63:0] result_data;
  logic result_valid;
  logic [383:0] pass_in_data = '0;
  logic pass_in_valid = 1'b0;
  logic [383:0] pass_out_data;
  logic pass_out_valid;
  logic clk_fab = 1'b0;
  logic rst_fab_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `JET_FINDER_TOP dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .track0_data(track0_data),
    .track0_valid(track0_valid),
    .track0_start(track0_start),
    .track1_data(track1_data),
    .track1_valid(track1_valid),
    .track1_start(track1_start),
    .result_data(result_data),
    .result_valid(result_valid),
    .pass_in_data(pass_in_data),
    .pass_in_valid(pass_in_valid),
    .pass_out_data(pass_out_data),
    .pass_out_valid(pass_out_valid),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 0.941;
  realtime core_high = 0.470ns;
  realtime core_low = 0.471ns;
  realtime core_drive = 0.235ns;
  realtime core_check = 0.470ns;
  realtime lock_phase = 0.677ns;
  int errors = 0;
  bit started = 1'b0;
  bit finished = 1'b0;

  // case files
  logic [255:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [255:0] expected [0:RESULT_DEPTH-1];
  logic [255:0] read_windows [0:READ_DEPTH-1];
  logic [255:0] write_windows [0:READ_DEPTH-1];

  // core sequencer state
  int core_cycle = 0;
  int record_index = 0;
  int record_done = 0;
  bit in_segment = 1'b0;
  int segment = -1;
  int segment_cycle = 0;
  bit cycle_in_segment = 1'b0;
  int cycle_segment_index = 0;
  int core_reset_left = 0;
  int core_since_rise = 0;
  int sync_wait = 0;
  int result_index = 0;
  bit choice_old = 1'b1;
  bit choice_new = 1'b1;

  // SRAM reads and writes at the last sample
  int read_banks = 0;
  int read_index = 0;
  bit read_base_taken = 1'b0;
  int unsigned read_base [BANKS_MAX];
  int unsigned write_base [BANKS_MAX];
  string read_since = "the reset release";
  int read_total = 0;
  int write_total = 0;

  // core output history, by core cycle modulo 8
  logic [383:0] pass_data_history [0:7];
  logic pass_valid_history [0:7];
  bit reset_edge_history [0:7];
  int pass_match [1:4];
  int pass_checked = 0;

  // dropped words that aged counter reads count, by sampling time
  bit tally_on = 1'b0;
  logic [31:0] tally_base = '0;
  realtime tally_times [$];
  realtime core_edge_time = 0.0;
  int aged_reads = 0;
  realtime aged_newest = 1.0e9;
  realtime aged_oldest = 0.0;

  // workload measurements
  int event_starts [$];
  int last_start = -100000;
  int first_latency = -1;
  int interval_seen = -1;
  int result_groups = 0;
  bit result_valid_last = 1'b0;

  // fabric master state
  logic [255:0] bus_queue [$];
  int fabric_cycle = 0;
  real fabric_period_ns = FABRIC_PERIOD_NS;
  real fabric_period_now = FABRIC_PERIOD_NS;
  realtime fabric_edge_time = 0.0;
  realtime data_edge_time = 0.0;
  bit address_valid = 1'b0;
  logic [255:0] address_record = '0;
  bit address_poll = 1'b0;
  bit data_valid = 1'b0;
  logic [255:0] data_record = '0;
  bit data_poll = 1'b0;
  int data_waits = 0;
  bit data_wait_failed = 1'b0;
  int fabric_wait_left = 0;
  int fabric_reset_left = 0;
  bit polling = 1'b0;
  int polls = 0;
  bit fabric_pin_low_edge = 1'b1;
  bit fabric_hold = 1'b0;
  bit fabric_lock = 1'b0;
  bit fabric_locked = 1'b0;

  // STATUS watch state
  int watch_left = 0;
  int watch_reads = 0;
  bit address_watch = 1'b0;
  bit data_watch = 1'b0;
  bit watch_closed = 1'b0;
  bit watch_reset_seen = 1'b0;
  logic [1:0] status_last = 2'b00;
  logic [1:0] status_before_commit = 2'b00;
  int commit_waits_last = 0;
  int edge_commits = 0;

  // write whose completion cycle is checked
  bit timed_open = 1'b0;
  realtime timed_end = 0.0;
  logic [255:0] timed_record = '0;

  // report a mismatch and stop after a few
  task automatic fail(string what);
    errors++;
    if (cycle_in_segment) begin
      $display("BENCH FAIL core cycle %0d (segment %0d cycle %0d) fabric cycle %0d: %s", core_cycle, segment,
               cycle_segment_index, fabric_cycle, what);
    end else begin
      $display("BENCH FAIL core cycle %0d (between segments) fabric cycle %0d: %s", core_cycle, fabric_cycle,
               what);
    end
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "BENCH FAIL %0d mismatches, stopping", errors);
    end
  endtask

  // check that a case file exists
  task automatic file_exists(string name, output bit ok);
    int handle;
    handle = $fopen(name, "r");
    ok = handle != 0;
    if (ok) begin
      $fclose(handle);
    end
  endtask

  // set up the run
  initial begin
    string folder;
    bit ok;
    int period_ps;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      expected[i] = '1;
    end
    for (int i = 0; i < READ_DEPTH; i++) begin
      read_windows[i] = '1;
      write_windows[i] = '1;
    end
    for (int i = 0; i < 8; i++) begin
      pass_data_history[i] = '0;
      pass_valid_history[i] = 1'b0;
      reset_edge_history[i] = 1'b1;
    end
    for (int i = 1; i <= 4; i++) begin
      pass_match[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $fatal(1, "BENCH FAIL no +test=NAME given");
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: core clock period %0.3f ns", period_ns);
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 100) begin
      $fatal(1, "BENCH FAIL core period %0d ps is too short", period_ps);
    end
    core_high = (period_ps / 2) * 1ps;
    core_low = (period_ps - period_ps / 2) * 1ps;
    core_drive = (period_ps / 4) * 1ps;
    core_check = (period_ps / 2) * 1ps;

    // A locked fabric clock toggles 72% of a core period after each rising core edge. That keeps its edges
    // over 200 ps from either core clock edge, and after the bench has driven the core inputs.
    lock_phase = (period_ps * 18 / 25) * 1ps;

    folder = {"tests/cases/", ETA_BINS == 16 ? "" : $sformatf("eta%0d/", ETA_BINS), test_name, "/"};
    file_exists({folder, "stimulus.hex"}, ok);
    if (!ok) begin
      $fatal(1, "BENCH FAIL cannot open %sstimulus.hex", folder);
    end
    file_exists({folder, "results.hex"}, ok);
    if (!ok) begin
      $fatal(1, "BENCH FAIL cannot open %sresults.hex", folder);
    end
    file_exists({folder, "reads.hex"}, ok);
    if (!ok) begin
      $fatal(1, "BENCH FAIL cannot open %sreads.hex", folder);
    end
    file_exists({folder, "writes.hex"}, ok);
    if (!ok) begin
      $fatal(1, "BENCH FAIL cannot open %swrites.hex", folder);
    end
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "results.hex"}, expected);
    $readmemh({folder, "reads.hex"}, read_windows);
    $readmemh({folder, "writes.hex"}, write_windows);

    // check that every window names the bank count, that the write windows end where the read windows do,
    // and that the last one closes the run
    read_banks = int'(read_windows[0][223:208]);
    if (read_banks < 1 || read_banks > BANKS_MAX) begin
      $fatal(1, "BENCH FAIL %sreads.hex gives %0d banks", folder, read_banks);
    end
    for (int i = 0; i < READ_DEPTH; i++) begin
      if (int'(read_windows[i][223:208]) != read_banks) begin
        $fatal(1, "BENCH FAIL %sreads.hex record %0d is not a read window of %0d banks", folder, i, read_banks);
      end
      if (write_windows[i][255:192] !== read_windows[i][255:192]) begin
        $fatal(1, "BENCH FAIL %swrites.hex record %0d does not end where read window %0d ends", folder, i, i);
      end
      if (read_windows[i][255:240] == 16'hFFFF) begin
        break;
      end
    end
    $display("bench: run %s", test_name);
    started = 1'b1;
  end

  // drive the clocks
  initial begin
    wait (started);
    forever begin
      #(core_low);
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  initial begin
    realtime rise_time;
    rise_time = 0.0;
    wait (started);
    #0.3ns;

    // Change the period only at a rising edge, so that the fabric domain never misses an edge. A locked clock
    // runs at twice the core period and rises at lock_phase after every second core edge, the first time no
    // sooner than one period after its last free rising edge.
    forever begin
      if (fabric_lock) begin
        do begin
          @(posedge clk_core);
        end while ($realtime + lock_phase < rise_time + fabric_period_now * 1ns - 1ps);
        #(lock_phase);
        fabric_period_now = 2.0 * period_ns;
        fabric_locked = 1'b1;
        rise_time = $realtime;
        clk_fab = 1'b1;
        @(posedge clk_core);
        #(lock_phase);
        clk_fab = 1'b0;
      end else begin
        fabric_locked = 1'b0;
        #(fabric_period_now / 2.0);
        fabric_period_now = fabric_period_ns;
        rise_time = $realtime;
        clk_fab = 1'b1;
        #(fabric_period_now / 2.0);
        clk_fab = 1'b0;
      end
    end
  end

  // stop a hung run
  initial begin
    wait (started);
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    fail("watchdog: the run did not finish");
    $fatal(1, "BENCH FAIL watchdog");
  end

  function automatic bit bus_idle();
    return bus_queue.size() == 0 && !address_valid && !data_valid && !polling && fabric_wait_left == 0 &&
           fabric_reset_left == 0 && watch_left == 0;
  endfunction

  // step the stimulus by one core cycle
  task automatic sequence_cycle();
    logic [255:0] record;
    logic [7:0] opcode;
    logic [15:0] count;
    bit consumed;
    track0_valid = 1'b0;
    track0_start = 1'($urandom);
    track1_valid = 1'b0;
    track1_start = 1'($urandom);
    track0_data = {$urandom, $urandom, $urandom};
    track1_data = {$urandom, $urandom, $urandom};
    consumed = 1'b0;
    cycle_in_segment = 1'b0;
    while (!consumed && !finished) begin
      record = stimulus[record_index];
      opcode = record[255:248];
      count = record[247:232];
      case (opcode)
        OP_SEGMENT: begin
          // With the fabric clock locked, begin the segment in a core cycle after whose edge the fabric clock
          // rises, so that the cases know the fabric edges by segment cycle.
          if (fabric_lock && (!fabric_locked || clk_fab)) begin
            consumed = 1'b1;
          end else begin
            segment++;
            segment_cycle = 0;
            in_segment = 1'b1;
            record_index++;
          end
        end
        OP_CORE_RESET: begin
          core_reset_left = count;
          record_index++;
        end
        OP_BUS: begin
          if (record[95:80] != 16'd0) begin
            if (!in_segment) begin
              fail("timed write outside a segment");
            end
            record[79:64] = 16'(segment_cycle);
            record[63:48] = 16'(segment);
          end
          bus_queue.push_back(record);
          record_index++;
        end
        OP_FABRIC_CLOCK: begin
          if (count < 16'd100) begin
            $fatal(1, "BENCH FAIL fabric period %0d ps is too short", count);
          end
          fabric_period_ns = real'(count) / 1000.0;
          $display("bench: fabric clock period %0.3f ns from core cycle %0d", fabric_period_ns, core_cycle);
          record_index++;
        end
        OP_FABRIC_LOCK: begin
          if (in_segment || !bus_idle()) begin
            fail("the fabric clock changes lock inside a segment or with a bus operation open");
          end
          fabric_lock = count[0];
          $display("bench: fabric clock %s from core cycle %0d", count[0] ? "locked to the core clock" : "free",
                   core_cycle);
          record_index++;
        end
        OP_TALLY: begin
          tally_on = record[32];
          tally_base = record[31:0];
          tally_times.delete();
          record_index++;
        end
        OP_TEST_MODE: begin
          // Switch test_mode only where the synchronizer state cannot show: raise it with both domains out of
          // reset, and lower it with both reset pins low, so that each domain then leaves reset normally.
          if (count[0] && (!rst_core_n || core_since_rise < 3 || !rst_fab_n)) begin
            fail("test_mode rises while a reset is in effect");
          end
          if (!count[0] && (rst_core_n || core_reset_left == 0 || rst_fab_n)) begin
            fail("test_mode falls while a reset pin is high");
          end
          test_mode = count[0];
          $display("bench: test_mode %0b from core cycle %0d", count[0], core_cycle);
          record_index++;
        end
        OP_FABRIC_HOLD: begin
          if (count[0] && !bus_idle()) begin
            fail("rst_fab_n is held low with a bus operation open");
          end
          fabric_hold = count[0];
          record_index++;
        end
        OP_CHOICE_RESET: begin
          $display("bench: the set after the cancelled transfer matched %s",
                   choice_old && choice_new ? "both" : choice_old ? "the old set" : "the new set");
          choice_old = 1'b1;
          choice_new = 1'b1;
          record_index++;
        end
        OP_IDLE: begin
          consumed = 1'b1;
          record_done++;
          if (record_done >= count) begin
            record_done = 0;
            record_index++;
          end
        end
        OP_CYCLE: begin
          consumed = 1'b1;
          if (record_done < count) begin
            record_done++;
          end else begin
            record_done = 0;
            record_index++;
            track0_data = record[95:0];
            track0_valid = record[96];
            track0_start = record[97];
            track1_data = record[193:98];
            track1_valid = record[194];
            track1_start = record[195];
          end
        end
        OP_SYNC: begin
          in_segment = 1'b0;
          if (bus_idle()) begin
            sync_wait = 0;
            record_index++;
          end else begin
            consumed = 1'b1;
            sync_wait++;
            if (sync_wait > SYNC_LIMIT) begin
              fail("watchdog: the bus operations did not finish");
              $fatal(1, "BENCH FAIL watchdog");
            end
          end
        end
        OP_END: begin
          in_segment = 1'b0;
          finished = 1'b1;
        end
        default: begin
          fail($sformatf("bad stimulus record %0d: %h", record_index, record));
          $fatal(1, "BENCH FAIL bad stimulus");
        end
      endcase
    end

    // note when the dropped words that aged reads count are sampled
    if (tally_on) begin
      repeat (int'(track0_valid) + int'(track1_valid)) begin
        tally_times.push_back(core_edge_time + period_ns * 1ns);
      end
    end
    if (consumed && in_segment) begin
      cycle_in_segment = 1'b1;
      cycle_segment_index = segment_cycle;
      segment_cycle++;
    end
  endtask

  // record event starts for the workload figures
  task automatic note_start();
    if ((track0_valid && track0_start) || (track1_valid && track1_start)) begin
      if (core_cycle - last_start >= EVENT_CYCLES) begin
        if (last_start >= 0) begin
          if (interval_seen < 0 || core_cycle - last_start < interval_seen) begin
            interval_seen = core_cycle - last_start;
          end
        end
        last_start = core_cycle;
        event_starts.push_back(core_cycle);
      end
    end
  endtask

  // check the result port against the expected words
  task automatic check_results();
    logic [255:0] entry;
    bit want_valid;
    logic [63:0] word_old;
    logic [63:0] word_new;
    want_valid = 1'b0;
    word_old = '0;
    word_new = '0;
    entry = expected[result_index];
    if (cycle_in_segment && entry[255:240] == 16'(segment) && entry[239:224] == 16'(cycle_segment_index)) begin
      want_valid = 1'b1;
      word_old = entry[127:64];
      word_new = entry[63:0];
      result_index++;
    end
    if (result_valid !== want_valid) begin
      fail($sformatf("result_valid expected %0b seen %b (word expected %h)", want_valid, result_valid,
                     word_old));
    end else if (!want_valid) begin
      if (result_data !== '0) begin
        fail($sformatf("result_data expected 0 while not valid, seen %h", result_data));
      end
    end else if (word_old == word_new) begin
      if (result_data !== word_old) begin
        fail($sformatf("result_data expected %h seen %h", word_old, result_data));
      end
    end else begin
      choice_old &= result_data === word_old;
      choice_new &= result_data === word_new;
      if (!choice_old && !choice_new) begin
        fail($sformatf("result_data expected %h (old set) or %h (new set) seen %h", word_old, word_new,
                       result_data));
      end
    end

    // measure the workload
    if (result_valid === 1'b1 && !result_valid_last) begin
      result_groups++;
      if (event_starts.size() > 0) begin
        int latency;
        latency = core_cycle - event_starts.pop_front();
        if (first_latency < 0) begin
          first_latency = latency;
        end else if (latency != first_latency) begin
          fail($sformatf("result latency %0d differs from the first event's %0d", latency, first_latency));
        end
      end
    end
    result_valid_last = result_valid === 1'b1;
  endtask

  // check the pass bus against its inputs two cycles earlier
  task automatic check_pass();
    int now;
    int earlier;
    bit want_valid;
    now = core_cycle % 8;
    earlier = (core_cycle + 6) % 8;
    if (core_cycle < 4) begin
      return;
    end
    if (pass_out_data !== pass_data_history[earlier]) begin
      fail($sformatf("pass_out_data expected %h seen %h", pass_data_history[earlier], pass_out_data));
    end
    want_valid = pass_valid_history[earlier] && !reset_edge_history[now] &&
                 !reset_edge_history[(core_cycle + 7) % 8];
    if (pass_out_valid !== want_valid) begin
      fail($sformatf("pass_out_valid expected %0b seen %b", want_valid, pass_out_valid));
    end
    if (core_cycle >= 8) begin
      pass_checked++;
      for (int delay = 1; delay <= 4; delay++) begin
        if (pass_out_data === pass_data_history[(core_cycle + 8 - delay) % 8]) begin
          pass_match[delay]++;
        end
      end
    end
  endtask

  // check that the SRAM model counts the reads and writes of every bank and take the counts at the reset release
  // The model counts each instance's accesses in the order the instances start, which need not be the bank
  // order, so the counts of a window are compared as a sorted list.
  task automatic start_counts();
    if (sram_1r1w_128x64_reads::count.size() != read_banks) begin
      $fatal(1, "BENCH FAIL the SRAM model counts the reads of %0d instances, not %0d banks",
             sram_1r1w_128x64_reads::count.size(), read_banks);
    end
    if (sram_1r1w_128x64_writes::count.size() != read_banks) begin
      $fatal(1, "BENCH FAIL the SRAM model counts the writes of %0d instances, not %0d banks",
             sram_1r1w_128x64_writes::count.size(), read_banks);
    end
    for (int bank = 0; bank < read_banks; bank++) begin
      read_base[bank] = sram_1r1w_128x64_reads::count[bank];
      write_base[bank] = sram_1r1w_128x64_writes::count[bank];
    end
    read_base_taken = 1'b1;
  endtask

  // compare the banks' reads and writes since the last sample with their windows
  task automatic compare_counts(logic [255:0] window, logic [255:0] write_window, string here);
    int unsigned seen [$];
    int unsigned wanted [$];
    int unsigned written [$];
    int unsigned write_wanted [$];
    if (!read_base_taken) begin
      fail("SRAM reads compared before the reset release");
    end
    for (int bank = 0; bank < read_banks; bank++) begin
      seen.push_back(sram_1r1w_128x64_reads::count[bank] - read_base[bank]);
      wanted.push_back(int'(window[16*bank +: 16]));
      read_base[bank] = sram_1r1w_128x64_reads::count[bank];
      read_total += int'(seen[bank]);
      written.push_back(sram_1r1w_128x64_writes::count[bank] - write_base[bank]);
      write_wanted.push_back(int'(write_window[16*bank +: 16]));
      write_base[bank] = sram_1r1w_128x64_writes::count[bank];
      write_total += int'(written[bank]);
    end
    seen.sort();
    wanted.sort();
    written.sort();
    write_wanted.sort();
    if (seen != wanted) begin
      fail($sformatf("the banks read %p times from %s to %s, expected %p", seen, read_since, here, wanted));
    end
    if (written != write_wanted) begin
      fail($sformatf("the banks were written %p times from %s to %s, expected %p", written, read_since, here,
                     write_wanted));
    end
    read_since = here;
    read_index++;
  endtask

  // sample the reads and writes where the next window ends
  task automatic check_counts();
    logic [255:0] window;
    window = read_windows[read_index];
    if (cycle_in_segment && window[255:240] == 16'(segment) && window[239:224] == 16'(cycle_segment_index)) begin
      compare_counts(window, write_windows[read_index], $sformatf("segment %0d cycle %0d", segment,
                    cycle_segment_index));
    end
  endtask

  // check the core cycle in which a timed write completed, the one that ends at this edge
  task automatic check_timed();
    int after;
    timed_open = 1'b0;
    after = cycle_segment_index - int'(timed_record[79:64]);
    if (core_edge_time - timed_end < 1ps) begin
      fail($sformatf("timed write of %03h completes at a core clock edge", timed_record[219:208]));
    end else if (!cycle_in_segment || segment != int'(timed_record[63:48]) || after < int'(timed_record[111:96]) ||
                 after > int'(timed_record[95:80])) begin
      fail($sformatf("timed write of %03h completed %0d cycles after it was queued, expected %0d to %0d",
                     timed_record[219:208], after, timed_record[111:96], timed_record[95:80]));
    end else begin
      $display("bench: timed write of %03h completed in segment %0d cycle %0d, %0d cycles after it was queued",
               timed_record[219:208], segment, cycle_segment_index, after);
    end
  endtask

  // core domain
  initial begin
    bit release_quiet;
    wait (started);
    forever begin
      @(posedge clk_core);
      core_edge_time = $realtime;
      if (timed_open && core_edge_time >= timed_end) begin
        check_timed();
      end
      core_cycle++;
      if (!rst_core_n) begin
        core_since_rise = 0;
      end else if (core_since_rise < 3) begin
        core_since_rise++;
      end
      // in test mode the logic follows the pin
      if (test_mode) begin
        reset_edge_history[core_cycle % 8] = !rst_core_n;
      end else begin
        reset_edge_history[core_cycle % 8] = !rst_core_n || core_since_rise <= 2;
      end
      release_quiet = !test_mode && rst_core_n && core_since_rise == 2;

      // drive this cycle's inputs
      #(core_drive);
      if (core_cycle == 8) begin
        rst_core_n = 1'b1;
        start_counts();
      end
      if (core_cycle > 8 + START_CYCLES) begin
        sequence_cycle();
        check_counts();
        if (core_reset_left > 0) begin
          rst_core_n = 1'b0;
          core_reset_left--;
        end else begin
          rst_core_n = 1'b1;
        end
        if (test_name == "workload") begin
          note_start();
        end
      end
      pass_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      // Hold valid low in the cycle before the first normal edge, where the
      // specification leaves open whether the pass stage takes it, and high in
      // the other reset cycles, so that a stage that misses its reset shows.
      if (release_quiet) begin
        pass_in_valid = 1'b0;
      end else if (reset_edge_history[core_cycle % 8]) begin
        pass_in_valid = 1'b1;
      end else begin
        pass_in_valid = 1'($urandom);
      end
      pass_data_history[core_cycle % 8] = pass_in_data;
      pass_valid_history[core_cycle % 8] = pass_in_valid;

      // check this cycle's outputs
      #(core_check);
      if (core_cycle >= 2) begin
        check_results();
        check_pass();
      end
    end
  end

  // start the next bus operation at the head of the queue
  task automatic fabric_issue();
    logic [255:0] head;
    logic [7:0] kind;
    if (address_valid || fabric_wait_left > 0 || fabric_reset_left > 0) begin
      return;
    end

    // Read STATUS in every fabric cycle of a watch, so that a transfer bit that clears for one cycle shows.
    if (watch_left > 0) begin
      address_valid = 1'b1;
      address_watch = 1'b1;
      address_record = '0;
      address_record[247:240] = BUS_READ;
      address_record[219:208] = ADDR_STATUS;
      watch_left--;
      return;
    end
    if (polling) begin
      if (!data_valid) begin
        address_valid = 1'b1;
        address_poll = 1'b1;
        address_record = '0;
        address_record[247:240] = BUS_READ;
        address_record[219:208] = ADDR_STATUS;
      end
      return;
    end
    if (bus_queue.size() == 0) begin
      return;
    end
    head = bus_queue[0];
    kind = head[247:240];
    if (kind == BUS_WRITE || kind == BUS_READ || kind == BUS_READ_AGED) begin
      address_valid = 1'b1;
      address_poll = 1'b0;
      address_record = head;
      void'(bus_queue.pop_front());
    end else if (kind == BUS_WATCH_STATUS) begin
      // start the watch in the data phase of the write before it
      void'(bus_queue.pop_front());
      watch_left = head[239:224];
      watch_reads = 0;
      watch_closed = 1'b0;
      watch_reset_seen = 1'b0;
      fabric_issue();
    end else if (kind == BUS_RESET_WAITING) begin
      // This reset falls only into the wait state of the commit before it.
      if (!data_valid) begin
        fail("the commit before the reset did not wait");
        void'(bus_queue.pop_front());
      end
    end else if (!data_valid && kind != BUS_RESET) begin
      void'(bus_queue.pop_front());
      case (kind)
        BUS_WAIT_STATUS: begin
          polling = 1'b1;
          polls = 0;
          address_valid = 1'b1;
          address_poll = 1'b1;
          address_record = '0;
          address_record[247:240] = BUS_READ;
          address_record[219:208] = ADDR_STATUS;
        end
        BUS_WAIT: begin
          fabric_wait_left = head[239:224];
        end
        BUS_EDGE_CHECK: begin
          $display("bench: %0d commits completed at the fabric edge where the core left reset", edge_commits);
          if (edge_commits == 0) begin
            fail("no commit completed at the fabric edge where the core left reset");
          end
          edge_commits = 0;
        end
        default: begin
          fail($sformatf("bad bus record %h", head));
        end
      endcase
    end
  endtask

  // check an aged counter read against the dropped words before its address phase
  task automatic check_aged(logic [31:0] value);
    realtime newest;
    realtime oldest;
    int fresh;
    int stale;
    int counted;
    newest = data_edge_time - COUNT_AGE_MIN * fabric_period_now * 1ns;
    oldest = data_edge_time - COUNT_AGE_MAX * fabric_period_now * 1ns;
    fresh = 0;
    stale = 0;
    foreach (tally_times[i]) begin
      fresh += int'(tally_times[i] <= newest);
      stale += int'(tally_times[i] <= oldest);
    end
    if (!tally_on) begin
      fail("aged counter read outside a tally of dropped words");
    end else if (value < tally_base + 32'(stale) || value > tally_base + 32'(fresh)) begin
      fail($sformatf("counter read %0d, expected %0d to %0d from the words %0d to %0d fabric cycles old",
                     value, tally_base + 32'(stale), tally_base + 32'(fresh), COUNT_AGE_MAX, COUNT_AGE_MIN));
    end else begin
      aged_reads++;
      counted = int'(value - tally_base);
      if (counted > 0 && data_edge_time - tally_times[counted - 1] < aged_newest) begin
        aged_newest = data_edge_time - tally_times[counted - 1];
      end
      if (counted < tally_times.size() && data_edge_time - tally_times[counted] > aged_oldest) begin
        aged_oldest = data_edge_time - tally_times[counted];
      end
    end
  endtask

  // check one read of a STATUS watch
  // With no commit and no core reset in the watch, the transfer bit that has read clear stays clear. A read
  // of STATUS set, a commit with no wait state and then a read of STATUS clear with the transfer bit set mark
  // a commit that completed at the fabric edge where the core left reset.
  task automatic check_watch(logic [1:0] value);
    if (watch_reads == 0 && status_before_commit[1] && commit_waits_last == 0 && value == 2'b01) begin
      edge_commits++;
      $display("bench: commit at the fabric edge where the core left reset, fabric cycle %0d", fabric_cycle);
    end
    watch_reads++;
    if (value[1]) begin
      watch_reset_seen = 1'b1;
    end else if (value[0] && watch_closed && !watch_reset_seen) begin
      fail("STATUS transfer bit set again with no commit since it read clear");
    end
    if (value == 2'b00) begin
      watch_closed = 1'b1;
      watch_reset_seen = 1'b0;
    end
    if (watch_left == 0 && !address_watch && value != 2'b00) begin
      fail($sformatf("STATUS reads %b at the end of a watch of %0d reads", value, watch_reads));
    end
  endtask

  // check the bus outputs and move the transfers on
  task automatic fabric_check();
    bit read_phase;
    logic [7:0] data_kind;
    logic [31:0] want;
    logic [31:0] mask;
    data_kind = data_record[247:240];
    read_phase = data_valid && (data_kind == BUS_READ || data_kind == BUS_READ_AGED);
    if (fabric_cycle >= 2) begin
      if (ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hresp expected 0 seen %b", ahb_hresp));
      end
      if (fabric_pin_low_edge && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hreadyout expected 1 while rst_fab_n is low, seen %b", ahb_hreadyout));
      end
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hreadyout unknown: %b", ahb_hreadyout));
      end
      if (!read_phase && ahb_hrdata !== '0) begin
        fail($sformatf("ahb_hrdata expected 0 outside a read data phase, seen %h", ahb_hrdata));
      end
    end

    // check that a prompt read does not wait
    if (read_phase && data_record[239:224] != 16'd0 && ahb_hreadyout !== 1'b1) begin
      fail($sformatf("read of %03h waited, expected no wait state", data_record[219:208]));
      data_record[239:224] = 16'd0;
    end

    // check that a bounded write ends within its wait states
    if (data_valid && data_kind == BUS_WRITE && ahb_hreadyout !== 1'b1) begin
      data_waits++;
      if (data_record[239:224] != WAITS_ANY && data_waits > int'(data_record[239:224]) && !data_wait_failed) begin
        fail($sformatf("write of %03h waited more than %0d wait states", data_record[219:208],
                       data_record[239:224]));
        data_wait_failed = 1'b1;
      end
    end

    // finish the data phase and take the address phase
    if (ahb_hreadyout === 1'b1) begin
      if (read_phase && data_poll) begin
        polls++;
        if (ahb_hrdata[0] === 1'b0) begin
          polling = 1'b0;
        end else if (polls > POLL_LIMIT) begin
          fail("STATUS transfer bit stays set");
          polling = 1'b0;
        end
      end else if (read_phase && data_kind == BUS_READ_AGED) begin
        check_aged(ahb_hrdata);
      end else if (read_phase && data_watch) begin
        check_watch(ahb_hrdata[1:0]);
      end else if (read_phase) begin
        want = data_record[191:160];
        mask = data_record[159:128];
        if ((ahb_hrdata & mask) !== want) begin
          fail($sformatf("read of %03h expected %h (mask %h) seen %h", data_record[219:208], want, mask,
                         ahb_hrdata));
        end
      end
      if (read_phase && data_record[219:208] == ADDR_STATUS) begin
        status_last = ahb_hrdata[1:0];
      end
      if (data_valid && data_kind == BUS_WRITE && data_record[219:208] == ADDR_COMMIT) begin
        status_before_commit = status_last;
        commit_waits_last = data_waits;
      end
      if (data_valid && data_kind == BUS_WRITE && data_waits > 0 && data_record[239:224] != WAITS_ANY) begin
        $display("bench: write of %03h took %0d wait states at fabric cycle %0d", data_record[219:208], data_waits,
                 fabric_cycle);
      end
      if (data_valid && data_kind == BUS_WRITE && data_record[95:80] != 16'd0) begin
        timed_open = 1'b1;
        timed_end = fabric_edge_time + fabric_period_now * 1ns;
        timed_record = data_record;
      end
      if (data_valid && data_kind == BUS_WRITE && data_waits < int'(data_record[127:112])) begin
        fail($sformatf("write of %03h took %0d wait states, expected at least %0d", data_record[219:208], data_waits,
                       data_record[127:112]));
      end
      data_valid = address_valid;
      data_record = address_record;
      data_poll = address_poll;
      data_watch = address_watch;
      data_waits = 0;
      data_wait_failed = 1'b0;
      data_edge_time = fabric_edge_time + fabric_period_now * 1ns;
      address_valid = 1'b0;
      address_poll = 1'b0;
      address_watch = 1'b0;
    end

    // This is a single subordinate, so the bus ready is its own ready out.
    ahb_hready = ahb_hreadyout === 1'b1;
  endtask

  // drive the bus pins for this cycle
  task automatic fabric_drive();
    logic [31:0] junk;
    junk = $urandom;
    if (address_valid) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address_record[219:208];
      ahb_hwrite = address_record[247:240] == BUS_WRITE;
      ahb_hsize = 3'b010;
    end else begin
      ahb_hsel = junk[0];
      ahb_htrans = {junk[0] ? 1'b0 : junk[1], junk[2]};
      ahb_haddr = junk[15:4];
      ahb_hwrite = junk[3];
      ahb_hsize = junk[18:16];
    end
    if (data_valid && data_record[247:240] == BUS_WRITE) begin
      ahb_hwdata = data_record[191:160];
    end else begin
      ahb_hwdata = $urandom;
    end
  endtask

  // pull the fabric reset pin for a queued reset
  task automatic fabric_reset_pin();
    logic [7:0] kind;
    bit waiting_write;
    kind = bus_queue.size() > 0 ? bus_queue[0][247:240] : 8'd0;
    waiting_write = data_valid && data_record[247:240] == BUS_WRITE && ahb_hreadyout === 1'b0;
    if (fabric_cycle > 4 && fabric_reset_left == 0 && !address_valid && !polling && fabric_wait_left == 0) begin
      if (kind == BUS_RESET && !data_valid) begin
        fabric_reset_left = bus_queue[0][239:224];
        void'(bus_queue.pop_front());
      end else if (kind == BUS_RESET_WAITING && waiting_write) begin
        // The reset ends the waiting write, as it resets the bus master too.
        fabric_reset_left = bus_queue[0][239:224];
        void'(bus_queue.pop_front());
        data_valid = 1'b0;
        $display("bench: rst_fab_n falls in the wait state of a commit at fabric cycle %0d",
                 fabric_cycle);
      end
    end
    if (fabric_reset_left > 0) begin
      rst_fab_n = 1'b0;
      fabric_reset_left--;
    end else if (fabric_hold) begin
      rst_fab_n = 1'b0;
    end else if (fabric_cycle > 4) begin
      rst_fab_n = 1'b1;
    end
  endtask

  // fabric domain
  initial begin
    real period;
    wait (started);
    forever begin
      @(posedge clk_fab);
      fabric_edge_time = $realtime;
      period = fabric_period_now;
      fabric_cycle++;
      fabric_pin_low_edge = !rst_fab_n;

      // move the reset pin away from the edge
      #(0.1 * period);
      if (fabric_cycle == 4) begin
        rst_fab_n = 1'b1;
      end
      fabric_reset_pin();

      // present the next transfer
      #(0.15 * period);
      if (fabric_wait_left > 0) begin
        fabric_wait_left--;
      end
      if (rst_fab_n && core_cycle > 8 + START_CYCLES) begin
        fabric_issue();
      end
      fabric_drive();

      // sample at three quarters of the period
      #(0.5 * period);
      fabric_check();
    end
  end

  // finish the run
  initial begin
    wait (started);
    wait (finished);
    while (!bus_idle()) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    if (expected[result_index][255:240] !== 16'hFFFF) begin
      fail($sformatf("result word %0d (segment %0d cycle %0d) never came", result_index,
                     expected[result_index][255:240], expected[result_index][239:224]));
    end
    if (timed_open) begin
      fail("a timed write never completed");
    end
    if (read_windows[read_index][255:240] !== 16'hFFFF) begin
      fail($sformatf("read sample %0d (segment %0d cycle %0d) never came", read_index,
                     read_windows[read_index][255:240], read_windows[read_index][239:224]));
    end else begin
      compare_counts(read_windows[read_index], write_windows[read_index], "the end of the run");
    end
    $display("bench: %0d SRAM reads and %0d writes of %0d banks in %0d windows", read_total, write_total, read_banks,
             read_index);
    if (test_name == "workload") begin
      int latency;
      latency = 0;
      for (int delay = 1; delay <= 4; delay++) begin
        if (pass_match[delay] == pass_checked) begin
          latency = delay;
        end
      end
      if (latency != 2) begin
        fail($sformatf("pass latency measured %0d cycles, expected 2", latency));
      end
      if (event_starts.size() != 0 || result_groups < 12) begin
        fail($sformatf("%0d events gave no result words, %0d gave them", event_starts.size(), result_groups));
      end
      $display("FIGURE event_interval_cycles %0d", interval_seen);
      $display("FIGURE result_latency_cycles %0d", first_latency);
      $display("FIGURE pass_latency_cycles %0d", latency);
    end
    if (aged_reads > 0) begin
      $display("bench: %0d aged counter reads, %s %0.1f, %s %0.1f fabric cycles before the address phase", aged_reads,
               "newest word counted", aged_newest / fabric_period_now, "oldest left out", aged_oldest / fabric_period_now);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (errors > 0) begin
      $fatal(1, "BENCH FAIL %0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
