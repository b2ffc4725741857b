// Jet sorter

module jet_sorter
  import jet_finder_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [15:0] jet_min,
  input  logic step_valid,
  input  logic step_first,
  input  logic step_last,
  input  logic [2:0] step_slice,
  input  logic [ETA_BINS/2-1:0] jet_valid,
  input  logic [ETA_BINS/2-1:0][19:0] jet_pt,
  input  logic [ETA_BINS/2-1:0][ETA_WIDTH-1:0] jet_eta,
  input  logic [ETA_BINS/2-1:0][4:0] jet_phi,
  output logic best_valid,
  output logic [2:0] best_z,
  output logic [23:0] best_ht,
  output logic [4:0] best_count,
  output logic [LIST_LENGTH-1:0] best_jet_valid,
  output logic [LIST_LENGTH-1:0][19:0] best_jet_pt,
  output logic [LIST_LENGTH-1:0][ETA_WIDTH-1:0] best_jet_eta,
  output logic [LIST_LENGTH-1:0][4:0] best_jet_phi
);

  localparam int JETS = ETA_BINS / 2;
  localparam int PAIRS = JETS * (JETS - 1) / 2;
  localparam int RANK_WIDTH = $clog2(JETS);
  localparam int HALVES = JETS / 2;
  localparam int LEVELS = $clog2(HALVES);

  // Number the pairs i < j
  function automatic int pair_index(int i, int j);
    return i * JETS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Judge the threshold and compare pairs
  // Jet slots come in eta order, so a pT tie goes to the lower slot.
  logic step_a_q;
  logic first_a_q;
  logic last_a_q;
  logic [2:0] slice_a_q;
  logic [JETS-1:0] counted_a_q;
  logic [PAIRS-1:0] wins_a_q;
  logic [JETS-1:0][19:0] pt_a_q;
  logic [JETS-1:0][ETA_WIDTH-1:0] eta_a_q;
  logic [JETS-1:0][4:0] phi_a_q;
  logic [HALVES-1:0][20:0] pair_sum_a_q;
  logic [JETS-1:0] counted;

  always_comb begin
    for (int j = 0; j < JETS; j++) begin
      counted[j] = jet_valid[j] && jet_pt[j] >= 20'(jet_min);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_a_q <= 1'b0;
    end else begin
      step_a_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      first_a_q <= step_first;
      last_a_q <= step_last;
      slice_a_q <= step_slice;
      pt_a_q <= jet_pt;
      eta_a_q <= jet_eta;
      phi_a_q <= jet_phi;
      counted_a_q <= counted;
      for (int h = 0; h < HALVES; h++) begin
        pair_sum_a_q[h] <= (counted[2*h] ? 21'(jet_pt[2*h]) : 21'd0) + (counted[2*h+1] ? 21'(jet_pt[2*h+1]) : 21'd0);
      end
      for (int i = 0; i < JETS; i++) begin
        for (int j = i + 1; j < JETS; j++) begin
          wins_a_q[pair_index(i, j)] <= jet_pt[i] >= jet_pt[j];
        end
      end
    end
  end

  // Rank the step's jets
  logic [JETS-1:0][RANK_WIDTH-1:0] rank;

  always_comb begin
    for (int j = 0; j < JETS; j++) begin
      rank[j] = '0;
      for (int i = 0; i < JETS; i++) begin
        if (i < j) begin
          rank[j] = rank[j] + RANK_WIDTH'(counted_a_q[i] && wins_a_q[pair_index(i, j)]);
        end else if (i > j) begin
          rank[j] = rank[j] + RANK_WIDTH'(counted_a_q[i] && !wins_a_q[pair_index(j, i)]);
        end
      end
    end
  end

  // Place the step's jets in order
  logic [JETS-1:0] sorted_valid;
  logic [JETS-1:0][19:0] sorted_pt;
  logic [JETS-1:0][ETA_WIDTH-1:0] sorted_eta;
  logic [JETS-1:0][4:0] sorted_phi;

  always_comb begin
    sorted_valid = '0;
    sorted_pt = '0;
    sorted_eta = '0;
    sorted_phi = '0;
    for (int k = 0; k < JETS; k++) begin
      for (int j = 0; j < JETS; j++) begin
        if (counted_a_q[j] && rank[j] == RANK_WIDTH'(k)) begin
          sorted_valid[k] = 1'b1;
          sorted_pt[k] = sorted_pt[k] | pt_a_q[j];
          sorted_eta[k] = sorted_eta[k] | eta_a_q[j];
          sorted_phi[k] = sorted_phi[k] | phi_a_q[j];
        end
      end
    end
  end

  // Sum the pairs in a balanced tree
  logic [LEVELS:0][HALVES-1:0][22:0] node;
  logic [22:0] step_sum;

  always_comb begin
    node = '0;
    for (int h = 0; h < HALVES; h++) begin
      node[0][h] = 23'(pair_sum_a_q[h]);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int h = 0; 2 * h < HALVES; h++) begin
        if (2 * h + 1 < HALVES) begin
          node[level][h] = node[level-1][2*h] + node[level-1][2*h+1];
        end else begin
          node[level][h] = node[level-1][2*h];
        end
      end
    end
    step_sum = node[LEVELS][0];
  end

  // Register the sorted step
  logic step_b_q;
  logic first_b_q;
  logic last_b_q;
  logic [2:0] slice_b_q;
  logic [22:0] step_sum_b_q;
  logic [JETS-1:0] new_valid_q;
  logic [JETS-1:0][19:0] new_pt_q;
  logic [JETS-1:0][ETA_WIDTH-1:0] new_eta_q;
  logic [JETS-1:0][4:0] new_phi_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_b_q <= 1'b0;
      last_b_q <= 1'b0;
    end else begin
      step_b_q <= step_a_q;
      last_b_q <= step_a_q && last_a_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step_a_q) begin
      first_b_q <= first_a_q;
      slice_b_q <= slice_a_q;
      step_sum_b_q <= step_sum;
      new_valid_q <= sorted_valid;
      new_pt_q <= sorted_pt;
      new_eta_q <= sorted_eta;
      new_phi_q <= sorted_phi;
    end
  end

  // Gate the working list clock
  logic list_clk;

  clock_gate u_list_gate (
    .clk(clk),
    .enable(step_b_q),
    .test_enable(scan_en),
    .gated_clk(list_clk)
  );

  // Compare the new jets with the list
  // The first step of a slice treats the list as empty. A new jet loses a pT tie to a list
  // entry, because the entry finished in an earlier step.
  logic [LIST_LENGTH-1:0] list_valid_q;
  logic [LIST_LENGTH-1:0][19:0] list_pt_q;
  logic [LIST_LENGTH-1:0][ETA_WIDTH-1:0] list_eta_q;
  logic [LIST_LENGTH-1:0][4:0] list_phi_q;
  logic [LIST_LENGTH-1:0] base_valid;
  logic [LIST_LENGTH-1:0][JETS-1:0] above;
  logic [LIST_LENGTH-1:0][JETS-1:0] beats;

  always_comb begin
    for (int i = 0; i < LIST_LENGTH; i++) begin
      base_valid[i] = list_valid_q[i] && !first_b_q;
      for (int j = 0; j < JETS; j++) begin
        beats[i][j] = new_valid_q[j] && (!base_valid[i] || above[i][j]);
      end
    end
  end

  // Merge by rank
  // Both edge vectors are thermometer codes, so each output rank selects exactly one candidate.
  logic [LIST_LENGTH-1:0][JETS+1:0] list_edge;
  logic [JETS-1:0][LIST_LENGTH+1:0] new_edge;
  logic [LIST_LENGTH-1:0] merged_valid;
  logic [LIST_LENGTH-1:0][19:0] merged_pt;
  logic [LIST_LENGTH-1:0][ETA_WIDTH-1:0] merged_eta;
  logic [LIST_LENGTH-1:0][4:0] merged_phi;

  always_comb begin
    for (int i = 0; i < LIST_LENGTH; i++) begin
      list_edge[i] = {1'b0, beats[i], 1'b1};
    end
    for (int j = 0; j < JETS; j++) begin
      new_edge[j][0] = 1'b1;
      new_edge[j][LIST_LENGTH+1] = 1'b0;
      for (int i = 0; i < LIST_LENGTH; i++) begin
        new_edge[j][i+1] = !beats[i][j];
      end
    end
  end

  always_comb begin
    merged_valid = '0;
    merged_pt = '0;
    merged_eta = '0;
    merged_phi = '0;
    for (int k = 0; k < LIST_LENGTH; k++) begin
      for (int m = 0; m <= JETS && m <= k; m++) begin
        if (list_edge[k-m][m] && !list_edge[k-m][m+1]) begin
          merged_valid[k] = merged_valid[k] | base_valid[k-m];
          merged_pt[k] = merged_pt[k] | list_pt_q[k-m];
          merged_eta[k] = merged_eta[k] | list_eta_q[k-m];
          merged_phi[k] = merged_phi[k] | list_phi_q[k-m];
        end
      end
      for (int j = 0; j < JETS && j <= k; j++) begin
        if (new_edge[j][k-j] && !new_edge[j][k-j+1]) begin
          merged_valid[k] = 1'b1;
          merged_pt[k] = merged_pt[k] | new_pt_q[j];
          merged_eta[k] = merged_eta[k] | new_eta_q[j];
          merged_phi[k] = merged_phi[k] | new_phi_q[j];
        end
      end
    end
  end

  // Compare the pT of the new jets with the list
  // At 20 bins the compare does not fit the cycle of the merge. The stage
  // before compares the next step's jets with the list and with the jets of
  // the step being merged, and sorts the results with the jets. The merge
  // records where each list entry came from, so that the next step picks its
  // compare results by that source. This holds only while the steps of a
  // slice follow each other without a gap, which the assertion checks.
  if (ETA_BINS > 16) begin : g_precompare
    logic [JETS-1:0][LIST_LENGTH-1:0] over_list;
    logic [JETS-1:0][JETS-1:0] over_new;
    logic [JETS-1:0][LIST_LENGTH-1:0] sorted_over_list;
    logic [JETS-1:0][JETS-1:0] sorted_over_new;
    logic [JETS-1:0][LIST_LENGTH-1:0] over_list_q;
    logic [JETS-1:0][JETS-1:0] over_new_q;

    // Compare the next step's jets
    always_comb begin
      for (int j = 0; j < JETS; j++) begin
        for (int i = 0; i < LIST_LENGTH; i++) begin
          over_list[j][i] = pt_a_q[j] > list_pt_q[i];
        end
        for (int m = 0; m < JETS; m++) begin
          over_new[j][m] = pt_a_q[j] > new_pt_q[m];
        end
      end
    end

    // Sort the results with the jets
    always_comb begin
      sorted_over_list = '0;
      sorted_over_new = '0;
      for (int k = 0; k < JETS; k++) begin
        for (int j = 0; j < JETS; j++) begin
          if (counted_a_q[j] && rank[j] == RANK_WIDTH'(k)) begin
            sorted_over_list[k] = sorted_over_list[k] | over_list[j];
            sorted_over_new[k] = sorted_over_new[k] | over_new[j];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (step_a_q) begin
        over_list_q <= sorted_over_list;
        over_new_q <= sorted_over_new;
      end
    end

    // Record the source of each list entry and pick its results
    for (genvar k = 0; k < LIST_LENGTH; k++) begin : g_rank
      localparam int LIST_SOURCES = (k < JETS ? k : JETS) + 1;
      localparam int NEW_SOURCES = k < JETS ? k + 1 : JETS;
      logic [LIST_SOURCES-1:0] from_list_q;
      logic [NEW_SOURCES-1:0] from_new_q;

      always_ff @(posedge list_clk) begin
        for (int m = 0; m < LIST_SOURCES; m++) begin
          from_list_q[m] <= list_edge[k-m][m] && !list_edge[k-m][m+1];
        end
        for (int j = 0; j < NEW_SOURCES; j++) begin
          from_new_q[j] <= new_edge[j][k-j] && !new_edge[j][k-j+1];
        end
      end

      always_comb begin
        for (int j = 0; j < JETS; j++) begin
          above[k][j] = 1'b0;
          for (int m = 0; m < LIST_SOURCES; m++) begin
            above[k][j] = above[k][j] | (from_list_q[m] && over_list_q[j][k-m]);
          end
          for (int n = 0; n < NEW_SOURCES; n++) begin
            above[k][j] = above[k][j] | (from_new_q[n] && over_new_q[j][n]);
          end
        end
      end
    end

    // Check that a step that is not a slice's first follows a step
    steps_follow_check: assert property (@(posedge clk) disable iff (reset) step_b_q && !first_b_q |-> $past(step_b_q));
  end else begin : g_compare
    always_comb begin
      for (int i = 0; i < LIST_LENGTH; i++) begin
        for (int j = 0; j < JETS; j++) begin
          above[i][j] = new_pt_q[j] > list_pt_q[i];
        end
      end
    end
  end

  // Check that each rank takes one candidate at most
  // The merge ORs the candidates of a rank together, which is right only while
  // the list and the new jets are both in descending order. The assertion
  // checks it in every step that the list takes.
  function automatic logic rank_taken_once(
    input logic [LIST_LENGTH-1:0][JETS+1:0] list_edges,
    input logic [JETS-1:0][LIST_LENGTH+1:0] new_edges
  );
    for (int k = 0; k < LIST_LENGTH; k++) begin
      int takers = 0;
      for (int m = 0; m <= JETS && m <= k; m++) begin
        takers += int'(list_edges[k-m][m] && !list_edges[k-m][m+1]);
      end
      for (int j = 0; j < JETS && j <= k; j++) begin
        takers += int'(new_edges[j][k-j] && !new_edges[j][k-j+1]);
      end
      if (takers > 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  rank_taken_once_check: assert property (@(posedge clk) disable iff (reset) step_b_q |-> rank_taken_once(list_edge, new_edge));

  // Update the working list and HT
  logic [23:0] ht_q;
  logic [2:0] list_slice_q;

  always_ff @(posedge list_clk) begin
    list_valid_q <= merged_valid;
    list_pt_q <= merged_pt;
    list_eta_q <= merged_eta;
    list_phi_q <= merged_phi;
    ht_q <= (first_b_q ? 24'd0 : ht_q) + 24'(step_sum_b_q);
    list_slice_q <= slice_b_q;
  end

  // Judge the finished slice
  logic slice_done_q;
  logic best_take;
  logic [23:0] best_ht_q;
  logic best_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_done_q <= 1'b0;
      best_valid_q <= 1'b0;
    end else begin
      slice_done_q <= last_b_q;
      best_valid_q <= slice_done_q && list_slice_q == 3'(Z_SLICES - 1);
    end
  end

  assign best_take = slice_done_q && (list_slice_q == 3'd0 || ht_q > best_ht_q);

  // Keep the best slice
  logic best_clk;
  logic [2:0] best_z_q;
  logic [4:0] best_count_q;
  logic [LIST_LENGTH-1:0] best_valid_list_q;
  logic [LIST_LENGTH-1:0][19:0] best_pt_q;
  logic [LIST_LENGTH-1:0][ETA_WIDTH-1:0] best_eta_q;
  logic [LIST_LENGTH-1:0][4:0] best_phi_q;
  logic [4:0] list_count;

  always_comb begin
    list_count = '0;
    for (int i = 0; i < LIST_LENGTH; i++) begin
      list_count = list_count + 5'(list_valid_q[i]);
    end
  end

  clock_gate u_best_gate (
    .clk(clk),
    .enable(best_take),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_z_q <= list_slice_q;
    best_ht_q <= ht_q;
    best_count_q <= list_count;
    best_valid_list_q <= list_valid_q;
    best_pt_q <= list_pt_q;
    best_eta_q <= list_eta_q;
    best_phi_q <= list_phi_q;
  end

  assign best_valid = best_valid_q;
  assign best_z = best_z_q;
  assign best_ht = best_ht_q;
  assign best_count = best_count_q;
  assign best_jet_valid = best_valid_list_q;
  assign best_jet_pt = best_pt_q;
  assign best_jet_eta = best_eta_q;
  assign best_jet_phi = best_phi_q;

endmodule
