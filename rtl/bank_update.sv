// Bank update pipeline

module bank_update (
  input  logic        clk,
  input  logic        reset,
  input  logic        issue_valid,
  input  logic [6:0]  issue_address,
  input  logic [1:0]  issue_lane,
  input  logic [15:0] issue_pt,
  input  logic        clear_pending,
  input  logic        scan_valid,
  input  logic [6:0]  scan_address,
  output logic [63:0] read_data,
  output logic        memory_write_enable,
  output logic [6:0]  memory_write_address,
  output logic [63:0] memory_write_data,
  output logic [3:0]  memory_write_mask,
  output logic        memory_read_enable,
  output logic [6:0]  memory_read_address,
  input  logic [63:0] memory_read_data
);

  // stage valids
  logic valid1_q;
  logic valid2_q;
  logic valid3_q;
  logic valid4_q;
  logic valid5_q;

  // stage addresses, lanes and pT
  logic [6:0] address1_q;
  logic [6:0] address2_q;
  logic [6:0] address3_q;
  logic [6:0] address4_q;
  logic [6:0] address5_q;
  logic [1:0] lane1_q;
  logic [1:0] lane2_q;
  logic [1:0] lane3_q;
  logic [1:0] lane4_q;
  logic [1:0] lane5_q;
  logic [15:0] pt1_q;
  logic [15:0] pt2_q;
  logic [15:0] pt3_q;

  // forwarding matches and sums
  logic match1_q;
  logic match2_q;
  logic match3_q;
  logic [15:0] sum_q;
  logic [15:0] sum_d1_q;
  logic [15:0] sum_d2_q;

  // read and write data
  logic read_done_q;
  logic [63:0] read_data_q;
  logic [63:0] write_data_q;

  logic [8:0] key2;
  logic [8:0] key3;
  logic [8:0] key4;
  logic [8:0] key5;
  logic [15:0] stored;
  logic [15:0] forwarded;
  logic [15:0] operand;
  logic [16:0] total;
  logic [15:0] sum;
  logic [3:0] lane_mask;

  // advance the valids
  always_ff @(posedge clk) begin
    if (reset) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
    end else begin
      valid1_q <= issue_valid;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
    end
  end

  // advance the track fields with their valids
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      address1_q <= issue_address;
      lane1_q <= issue_lane;
      pt1_q <= issue_pt;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1_q) begin
      address2_q <= address1_q;
      lane2_q <= lane1_q;
      pt2_q <= pt1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      address3_q <= address2_q;
      lane3_q <= lane2_q;
      pt3_q <= pt2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3_q) begin
      address4_q <= address3_q;
      lane4_q <= lane3_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid4_q) begin
      address5_q <= address4_q;
      lane5_q <= lane4_q;
    end
  end

  // compare the forwarding matches a cycle early
  assign key2 = {address2_q, lane2_q};
  assign key3 = {address3_q, lane3_q};
  assign key4 = {address4_q, lane4_q};
  assign key5 = {address5_q, lane5_q};

  always_ff @(posedge clk) begin
    match1_q <= valid3_q && key2 == key3;
    match2_q <= valid4_q && key2 == key4;
    match3_q <= valid5_q && key2 == key5;
  end

  // Register the read data in the cycle after every read
  // The scan and the clear share this register with the updates, so any read
  // of the port loads it.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= memory_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      read_data_q <= memory_read_data;
    end
  end

  assign read_data = read_data_q;

  // select the lane and the older forwarded sums
  assign stored = read_data_q[16*lane3_q +: 16];
  assign forwarded = match2_q ? sum_d1_q : (match3_q ? sum_d2_q : stored);

  // add with saturation
  assign operand = match1_q ? sum_q : forwarded;
  assign total = {1'b0, operand} + {1'b0, pt3_q};
  assign sum = total[16] ? 16'hFFFF : total[15:0];

  // Keep each sum with its track
  // A forwarding match is set only while the stage that holds the sum is
  // valid, so an empty stage can hold a stale sum.
  always_ff @(posedge clk) begin
    if (valid3_q) begin
      sum_q <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (valid4_q) begin
      sum_d1_q <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid5_q) begin
      sum_d2_q <= sum_d1_q;
    end
  end

  // Load zero when stage 3 is empty. A scan never follows an update by one
  // cycle, so it writes zero through this register without a data mux. The
  // register loads that zero before the clear and in the cycle after each sum,
  // and holds it otherwise. The pending clear stands in for the reset, whose
  // path from the pin is a timing exception that would keep the clock gate out.
  always_ff @(posedge clk) begin
    if (clear_pending || valid3_q || valid4_q) begin
      write_data_q <= valid3_q ? {4{sum}} : 64'd0;
    end
  end

  // drive the read port
  assign memory_read_enable = valid1_q || scan_valid;
  assign memory_read_address = scan_valid ? scan_address : address1_q;

  // drive the write port
  always_comb begin
    lane_mask = 4'b0000;
    lane_mask[lane4_q] = 1'b1;
  end

  assign memory_write_enable = valid4_q || scan_valid;
  assign memory_write_address = scan_valid ? scan_address : address4_q;
  assign memory_write_data = write_data_q;
  assign memory_write_mask = scan_valid ? 4'b1111 : lane_mask;

endmodule
