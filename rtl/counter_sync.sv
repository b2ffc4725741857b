// Event counters and snapshot transfer

module counter_sync
  import jet_finder_pkg::*;
#(
  localparam int CUTOFF_WIDTH = $clog2(QUEUE_DEPTH * BANKS + 1)
) (
  input  logic                    clk_core,
  input  logic                    core_reset,
  input  logic                    clk_fab,
  input  logic                    fabric_reset,
  input  logic                    scan_en,
  input  logic                    event_increment,
  input  logic [1:0]              track_increment,
  input  logic [1:0]              input_drop_increment,
  input  logic [1:0]              queue_drop_increment,
  input  logic [CUTOFF_WIDTH-1:0] cutoff_drop_increment,
  input  logic [1:0]              refused_increment,
  input  logic                    core_in_reset,
  output logic [5:0][31:0]        fabric_counters
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][31:0] increment;

  // core side
  logic request_seen;
  logic armed_q;
  logic acknowledge_q;
  logic take_snapshot;
  logic snapshot_clk;
  logic [COUNTERS-1:0][31:0] snapshot_q;

  // fabric side
  logic acknowledge_seen;
  logic request_q;
  logic load_copy;
  logic copy_clk;
  logic [COUNTERS-1:0][31:0] copy_q;

  // order the increments as the registers
  assign increment[0] = 32'(event_increment);
  assign increment[1] = 32'(track_increment);
  assign increment[2] = 32'(input_drop_increment);
  assign increment[3] = 32'(queue_drop_increment);
  assign increment[4] = 32'(cutoff_drop_increment);
  assign increment[5] = 32'(refused_increment);

  // count, clocking each counter only when it moves
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter

    logic counter_clk;
    logic [31:0] counter_q;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (increment[k] != 32'd0 || core_reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        counter_q <= 32'd0;
      end else begin
        counter_q <= counter_q + increment[k];
      end
    end

    // take the snapshot of all six in one cycle
    always_ff @(posedge snapshot_clk) begin
      snapshot_q[k] <= counter_q;
    end

  end

  // synchronize the handshake
  sync_cell u_request_sync (
    .clk (clk_core),
    .d   (request_q),
    .q   (request_seen)
  );

  sync_cell u_acknowledge_sync (
    .clk (clk_fab),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  // Take a request only once it has been seen low after the core reset. The
  // fabric may still load the snapshot acknowledged before the reset, which
  // must stay unchanged until then.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= armed_q || !request_seen;
    end
  end

  // acknowledge each request with a new snapshot
  assign take_snapshot = armed_q && request_seen && !acknowledge_q && !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= armed_q && request_seen;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Request the next snapshot as soon as the last one is acknowledged. A
  // fabric reset raises no request but drops none that is up, since the core
  // may already have taken it; its acknowledge closes the handshake, so none is
  // ever taken for a later request. The request stays low while the core is in
  // reset, so that the core sees it low and takes requests again.
  always_ff @(posedge clk_fab) begin
    request_q <= !core_in_reset && !acknowledge_seen && (request_q || !fabric_reset);
  end

  // load the readable copy, zero while the core is in reset
  assign load_copy = request_q && acknowledge_seen;

  clock_gate u_copy_gate (
    .clk         (clk_fab),
    .enable      (load_copy || core_in_reset || fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (fabric_reset || core_in_reset) begin
      copy_q <= '0;
    end else begin
      copy_q <= snapshot_q;
    end
  end

  assign fabric_counters = copy_q;

`ifndef SYNTHESIS
  // Check that the fabric loads a snapshot only once it has been stable for
  // the 833 ps to which the constraints time its crossing.
  localparam realtime SETTLE_BOUND = 833ps;
  realtime snapshot_time;

  always @(posedge clk_core) begin
    if (take_snapshot) begin
      snapshot_time = $realtime;
    end
  end

  always @(posedge clk_fab) begin
    if (load_copy && !fabric_reset && !core_in_reset) begin
      snapshot_settled_check: assert ($realtime - snapshot_time >= SETTLE_BOUND)
        else $error("copy loaded %0t after its snapshot changed, within the crossing's bound of %0t",
                    $realtime - snapshot_time, SETTLE_BOUND);
    end
  end
`endif

endmodule
