// Candidate scorer: one lane per band cell in the backward pass, the band-wide
// maxima carried as a chain that follows the backward wavefront. The chain
// leaves the top lane with group 1 of position j+1 and then group 0 of
// position j. The final stage prices the match move of column j-1 again where
// the edit changes the base after it, and adds the transition terms of the
// edited context. The deletion takes the best of its delete maximum and its two
// insertion maxima, each with its own terms.
module ccs_candidate_scorer
  import ccs_pkg::*;
#(
  parameter int BAND_WIDTH = 24
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  scorer_enable,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  start,
  input  logic [8:0]            template_length,
  input  logic [511:0]          transition,
  input  logic signed [15:0]    exit_score [BAND_WIDTH],
  input  row_t                  row [BAND_WIDTH],
  input  row_t                  entry_row,
  input  logic signed [15:0]    fetch_score [BAND_WIDTH],
  input  logic [BAND_WIDTH-1:0] fetch_kind,
  input  logic [1:0]            scorer_base [BAND_WIDTH],
  input  logic [1:0]            scorer_next [BAND_WIDTH],
  input  logic [BAND_WIDTH-1:0] scorer_first,
  input  logic [BAND_WIDTH-1:0] compute_strobe,
  input  logic [BAND_WIDTH-1:0] group1_strobe,
  input  logic signed [1:0]     scorer_delta [BAND_WIDTH/2],
  input  logic signed [1:0]     top_compute_delta,
  input  column_t               top_column,
  input  logic signed [15:0]    pass_score,
  output logic                  score_valid,
  output logic                  score_group,
  output logic [7:0]            score_position,
  output logic [79:0]           score,
  output logic                  score_last
);

  localparam int W = BAND_WIDTH;

  logic signed [15:0] fetched [W];
  logic [W-1:0]       fetched_kind;
  logic signed [15:0] previous [W];
  logic [W-1:0]       previous_kind;
  logic [6:0][15:0]   chain [W+1];

  assign chain[0] = {7{FLOOR}};

  // Rows that leave the band before the next column, and the bases of the
  // column at the top
  logic              below_top_clk;
  logic signed [1:0] top_delta;
  logic [1:0]        next_base_early;
  logic [1:0]        base_early;
  logic              last_early;

  // The group gates hang on the ungated core clock with the scorer's enable
  // ANDed into each, so that no gate is clocked by another.
  ccs_clock_gate u_below_top_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & compute_strobe[W-2]),
    .test_mode (test_mode),
    .gated_clk (below_top_clk)
  );

  always_ff @(posedge below_top_clk) begin
    top_delta <= top_compute_delta;
    next_base_early <= top_column.next_base;
    base_early <= top_column.base;
    last_early <= top_column.last;
  end

  // Row above the band, held like the row of a cell W
  logic top_clk;
  row_t top_row;

  ccs_clock_gate u_top_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & compute_strobe[W-1]),
    .test_mode (test_mode),
    .gated_clk (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_row <= entry_row;
  end

  // Lanes
  for (genvar p = 0; p < W; p++) begin : g_lane
    logic signed [15:0] above;
    logic               above_kind;
    logic signed [15:0] below_1;
    logic               below_1_kind;
    logic signed [15:0] below_2;
    logic               below_2_kind;
    row_t               lane_row;
    logic               mask;

    if (p == W - 1) begin : g_top
      assign above = FLOOR;
      assign above_kind = 1'b0;
      assign lane_row = top_row;
      assign mask = group1_strobe[p] & (top_delta != -2'sd1);
    end else begin : g_inner
      assign above = fetched[p+1];
      assign above_kind = fetched_kind[p+1];
      assign lane_row = row[p+1];
      if (p == W - 2) begin : g_next_top
        assign mask = group1_strobe[p] & (top_delta == 2'sd1);
      end else begin : g_open
        assign mask = 1'b0;
      end
    end

    if (p == 0) begin : g_bottom
      assign below_1 = FLOOR;
      assign below_1_kind = 1'b0;
      assign below_2 = FLOOR;
      assign below_2_kind = 1'b0;
    end else if (p == 1) begin : g_second
      assign below_1 = previous[0];
      assign below_1_kind = previous_kind[0];
      assign below_2 = FLOOR;
      assign below_2_kind = 1'b0;
    end else begin : g_upper
      assign below_1 = previous[p-1];
      assign below_1_kind = previous_kind[p-1];
      assign below_2 = previous[p-2];
      assign below_2_kind = previous_kind[p-2];
    end

    ccs_scorer_lane u_lane (
      .clk              (clk),
      .core_clk         (core_clk),
      .scorer_enable    (scorer_enable),
      .test_mode        (test_mode),
      .exit_score       (exit_score[p]),
      .row              (lane_row),
      .fetch                 (compute_strobe[p]),
      .fetch_score           (fetch_score[p]),
      .fetch_kind            (fetch_kind[p]),
      .group1                (group1_strobe[p]),
      .mask                  (mask),
      .delta                 (scorer_delta[p/2]),
      .base                  (scorer_base[p]),
      .next_base             (scorer_next[p]),
      .first_column          (scorer_first[p]),
      .fetched_above         (above),
      .fetched_above_kind    (above_kind),
      .previous_below_1      (below_1),
      .previous_below_1_kind (below_1_kind),
      .previous_below_2      (below_2),
      .previous_below_2_kind (below_2_kind),
      .maxima_in             (chain[p]),
      .fetched               (fetched[p]),
      .fetched_kind          (fetched_kind[p]),
      .previous              (previous[p]),
      .previous_kind         (previous_kind[p]),
      .maxima                (chain[p+1])
    );
  end

  // Output sequencing
  logic [1:0] next_base_middle;
  logic [1:0] base_middle;
  logic       last_middle;
  logic [1:0] next_base;
  logic [1:0] column_base;
  logic       fold_group1;
  logic       out_group1;
  logic       out_group0;
  logic [8:0] column;

  always_ff @(posedge clk) begin
    if (group1_strobe[W-1]) begin
      next_base_middle <= next_base_early;
      base_middle <= base_early;
      last_middle <= last_early;
    end
    if (fold_group1) begin
      next_base <= next_base_middle;
      column_base <= base_middle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_group1 <= 1'b0;
      out_group1 <= 1'b0;
      out_group0 <= 1'b0;
    end else begin
      fold_group1 <= group1_strobe[W-1];
      out_group1 <= fold_group1;
      out_group0 <= out_group1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column <= template_length;
    end else if (out_group0) begin
      column <= column - 9'd1;
    end
  end

  // Constants of the next group: group 1 of position j+1 while it folds, group
  // 0 of position j while group 1 leaves. For a base n that the edit puts after
  // t[p-1] in place of t[p], column p-1's match move is priced again by
  // P(n) = pt[4 t[p-1] + t[p]][match] - pt[4 t[p-1] + n][match]. Column j-1
  // reaches the top of the band two or three cycles after column j, so t[j-1]
  // is the top's base in the cycle where group 1 leaves.
  logic [1:0] prior_base;
  logic [1:0] position_base;
  logic [1:0] edited_next;
  logic       first_position;
  logic       last_position;
  logic       run_delete;
  logic [1:0] after_delete;

  always_comb begin
    if (fold_group1) begin
      prior_base = base_middle;
      position_base = next_base_middle;
      edited_next = next_base_middle;
      first_position = last_middle;
      last_position = 1'b0;
    end else begin
      prior_base = base_early;
      position_base = column_base;
      edited_next = next_base;
      first_position = column == 9'd1;
      last_position = column == template_length;
    end
  end

  // In group 0 where t[j+1] = t[j] below column T, the delete maximum counts
  // every cell and cannot be priced again, so only the run's own base keeps
  // the delete path.
  assign run_delete = !fold_group1 && position_base == edited_next && !first_position && !last_position;
  assign after_delete = last_position ? prior_base : edited_next;

  logic [7:0]         prior_match [4];
  logic signed [9:0]  match_step [4];
  logic signed [9:0]  delete_step [4];
  logic               delete_open [4];
  logic               kept_delete;
  logic               delete_closed;
  logic signed [8:0]  delete_prior;
  logic signed [8:0]  held_prior;
  logic [7:0]         held_branch;
  logic [7:0]         held_stick;
  logic signed [9:0]  held_step [2];
  logic               held_open;

  for (genvar n = 0; n < 4; n++) begin : g_prior
    assign prior_match[n] = transition[8*{prior_base, 2'(n), 2'b00} +: 8];
  end

  for (genvar b = 0; b < 4; b++) begin : g_step
    logic [1:0]        context_next;
    logic [7:0]        match_penalty;
    logic [7:0]        delete_penalty;
    logic              keep;
    logic signed [8:0] step;

    assign context_next = last_position ? 2'(b) : edited_next;
    assign match_penalty = transition[8*{2'(b), context_next, 2'b00} +: 8];
    assign delete_penalty = transition[8*{2'(b), context_next, 2'b11} +: 8];
    assign keep = first_position | (position_base == 2'(b));
    assign step = 9'({1'b0, prior_match[position_base]}) - 9'({1'b0, prior_match[b]});

    always_ff @(posedge clk) begin
      match_step[b] <= 10'(keep ? 9'sd0 : step) - 10'({2'b0, match_penalty});
      delete_step[b] <= 10'(keep ? 9'sd0 : step) - 10'({2'b0, delete_penalty});
      delete_open[b] <= keep | !run_delete;
    end
  end

  // Insertion in column j-1 after the deletion, priced in the context
  // 4 t[j-1] + n. Column 0 takes no insertion, and group 1 has none.
  assign held_prior = (first_position || position_base == after_delete) ? 9'sd0 :
                      9'({1'b0, prior_match[position_base]}) - 9'({1'b0, prior_match[after_delete]});
  assign held_branch = transition[8*{prior_base, after_delete, 2'b01} +: 8];
  assign held_stick = transition[8*{prior_base, after_delete, 2'b10} +: 8];

  always_ff @(posedge clk) begin
    kept_delete <= first_position | (position_base == after_delete);
    delete_closed <= run_delete & (position_base != after_delete);
    delete_prior <= 9'({1'b0, prior_match[position_base]}) - 9'({1'b0, prior_match[after_delete]});
    held_step[0] <= 10'(held_prior) - 10'({2'b0, held_branch});
    held_step[1] <= 10'(held_prior) - 10'({2'b0, held_stick});
    held_open <= !fold_group1 && !first_position;
  end

  // Candidate scores, in one cycle for the sums and one for the comparison. A
  // maximum at the floor stays there.
  logic signed [17:0] by_match [4];
  logic signed [17:0] by_delete [4];
  logic signed [15:0] delete_score;
  logic signed [15:0] delete_source;
  logic signed [17:0] delete_sum;
  logic signed [17:0] by_held [2];
  logic signed [17:0] delete_wide;
  logic               delete_over_branch;
  logic               delete_over_stick;
  logic               branch_over_stick;
  logic signed [17:0] deletion;
  logic               final_valid;
  logic               final_group;
  logic [7:0]         final_position;
  logic               final_last;

  for (genvar b = 0; b < 4; b++) begin : g_final
    always_ff @(posedge clk) begin
      by_match[b] <= (signed'(chain[W][b]) == FLOOR) ? 18'(FLOOR) : 18'(signed'(chain[W][b])) + 18'(match_step[b]);
      by_delete[b] <= (!delete_open[b] || delete_source == FLOOR) ? 18'(FLOOR) : 18'(delete_source) + 18'(delete_step[b]);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_held
    logic signed [15:0] held_source;

    assign held_source = signed'(chain[W][5+m]);

    always_ff @(posedge clk) begin
      by_held[m] <= (!held_open || held_source == FLOOR) ? 18'(FLOOR) : 18'(held_source) + 18'(held_step[m]);
    end
  end

  assign delete_source = signed'(chain[W][4]);
  assign delete_sum = 18'(delete_source) + 18'(kept_delete ? 9'sd0 : delete_prior);


  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
      final_last <= 1'b0;
    end else begin
      final_valid <= (out_group1 && column != template_length) || (out_group0 && column != 9'd0);
      final_last <= out_group1 && column == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    final_group <= out_group1;
    final_position <= out_group1 ? column[7:0] : 8'(column - 9'd1);
    if (out_group1) begin
      delete_score <= pass_score;
    end else begin
      delete_score <= (delete_closed || delete_source == FLOOR) ? FLOOR : floor_sat(delete_sum);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_score
    assign score[16*b +: 16] = floor_sat((by_match[b] > by_delete[b]) ? by_match[b] : by_delete[b]);
  end

  // The three deletion terms are compared at once, so the compare is no deeper
  // than the substitutions' and insertions'. Group 1 has both insertion terms at
  // the floor, so the pass score passes unchanged.
  assign delete_wide = 18'(delete_score);
  assign delete_over_branch = delete_wide >= by_held[0];
  assign delete_over_stick = delete_wide >= by_held[1];
  assign branch_over_stick = by_held[0] >= by_held[1];

  always_comb begin
    if (delete_over_branch && delete_over_stick) begin
      deletion = delete_wide;
    end else if (branch_over_stick) begin
      deletion = by_held[0];
    end else begin
      deletion = by_held[1];
    end
  end

  assign score[79:64] = floor_sat(deletion);
  assign score_valid = final_valid;
  assign score_group = final_group;
  assign score_position = final_position;
  assign score_last = final_last;

endmodule
