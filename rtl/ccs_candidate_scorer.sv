// Candidate scorer: one lane per band cell in the backward pass. Position j is
// scored while the band computes column j-1, which every edit follows with a
// new base n. The lanes price that column again for each n from forward column
// j-2 and pass the paths to the edited column down the band with the
// wavefront, so each lane only adds its own row. The column's constants run
// beside the lanes in two shift registers, and the final stage takes the delete
// offsets off the maxima that leave the last lane.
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
  input  logic [1:0]            scorer_base [BAND_WIDTH],
  input  logic [BAND_WIDTH-1:0] scorer_last,
  input  logic [BAND_WIDTH-1:0] compute_strobe,
  input  logic [BAND_WIDTH-1:0] group1_strobe,
  input  logic signed [1:0]     scorer_delta [BAND_WIDTH/2],
  input  column_t               lead_column,
  input  logic signed [15:0]    pass_score,
  output logic                  score_valid,
  output logic                  score_group,
  output logic [7:0]            score_position,
  output logic [79:0]           score,
  output logic                  score_last
);

  localparam int W = BAND_WIDTH;

  // Bases of the column at the first lane
  // lead_column holds column j-1 in the cycle where lane 0 computes it. The
  // column before it was column j, so its next base is t[j+1], and a column
  // after the pass's first one scores position T.
  typedef struct packed {
    logic       scored;
    logic       first_position;
    logic       last_position;
    logic [1:0] prior;
    logic [1:0] position;
    logic [1:0] after;
  } column_bases_t;

  logic          lead_clk;
  logic [1:0]    next_before;
  logic          first_before;
  column_bases_t lead;
  column_bases_t lead_late;
  logic          chain_turn_0;
  logic          chain_turn_1;

  ccs_clock_gate u_lead_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & compute_strobe[0]),
    .test_mode (test_mode),
    .gated_clk (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    next_before <= lead_column.next_base;
    first_before <= lead_column.match_block;
    lead.scored <= ~lead_column.match_block;
    lead.first_position <= lead_column.last;
    lead.last_position <= first_before;
    lead.prior <= lead_column.base;
    lead.position <= lead_column.next_base;
    lead.after <= next_before;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_turn_0 <= 1'b0;
      chain_turn_1 <= 1'b0;
    end else begin
      chain_turn_0 <= group1_strobe[0];
      chain_turn_1 <= chain_turn_0;
    end
  end

  logic lead_late_clk;

  ccs_clock_gate u_lead_late_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & chain_turn_0),
    .test_mode (test_mode),
    .gated_clk (lead_late_clk)
  );

  always_ff @(posedge lead_late_clk) begin
    lead_late <= lead;
  end

  // Constants of the lead column
  // The context 4 t[j-1] + n of column j-1, the substitution's 4 b + t[j+1]
  // (4 b + b at j = T) and the insertion's 4 b + t[j]. The deletion puts t[j+1]
  // after t[j-1], or t[T-1] at j = T.
  function automatic logic [7:0] penalty(input logic [1:0] base, input logic [1:0] next, input logic [1:0] move);
    return transition[8*{base, next, move} +: 8];
  endfunction

  function automatic logic [8:0] offset(input logic [1:0] base, input logic [1:0] next);
    return 9'({1'b0, penalty(base, next, 2'd3)}) - 9'({1'b0, penalty(base, next, 2'd0)});
  endfunction

  scorer_entry_t entry_lead;
  scorer_chain_t chain_group0;
  scorer_chain_t chain_group1;

  always_comb begin
    entry_lead.first_position = lead.first_position;
    for (int n = 0; n < 4; n++) begin
      entry_lead.offset[n] = offset(lead.prior, 2'(n));
    end
  end

  always_comb begin
    chain_group0.group1 = 1'b0;
    chain_group0.first_position = lead.first_position;
    chain_group0.delete_slot = lead.position;
    chain_group0.delete_base = lead.last_position ? lead.prior : lead.after;
    for (int n = 0; n < 4; n++) begin
      chain_group0.branch[n] = penalty(lead.prior, 2'(n), 2'd1);
      chain_group0.stick[n] = penalty(lead.prior, 2'(n), 2'd2);
      chain_group0.offset[n] = offset(2'(n), lead.last_position ? 2'(n) : lead.after);
    end
  end

  always_comb begin
    chain_group1.group1 = 1'b1;
    chain_group1.first_position = lead_late.first_position;
    chain_group1.delete_slot = lead_late.position;
    chain_group1.delete_base = lead_late.position;
    for (int n = 0; n < 4; n++) begin
      chain_group1.branch[n] = penalty(lead_late.prior, 2'(n), 2'd1);
      chain_group1.stick[n] = penalty(lead_late.prior, 2'(n), 2'd2);
      chain_group1.offset[n] = offset(2'(n), lead_late.position);
    end
  end

  // Shift registers beside the lanes
  // Lane p takes the entry constants in the second cycle after its compute
  // strobe and the chain constants in the third (group 0) and fourth (group 1).
  // The bases travel with the chain constants to the final stage.
  scorer_entry_t [W-1:0] entry_stage;
  scorer_chain_t [W:0]   chain_stage;
  column_bases_t [W:0]   bases_stage;

  logic entry_stage_clk;
  logic chain_stage_clk;

  ccs_clock_gate u_entry_stage_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & group1_strobe[0]),
    .test_mode (test_mode),
    .gated_clk (entry_stage_clk)
  );

  ccs_clock_gate u_chain_stage_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & (chain_turn_0 | chain_turn_1)),
    .test_mode (test_mode),
    .gated_clk (chain_stage_clk)
  );

  always_ff @(posedge entry_stage_clk) begin
    entry_stage[0] <= entry_lead;
  end

  always_ff @(posedge chain_stage_clk) begin
    chain_stage[0] <= chain_turn_0 ? chain_group0 : chain_group1;
    bases_stage[0] <= chain_turn_0 ? lead : lead_late;
  end

  for (genvar p = 1; p <= W; p++) begin : g_stage
    if (p < W) begin : g_entry
      always_ff @(posedge clk) begin
        entry_stage[p] <= entry_stage[p-1];
      end
    end

    always_ff @(posedge clk) begin
      chain_stage[p] <= chain_stage[p-1];
      bases_stage[p] <= bases_stage[p-1];
    end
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
  logic signed [15:0] fetched [W];
  logic signed [15:0] previous [W];
  logic signed [15:0] exit_before [W];
  logic signed [1:0]  delta_before [W];
  logic [3:0][17:0]   paths [W+1];
  logic [3:0][15:0]   maxima [W+1];

  assign maxima[0] = {4{FLOOR}};

  // Row above the first lane
  // In group 0 a row of column j-1 can enter the edited column one row up, and
  // for the top row of column j-1 that row is in column j's band unless the
  // band moved down. Its exit and row are taken with lane 0's group 0 exit and
  // enter the first lane's chain.
  logic signed [15:0] above_exit;
  row_t               above_row;

  always_ff @(posedge clk) begin
    if (group1_strobe[0]) begin
      case (delta_before[0])
        2'sd0:   above_exit <= exit_before[0];
        2'sd1:   above_exit <= exit_score[1];
        default: above_exit <= FLOOR;
      endcase
      above_row <= row[0];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_above
    logic [7:0] emission;

    assign emission = (above_row.base == 2'(s)) ? above_row.match_penalty : above_row.mismatch_penalty;
    assign paths[0][s] = (chain_stage[0].group1 || chain_stage[0].delete_slot == 2'(s) || !above_row.has_base) ? 18'(FLOOR) :
                         18'(above_exit) - 18'({1'b0, emission}) + 18'(signed'(chain_stage[0].offset[s]));
  end

  for (genvar p = 0; p < W; p++) begin : g_lane
    logic signed [15:0] above;
    logic signed [15:0] below_1;
    logic signed [15:0] below_2;
    logic signed [15:0] next_1;
    logic signed [15:0] next_2;
    row_t               lane_row;

    if (p == W - 1) begin : g_top
      assign above = FLOOR;
      assign lane_row = top_row;
    end else begin : g_inner
      assign above = fetched[p+1];
      assign lane_row = row[p+1];
    end

    if (p >= W - 2) begin : g_next_edge
      assign next_2 = FLOOR;
    end else begin : g_next_inner
      assign next_2 = exit_score[p+2];
    end

    if (p == W - 1) begin : g_next_top
      assign next_1 = FLOOR;
    end else begin : g_next_open
      assign next_1 = exit_score[p+1];
    end

    if (p == 0) begin : g_bottom
      assign below_1 = FLOOR;
      assign below_2 = FLOOR;
    end else if (p == 1) begin : g_second
      assign below_1 = previous[0];
      assign below_2 = FLOOR;
    end else begin : g_upper
      assign below_1 = previous[p-1];
      assign below_2 = previous[p-2];
    end

    ccs_scorer_lane u_lane (
      .clk              (clk),
      .core_clk         (core_clk),
      .scorer_enable    (scorer_enable),
      .test_mode        (test_mode),
      .fetch            (compute_strobe[p]),
      .keep_fetched     (scorer_last[p]),
      .fetch_score      (fetch_score[p]),
      .exit_strobe      (compute_strobe[p]),
      .exit_score       (exit_score[p]),
      .exit_next_1      (next_1),
      .exit_next_2      (next_2),
      .row              (lane_row),
      .group1           (group1_strobe[p]),
      .delta            (scorer_delta[p/2]),
      .base             (scorer_base[p]),
      .fetched_above    (above),
      .previous_below_1 (below_1),
      .previous_below_2 (below_2),
      .entry            (entry_stage[p]),
      .chain_constants  (chain_stage[p]),
      .paths_in         (paths[p]),
      .maxima_in        (maxima[p]),
      .fetched          (fetched[p]),
      .previous         (previous[p]),
      .exit_before      (exit_before[p]),
      .delta_before     (delta_before[p]),
      .paths            (paths[p+1]),
      .maxima           (maxima[p+1])
    );
  end

  // Final stage
  // Each maximum carries the delete penalty of column j-1 in the context of
  // its base (none at j = 1) and the delete penalty of its edited context.
  // Group 0's slot of t[j] holds the deletion, so sub(t[j]) leaves as the
  // floor, and group 1 passes the pass score in place of the deletion.
  column_bases_t      final_bases;
  scorer_chain_t      final_chain;
  logic               final_turn;
  logic signed [17:0] final_sum [4];
  logic signed [17:0] final_delete;
  logic [8:0]         prior_delete [4];

  assign final_bases = bases_stage[W];
  assign final_chain = chain_stage[W];

  always_ff @(posedge clk) begin
    if (rst) begin
      final_turn <= 1'b0;
    end else begin
      final_turn <= compute_strobe[W-1];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_prior
    assign prior_delete[n] = final_bases.first_position ? 9'd0 : {1'b0, penalty(final_bases.prior, 2'(n), 2'd3)};
  end

  for (genvar b = 0; b < 4; b++) begin : g_final
    logic [1:0] edited_next;
    logic [8:0] edited_delete;

    assign edited_next = final_chain.group1 ? final_bases.position : (final_bases.last_position ? 2'(b) : final_bases.after);
    assign edited_delete = {1'b0, penalty(2'(b), edited_next, 2'd3)};
    assign final_sum[b] = 18'(signed'(maxima[W][b])) - 18'(prior_delete[b]) - 18'(edited_delete);
  end

  assign final_delete = 18'(signed'(maxima[W][final_chain.delete_slot])) - 18'(prior_delete[final_chain.delete_base]);

  // Output sequencing
  // Group 0 of a column leaves the last lane four cycles after that lane's
  // compute strobe and group 1 a cycle later.
  logic turn_1;
  logic turn_2;
  logic turn_3;
  logic turn_4;
  logic turn_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_1 <= 1'b0;
      turn_2 <= 1'b0;
      turn_3 <= 1'b0;
      turn_4 <= 1'b0;
      turn_5 <= 1'b0;
    end else begin
      turn_1 <= final_turn;
      turn_2 <= turn_1;
      turn_3 <= turn_2;
      turn_4 <= turn_3;
      turn_5 <= turn_4;
    end
  end

  logic [8:0] column;

  always_ff @(posedge clk) begin
    if (start) begin
      column <= template_length;
    end else if (turn_4) begin
      column <= column - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      score_last <= 1'b0;
    end else begin
      score_valid <= (turn_3 || turn_4) && final_bases.scored;
      score_last <= turn_4 && final_bases.first_position;
    end
  end

  always_ff @(posedge clk) begin
    score_group <= turn_4;
    score_position <= column[7:0];
    if (turn_3) begin
      score[79:64] <= floor_sat(final_delete);
    end else begin
      score[79:64] <= pass_score;
    end
    for (int b = 0; b < 4; b++) begin
      if (turn_3 && final_chain.delete_slot == 2'(b)) begin
        score[16*b +: 16] <= FLOOR;
      end else begin
        score[16*b +: 16] <= floor_sat(final_sum[b]);
      end
    end
  end

endmodule
