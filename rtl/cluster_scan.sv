// Cluster scan

module cluster_scan
  import jet_finder_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic event_open,
  input  logic [8:0] event_cycle,
  input  logic [15:0] seed_min,
  input  logic [BANKS-1:0][63:0] read_data,
  output logic [BANKS-1:0] scan_read,
  output logic [6:0] scan_address,
  output logic step_valid,
  output logic step_first,
  output logic step_last,
  output logic [2:0] step_slice,
  output logic [ETA_BINS/2-1:0] jet_valid,
  output logic [ETA_BINS/2-1:0][19:0] jet_pt,
  output logic [ETA_BINS/2-1:0][ETA_WIDTH-1:0] jet_eta,
  output logic [ETA_BINS/2-1:0][4:0] jet_phi
);

  localparam int JETS = ETA_BINS / 2;
  localparam int DEPTH = 5;

  // Add three terms in carry-save form, so that one carry chain remains
  function automatic logic [19:0] add_three(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    logic [19:0] partial;
    logic [19:0] carry;
    partial = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return partial + carry;
  endfunction

  // Count request slots
  logic request_start;
  logic request_on_q;
  logic [8:0] request_slot_q;
  logic request_on_d;
  logic [8:0] request_slot_d;

  assign request_start = event_open && event_cycle == 9'(SCAN_FIRST - 1);
  assign request_on_d = request_start || (request_on_q && request_slot_q != 9'(SCAN_ROWS));
  assign request_slot_d = request_start ? 9'd0 : request_slot_q + 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_on_q <= 1'b0;
    end else begin
      request_on_q <= request_on_d;
    end
  end

  always_ff @(posedge clk) begin
    request_slot_q <= request_slot_d;
  end

  // Request the row from the banks of its parity
  logic [BANKS-1:0] scan_read_q;
  logic [6:0] scan_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_read_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        scan_read_q[b] <= request_on_d && !request_slot_d[8] && request_slot_d[0] == (b >= ETA_GROUPS);
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_address_q <= {request_slot_d[7:5], request_slot_d[4:1]};
  end

  assign scan_read = scan_read_q;
  assign scan_address = scan_address_q;

  // Follow the slot down the pipeline
  logic [DEPTH:1] stage_valid_q;
  logic [DEPTH:1][8:0] stage_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[DEPTH-1:1], request_on_q};
    end
  end

  always_ff @(posedge clk) begin
    if (request_on_q) begin
      stage_slot_q[1] <= request_slot_q;
    end
    for (int k = 2; k <= DEPTH; k++) begin
      if (stage_valid_q[k-1]) begin
        stage_slot_q[k] <= stage_slot_q[k-1];
      end
    end
  end

  // Assemble the row
  logic [ROW_WIDTH-1:0] row_q;
  logic row_load;
  logic row_parity;

  assign row_load = stage_valid_q[2] && !stage_slot_q[2][8];
  assign row_parity = stage_slot_q[2][0];

  // Load the rows while the scan runs
  // The register is not cleared in reset. What it holds before the first scan
  // reaches only stages whose valids are low, so the merge never uses it.
  always_ff @(posedge clk) begin
    if (stage_valid_q[2]) begin
      for (int g = 0; g < ETA_GROUPS; g++) begin
        if (!row_load) begin
          row_q[64*g +: 64] <= '0;
        end else if (row_parity) begin
          row_q[64*g +: 64] <= read_data[ETA_GROUPS + g];
        end else begin
          row_q[64*g +: 64] <= read_data[g];
        end
      end
    end
  end

  // Find peaks
  logic [ETA_BINS-1:0][15:0] row_cell;
  logic [ETA_BINS-1:0] peak;
  logic [ETA_BINS-1:0] peak_q;
  logic [ETA_BINS-1:0][15:0] cell_q;

  assign row_cell = row_q;

  always_comb begin
    for (int e = 0; e < ETA_BINS; e++) begin
      peak[e] = row_cell[e] != 16'd0 && row_cell[e] >= seed_min;
      if (e > 0) begin
        peak[e] = peak[e] && row_cell[e] > row_cell[e-1];
      end
      if (e < ETA_BINS - 1) begin
        peak[e] = peak[e] && row_cell[e] >= row_cell[e+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[3]) begin
      peak_q <= peak;
      cell_q <= row_cell;
    end
  end

  // Sum the three-cell clusters
  logic [ETA_BINS-1:0][17:0] cluster_sum;
  logic [ETA_BINS-1:0] cluster_valid_q;
  logic [ETA_BINS-1:0][17:0] cluster_pt_q;

  always_comb begin
    for (int e = 0; e < ETA_BINS; e++) begin
      logic [19:0] right_cell;
      logic [19:0] left_cell;
      right_cell = '0;
      left_cell = '0;
      if (e < ETA_BINS - 1) begin
        right_cell = 20'(cell_q[e+1]);
      end
      if (e == 1) begin
        left_cell = 20'(cell_q[e-1]);
      end else if (e > 1 && !peak_q[e-2]) begin
        left_cell = 20'(cell_q[e-1]);
      end
      cluster_sum[e] = 18'(add_three(20'(cell_q[e]), right_cell, left_cell));
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      cluster_valid_q <= peak_q;
      cluster_pt_q <= cluster_sum;
    end
  end

  // Decode the merge step
  logic merge_valid;
  logic [8:0] merge_slot;
  logic [4:0] merge_phi;
  logic wrap_step;
  logic inner_step;
  logic late_step;

  assign merge_valid = stage_valid_q[DEPTH];
  assign merge_slot = stage_slot_q[DEPTH];
  assign merge_phi = merge_slot[4:0];
  assign wrap_step = merge_phi == 5'd0 && merge_slot != 9'd0;
  assign inner_step = merge_phi != 5'd0;
  assign late_step = merge_phi > 5'd1 || wrap_step;

  // Choose the current and previous clusters
  logic [ETA_BINS-1:0] held_valid_q;
  logic [ETA_BINS-1:0][17:0] held_pt_q;
  logic [ETA_BINS-1:0] carried_valid_q;
  logic [ETA_BINS-1:0][17:0] carried_pt_q;
  logic [ETA_BINS+3:0] current;
  logic [ETA_BINS+3:0] previous;
  logic [ETA_BINS+3:0][17:0] current_pt;
  logic [ETA_BINS+3:0][17:0] previous_pt;

  // Pad two empty positions on each side so that the neighbour terms need no edge cases
  always_comb begin
    current = '0;
    previous = '0;
    current_pt = '0;
    previous_pt = '0;
    for (int q = 0; q < ETA_BINS; q++) begin
      current[q+2] = wrap_step ? held_valid_q[q] : cluster_valid_q[q];
      current_pt[q+2] = wrap_step ? held_pt_q[q] : cluster_pt_q[q];
      previous[q+2] = carried_valid_q[q];
      previous_pt[q+2] = carried_pt_q[q];
    end
  end

  // Decide absorption
  logic [ETA_BINS-1:0] take_here;
  logic [ETA_BINS-1:0] take_left;
  logic [ETA_BINS-1:0] take_right;
  logic [ETA_BINS-1:0] absorbing;
  logic [ETA_BINS-1:0] alone;
  logic [ETA_BINS-1:0] finish_current;
  logic [ETA_BINS-1:0] finish_previous;

  always_comb begin
    for (int q = 0; q < ETA_BINS; q++) begin
      take_here[q] = current[q+2] && previous[q+2];
      take_right[q] = current[q+2] && previous[q+3] && !current[q+3];
      take_left[q] = current[q+2] && previous[q+1] && !current[q+1] && !current[q];
      absorbing[q] = take_here[q] || take_right[q] || take_left[q];
      alone[q] = previous[q+2] && !current[q+1] && !current[q+2] && !current[q+3];
      finish_current[q] = merge_valid && ((inner_step && absorbing[q]) || (wrap_step && current[q+2]));
      finish_previous[q] = merge_valid && late_step && alone[q];
    end
  end

  // Select the jet operands at each position
  logic [ETA_BINS-1:0][17:0] first_operand;
  logic [ETA_BINS-1:0][17:0] second_operand;
  logic [ETA_BINS-1:0][17:0] third_operand;

  always_comb begin
    for (int q = 0; q < ETA_BINS; q++) begin
      first_operand[q] = current[q+2] ? current_pt[q+2] : previous_pt[q+2];
      if (take_here[q]) begin
        second_operand[q] = previous_pt[q+2];
      end else if (take_left[q]) begin
        second_operand[q] = previous_pt[q+1];
      end else begin
        second_operand[q] = 18'd0;
      end
      third_operand[q] = take_right[q] ? previous_pt[q+3] : 18'd0;
    end
  end

  // Pair the positions
  // Finishing positions are never adjacent, so each even-odd pair of positions feeds one jet slot.
  logic [JETS-1:0] pair_valid;
  logic [JETS-1:0] pair_odd;
  logic [JETS-1:0][4:0] pair_phi;

  always_comb begin
    for (int i = 0; i < JETS; i++) begin
      pair_odd[i] = finish_current[2*i+1] || finish_previous[2*i+1];
      pair_valid[i] = pair_odd[i] || finish_current[2*i] || finish_previous[2*i];
      if (pair_odd[i]) begin
        pair_phi[i] = finish_current[2*i+1] ? merge_phi : merge_phi - 5'd1;
      end else begin
        pair_phi[i] = finish_current[2*i] ? merge_phi : merge_phi - 5'd1;
      end
    end
  end

  // Carry the row forward
  always_ff @(posedge clk) begin
    if (merge_valid) begin
      for (int q = 0; q < ETA_BINS; q++) begin
        carried_valid_q[q] <= cluster_valid_q[q] && (!inner_step || !absorbing[q]);
      end
      carried_pt_q <= cluster_pt_q;
    end
  end

  // Hold the phi 0 clusters for the wrap
  always_ff @(posedge clk) begin
    if (merge_valid && merge_phi == 5'd1) begin
      held_valid_q <= alone;
      held_pt_q <= carried_pt_q;
    end
  end

  // Stage the pairs
  // At 20 bins the pairing and the add do not fit one cycle. The pairs are
  // registered in carry-save form and added in the next cycle, which delays
  // the jets by one cycle and leaves the merge itself unchanged.
  logic jet_merge_valid;
  logic [8:0] jet_merge_slot;
  logic [JETS-1:0] jet_pair_valid;
  logic [JETS-1:0] jet_pair_odd;
  logic [JETS-1:0][19:0] jet_pair_pt;
  logic [JETS-1:0][4:0] jet_pair_phi;

  if (ETA_BINS > 16) begin : g_pair_stage
    logic [JETS-1:0][17:0] pair_partial;
    logic [JETS-1:0][17:0] pair_carry;
    logic merge_valid_q;
    logic [JETS-1:0] pair_valid_q;
    logic [8:0] merge_slot_q;
    logic [JETS-1:0] pair_odd_q;
    logic [JETS-1:0][17:0] pair_partial_q;
    logic [JETS-1:0][17:0] pair_carry_q;
    logic [JETS-1:0][4:0] pair_phi_q;

    // Reduce the pair's operands to two terms
    always_comb begin
      for (int i = 0; i < JETS; i++) begin
        logic [17:0] first;
        logic [17:0] second;
        logic [17:0] third;
        if (pair_odd[i]) begin
          first = first_operand[2*i+1];
          second = second_operand[2*i+1];
          third = third_operand[2*i+1];
        end else begin
          first = first_operand[2*i];
          second = second_operand[2*i];
          third = third_operand[2*i];
        end
        pair_partial[i] = first ^ second ^ third;
        pair_carry[i] = (first & second) | (first & third) | (second & third);
      end
    end

    // Register the pairs
    always_ff @(posedge clk) begin
      if (reset) begin
        merge_valid_q <= 1'b0;
        pair_valid_q <= '0;
      end else begin
        merge_valid_q <= merge_valid;
        pair_valid_q <= pair_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (merge_valid) begin
        merge_slot_q <= merge_slot;
        pair_odd_q <= pair_odd;
        pair_partial_q <= pair_partial;
        pair_carry_q <= pair_carry;
        pair_phi_q <= pair_phi;
      end
    end

    // Add the two terms
    always_comb begin
      for (int i = 0; i < JETS; i++) begin
        jet_pair_pt[i] = 20'(pair_partial_q[i]) + {1'b0, pair_carry_q[i], 1'b0};
      end
    end

    assign jet_merge_valid = merge_valid_q;
    assign jet_merge_slot = merge_slot_q;
    assign jet_pair_valid = pair_valid_q;
    assign jet_pair_odd = pair_odd_q;
    assign jet_pair_phi = pair_phi_q;
  end else begin : g_pair_direct
    // Add the pair's operands
    always_comb begin
      for (int i = 0; i < JETS; i++) begin
        if (pair_odd[i]) begin
          jet_pair_pt[i] = add_three(20'(first_operand[2*i+1]), 20'(second_operand[2*i+1]), 20'(third_operand[2*i+1]));
        end else begin
          jet_pair_pt[i] = add_three(20'(first_operand[2*i]), 20'(second_operand[2*i]), 20'(third_operand[2*i]));
        end
      end
    end

    assign jet_merge_valid = merge_valid;
    assign jet_merge_slot = merge_slot;
    assign jet_pair_valid = pair_valid;
    assign jet_pair_odd = pair_odd;
    assign jet_pair_phi = pair_phi;
  end

  // Register the jets
  logic step_valid_q;
  logic step_first_q;
  logic step_last_q;
  logic [2:0] step_slice_q;
  logic [JETS-1:0] jet_valid_q;
  logic [JETS-1:0][19:0] jet_pt_q;
  logic [JETS-1:0][ETA_WIDTH-1:0] jet_eta_q;
  logic [JETS-1:0][4:0] jet_phi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid_q <= 1'b0;
      jet_valid_q <= '0;
    end else begin
      step_valid_q <= jet_merge_valid && jet_merge_slot != 9'd0;
      jet_valid_q <= jet_pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (jet_merge_valid) begin
      step_first_q <= jet_merge_slot[4:0] == 5'd1;
      step_last_q <= jet_merge_slot[4:0] == 5'd0 && jet_merge_slot != 9'd0;
      step_slice_q <= 3'((jet_merge_slot - 9'd1) >> 5);
      jet_pt_q <= jet_pair_pt;
      jet_phi_q <= jet_pair_phi;
      for (int i = 0; i < JETS; i++) begin
        jet_eta_q[i] <= ETA_WIDTH'(2 * i + int'(jet_pair_odd[i]));
      end
    end
  end

  assign step_valid = step_valid_q;
  assign step_first = step_first_q;
  assign step_last = step_last_q;
  assign step_slice = step_slice_q;
  assign jet_valid = jet_valid_q;
  assign jet_pt = jet_pt_q;
  assign jet_eta = jet_eta_q;
  assign jet_phi = jet_phi_q;

endmodule
