// Configuration transfer

module config_sync
  import jet_finder_pkg::*;
(
  input  logic    clk_core,
  input  logic    core_reset,
  input  logic    clk_fab,
  input  logic    fabric_reset,
  input  logic    scan_en,
  input  config_t fabric_config,
  input  logic    commit,
  output logic    commit_wait,
  output logic    transfer_open,
  output logic    core_in_reset,
  input  logic    event_hold,
  output config_t active_config
);

  // The core-in-reset status stays high for a few cycles after the core
  // reset, so that a short reset still reaches the fabric side and the set
  // arrives well before the bank clear ends.
  localparam int STATUS_HOLD = 16;

  // fabric side
  logic committed_q;
  logic send_q;
  logic request_q;
  config_t transfer_q;
  logic acknowledge_seen;
  logic start_transfer;
  logic transfer_clk;

  // core side
  logic request_seen;
  logic armed_q;
  logic acknowledge_q;
  logic status_q;
  logic [3:0] status_count_q;
  logic pending_new_q;
  config_t pending_q;
  config_t active_q;
  logic load_pending;
  logic load_active;
  logic pending_clk;
  logic active_clk;

  // synchronize the handshake and the status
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

  sync_cell u_status_sync (
    .clk (clk_fab),
    .d   (status_q),
    .q   (core_in_reset)
  );

  // Send a commit, and the last commit again after a core reset. While the
  // core is in reset the request is cancelled and none starts, so that no
  // bus transfer waits for the core.
  assign start_transfer = send_q
                       && !core_in_reset
                       && !request_q
                       && !acknowledge_seen;

  always_ff @(posedge clk_fab) begin
    if (fabric_reset) begin
      committed_q <= 1'b0;
      send_q <= 1'b0;
    end else begin
      committed_q <= committed_q || commit;
      send_q <= commit || (core_in_reset && committed_q) || (send_q && !start_transfer);
    end
  end

  // A fabric reset starts no transfer but drops no request that is up, since
  // the core may already have taken it; its acknowledge closes the handshake,
  // so none is ever taken for a later request, and a commit waits until then.
  always_ff @(posedge clk_fab) begin
    request_q <= !core_in_reset && ((start_transfer && !fabric_reset) || (request_q && !acknowledge_seen));
  end

  // A commit loads the transfer register only once no handshake is in flight.
  assign commit_wait = request_q || acknowledge_seen || (send_q && !core_in_reset);
  assign transfer_open = !core_in_reset && (send_q || request_q || acknowledge_seen);

  // load the transfer register with the whole set
  clock_gate u_transfer_gate (
    .clk         (clk_fab),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_q <= fabric_config;
  end

  // Take a request only once it has been seen low after the core reset,
  // because one raised before the reset is being cancelled and its transfer
  // register may be loaded again at any time.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= armed_q || !request_seen;
    end
  end

  // acknowledge and load the pending copy
  assign load_pending = armed_q && request_seen && !acknowledge_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= armed_q && request_seen;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (load_pending || core_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (core_reset) begin
      pending_q <= CONFIG_DEFAULT;
    end else begin
      pending_q <= transfer_q;
    end
  end

  // move the pending copy to the active copy between events
  assign load_active = pending_new_q && !event_hold;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pending_new_q <= 1'b0;
    end else begin
      pending_new_q <= load_pending || (pending_new_q && !load_active);
    end
  end

  clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      (load_active || core_reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_reset) begin
      active_q <= CONFIG_DEFAULT;
    end else begin
      active_q <= pending_q;
    end
  end

  assign active_config = active_q;

  // hold the status through the reset and a few cycles after it
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      status_q <= 1'b1;
      status_count_q <= 4'd0;
    end else if (status_q) begin
      status_count_q <= status_count_q + 4'd1;
      if (status_count_q == 4'(STATUS_HOLD - 1)) begin
        status_q <= 1'b0;
      end
    end
  end

endmodule
