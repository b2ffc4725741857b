// AHB register file

module ahb_registers
  import jet_finder_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic pin_n,
  input  logic scan_en,
  input  logic hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hwrite,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  output config_t fabric_config,
  output logic commit,
  input  logic commit_wait,
  input  logic transfer_open,
  input  logic core_in_reset,
  input  logic [5:0][31:0] fabric_counters
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] STATUS_INDEX = 10'h001;
  localparam logic [9:0] COMMIT_INDEX = 10'h002;
  localparam logic [9:0] PT_MIN_INDEX = 10'h004;
  localparam logic [9:0] QUALITY_INDEX = 10'h005;
  localparam logic [9:0] SEED_MIN_INDEX = 10'h006;
  localparam logic [9:0] JET_MIN_INDEX = 10'h007;
  localparam logic [9:0] Z_BOUND_INDEX = 10'h008;
  localparam logic [9:0] ETA_BOUND_INDEX = 10'h010;
  localparam logic [9:0] COUNTER_INDEX = 10'h040;
  localparam logic [31:0] ID_VALUE = 32'h4A46_0100 + 32'(ETA_BINS);

  function automatic logic config_address(logic [9:0] index);
    return (index >= PT_MIN_INDEX && index < Z_BOUND_INDEX + 10'(Z_BOUNDS))
        || (index >= ETA_BOUND_INDEX && index < ETA_BOUND_INDEX + 10'(ETA_BOUNDS));
  endfunction

  // Track the data phase
  logic phase_q;
  logic hreadyout_q;
  logic ready_q;
  logic ready_next;
  logic write_q;
  logic [9:0] address_q;
  logic [31:0] hrdata_q;
  logic take;
  logic waiting;
  logic complete;
  logic fabric_config_write;
  logic busy;
  logic status_open;
  logic [9:0] read_index;
  logic [31:0] read_value;
  config_t config_q;
  config_t config_next;

  assign take = hsel && htrans[1] && hready;
  assign waiting = phase_q && !hreadyout_q;
  assign complete = phase_q && ready_q && !reset;
  assign fabric_config_write = complete && write_q && config_address(address_q);
  assign commit = complete && write_q && address_q == COMMIT_INDEX;
  assign busy = commit_wait || (commit && !core_in_reset);
  assign status_open = transfer_open || (commit && !core_in_reset);
  assign read_index = take ? haddr[11:2] : address_q;

  // Read the addressed register
  always_comb begin
    read_value = '0;
    if (read_index == ID_INDEX) begin
      read_value = ID_VALUE;
    end
    if (read_index == STATUS_INDEX) begin
      read_value[1:0] = {core_in_reset, status_open};
    end
    if (read_index == PT_MIN_INDEX) begin
      read_value[15:0] = config_next.pt_min;
    end
    if (read_index == QUALITY_INDEX) begin
      read_value[7:0] = {config_next.chi2_max, config_next.stub_min};
    end
    if (read_index == SEED_MIN_INDEX) begin
      read_value[15:0] = config_next.seed_min;
    end
    if (read_index == JET_MIN_INDEX) begin
      read_value[15:0] = config_next.jet_min;
    end
    for (int i = 0; i < Z_BOUNDS; i++) begin
      if (read_index == Z_BOUND_INDEX + 10'(i)) begin
        read_value[11:0] = config_next.z_bound[i];
      end
    end
    for (int i = 0; i < ETA_BOUNDS; i++) begin
      if (read_index == ETA_BOUND_INDEX + 10'(i)) begin
        read_value[11:0] = config_next.eta_bound[i];
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (read_index == COUNTER_INDEX + 10'(i)) begin
        read_value = fabric_counters[i];
      end
    end
  end

  // Take the address phase
  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= hwrite;
      address_q <= haddr[11:2];
    end
  end

  // Hold a transfer taken in reset until the first normal edge
  // A transfer stops waiting when the pin sets the ready register, so one held after the pin rises is
  // dropped if the pin falls again, and an unknown power-up value clears at the first edge.
  always_ff @(posedge clk) begin
    if (take) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= waiting;
    end
  end

  // Time the response
  always_comb begin
    if (take && reset) begin
      ready_next = 1'b0;
    end else if (take) begin
      ready_next = !(hwrite && haddr[11:2] == COMMIT_INDEX && busy);
    end else if (reset) begin
      ready_next = !waiting;
    end else if (waiting) begin
      ready_next = !(write_q && address_q == COMMIT_INDEX && busy);
    end else begin
      ready_next = 1'b1;
    end
  end

  // The pin sets the ready register at once, since AHB-Lite asks a subordinate in reset to drive HREADYOUT
  // high. The other registers of the port follow the synchronized reset.
  always_ff @(posedge clk or negedge pin_n) begin
    if (!pin_n) begin
      hreadyout_q <= 1'b1;
    end else begin
      hreadyout_q <= ready_next;
    end
  end

  // A transfer completes only when the port's own timing ends it. One that waits when the pin falls ends on
  // the bus at the next edge, and is dropped with nothing written or committed, also where the pin rises
  // again before that edge and the logic is in reset at no edge.
  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hrdata_q <= '0;
    end else if (take) begin
      hrdata_q <= hwrite ? 32'd0 : read_value;
    end else if (waiting) begin
      hrdata_q <= write_q ? 32'd0 : read_value;
    end else begin
      hrdata_q <= '0;
    end
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = 1'b0;

  // Gate the configuration clock
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(fabric_config_write || reset),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // Apply the write
  // Reads take the written value in the same edge, so a read right after a write returns the new value.
  always_comb begin
    config_next = config_q;
    if (fabric_config_write) begin
      if (address_q == PT_MIN_INDEX) begin
        config_next.pt_min = hwdata[15:0];
      end
      if (address_q == QUALITY_INDEX) begin
        config_next.stub_min = hwdata[3:0];
        config_next.chi2_max = hwdata[7:4];
      end
      if (address_q == SEED_MIN_INDEX) begin
        config_next.seed_min = hwdata[15:0];
      end
      if (address_q == JET_MIN_INDEX) begin
        config_next.jet_min = hwdata[15:0];
      end
      for (int i = 0; i < Z_BOUNDS; i++) begin
        if (address_q == Z_BOUND_INDEX + 10'(i)) begin
          config_next.z_bound[i] = hwdata[11:0];
        end
      end
      for (int i = 0; i < ETA_BOUNDS; i++) begin
        if (address_q == ETA_BOUND_INDEX + 10'(i)) begin
          config_next.eta_bound[i] = hwdata[11:0];
        end
      end
    end
  end

  // Load the configuration registers
  always_ff @(posedge config_clk) begin
    if (reset) begin
      config_q <= CONFIG_DEFAULT;
    end else begin
      config_q <= config_next;
    end
  end

  assign fabric_config = config_q;

endmodule
