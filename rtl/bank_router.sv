// Bank queues

module bank_router
  import jet_finder_pkg::*;
#(
  localparam int CUTOFF_WIDTH = $clog2(QUEUE_DEPTH * BANKS + 1)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        event_open,
  input  logic [8:0]                  event_cycle,
  input  logic [1:0]                  offer_valid,
  input  logic [1:0][BANKS-1:0]       offer_bank_select,
  input  logic [1:0][6:0]             offer_address,
  input  logic [1:0][1:0]             offer_lane,
  input  logic [1:0][15:0]            offer_pt,
  output logic [BANKS-1:0]            issue_valid,
  output logic [BANKS-1:0][6:0]       issue_address,
  output logic [BANKS-1:0][1:0]       issue_lane,
  output logic [BANKS-1:0][15:0]      issue_pt,
  output logic [1:0]                  queue_drop_increment,
  output logic [CUTOFF_WIDTH-1:0]     cutoff_drop_increment
);

  typedef struct packed {
    logic [6:0] address;
    logic [1:0] lane;
    logic [15:0] pt;
  } entry_t;

  logic cutoff_q;
  logic [1:0] queue_drop_increment_q;
  logic [CUTOFF_WIDTH-1:0] cutoff_drop_increment_q;

  entry_t [1:0] offer;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0] occupied;
  logic [BANKS-1:0] drop0;
  logic [BANKS-1:0] drop1;
  logic [CUTOFF_WIDTH-1:0] queued;

  // decode the cut-off cycle a cycle early
  always_ff @(posedge clk) begin
    if (reset) begin
      cutoff_q <= 1'b0;
    end else begin
      cutoff_q <= event_open && event_cycle == 9'(CUTOFF_CYCLE - 1);
    end
  end

  // Check that no offer arrives in the cut-off cycle
  // Every track that arrives by cycle A is offered before the cut-off, so no
  // queue takes or drops an offer in the cycle that empties it.
  offer_before_cutoff_check: assert property (@(posedge clk) disable iff (reset) cutoff_q |-> offer_valid == 2'b00);

  // gather the offers
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      offer[l].address = offer_address[l];
      offer[l].lane = offer_lane[l];
      offer[l].pt = offer_pt[l];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_queue

    // Occupancy is a thermometer code with entry 0 the oldest.
    logic [QUEUE_DEPTH-1:0] occupied_q;
    entry_t [QUEUE_DEPTH-1:0] entry_q;

    logic take0;
    logic take1;
    logic issue;
    logic [QUEUE_DEPTH-1:0] kept;
    logic [QUEUE_DEPTH-1:0] after0;
    logic [QUEUE_DEPTH-1:0] after1;
    logic [QUEUE_DEPTH-1:0] place0;
    logic [QUEUE_DEPTH-1:0] place1;
    logic enter0;
    logic enter1;
    entry_t [QUEUE_DEPTH-1:0] shifted;

    // issue the oldest entry up to the cut-off
    assign issue = occupied_q[0] && !cutoff_q;

    assign issue_valid[b] = issue;
    assign issue_address[b] = entry_q[0].address;
    assign issue_lane[b] = entry_q[0].lane;
    assign issue_pt[b] = entry_q[0].pt;

    // take lane 0, then lane 1, while there is room
    assign take0 = offer_valid[0] && offer_bank_select[0][b];
    assign take1 = offer_valid[1] && offer_bank_select[1][b];
    assign kept = issue ? occupied_q >> 1 : occupied_q;

    assign enter0 = take0 && !kept[QUEUE_DEPTH-1];
    assign place0 = {kept[QUEUE_DEPTH-2:0], 1'b1} & ~kept;
    assign after0 = enter0 ? {kept[QUEUE_DEPTH-2:0], 1'b1} : kept;

    assign enter1 = take1 && !after0[QUEUE_DEPTH-1];
    assign place1 = {after0[QUEUE_DEPTH-2:0], 1'b1} & ~after0;
    assign after1 = enter1 ? {after0[QUEUE_DEPTH-2:0], 1'b1} : after0;

    assign drop0[b] = take0 && kept[QUEUE_DEPTH-1];
    assign drop1[b] = take1 && after0[QUEUE_DEPTH-1];

    // update the occupancy, emptying every queue at the cut-off
    always_ff @(posedge clk) begin
      if (reset || cutoff_q) begin
        occupied_q <= '0;
      end else begin
        occupied_q <= after1;
      end
    end

    assign occupied[b] = occupied_q;

    // shift and fill the entries
    assign shifted = entry_q >> $bits(entry_t);

    always_ff @(posedge clk) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (enter1 && place1[k]) begin
          entry_q[k] <= offer[1];
        end else if (enter0 && place0[k]) begin
          entry_q[k] <= offer[0];
        end else if (issue) begin
          entry_q[k] <= shifted[k];
        end
      end
    end

  end

  // count the entries dropped at the cut-off
  always_comb begin
    queued = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queued = queued + CUTOFF_WIDTH'(occupied[b][k]);
      end
    end
  end

  // register the drop counts
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_drop_increment_q <= 2'd0;
      cutoff_drop_increment_q <= '0;
    end else begin
      queue_drop_increment_q <= 2'(|drop0) + 2'(|drop1);
      cutoff_drop_increment_q <= cutoff_q ? queued : '0;
    end
  end

  assign queue_drop_increment = queue_drop_increment_q;
  assign cutoff_drop_increment = cutoff_drop_increment_q;

endmodule
