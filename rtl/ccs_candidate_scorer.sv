// Candidate scorer: one lane per band cell in the backward pass, the band-wide
// maxima carried as a chain that follows the backward wavefront. The chain
// leaves the top lane with group 1 of position j+1 and then group 0 of
// position j, and the final stage adds the transition terms of the edited
// context.
module ccs_candidate_scorer
  import ccs_pkg::*;
#(
  parameter int BAND_WIDTH = 26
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
  logic signed [15:0] previous [W];
  logic [4:0][15:0]   chain [W+1];

  assign chain[0] = {5{FLOOR}};

  // Rows that leave the band before the next column, and the context base
  // of the edited column
  logic              below_top_clk;
  logic signed [1:0] top_delta;
  logic [1:0]        next_base_early;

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
    logic signed [15:0] below_1;
    logic signed [15:0] below_2;
    row_t               lane_row;
    logic               mask;

    if (p == W - 1) begin : g_top
      assign above = FLOOR;
      assign lane_row = top_row;
      assign mask = group1_strobe[p] & (top_delta != -2'sd1);
    end else begin : g_inner
      assign above = fetched[p+1];
      assign lane_row = row[p+1];
      if (p == W - 2) begin : g_next_top
        assign mask = group1_strobe[p] & (top_delta == 2'sd1);
      end else begin : g_open
        assign mask = 1'b0;
      end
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
      .exit_score       (exit_score[p]),
      .row              (lane_row),
      .fetch            (compute_strobe[p]),
      .fetch_score      (fetch_score[p]),
      .group1           (group1_strobe[p]),
      .mask             (mask),
      .delta            (scorer_delta[p/2]),
      .fetched_above    (above),
      .previous_below_1 (below_1),
      .previous_below_2 (below_2),
      .maxima_in        (chain[p]),
      .fetched          (fetched[p]),
      .previous         (previous[p]),
      .maxima           (chain[p+1])
    );
  end

  // Output sequencing
  logic [1:0] next_base_middle;
  logic [1:0] next_base;
  logic       fold_group1;
  logic       out_group1;
  logic       out_group0;
  logic [8:0] column;

  always_ff @(posedge clk) begin
    if (group1_strobe[W-1]) begin
      next_base_middle <= next_base_early;
    end
    if (fold_group1) begin
      next_base <= next_base_middle;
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

  // Transition terms of the edited context, subtracted in one cycle and
  // compared in the next
  logic signed [17:0] by_match [4];
  logic signed [17:0] by_delete [4];
  logic signed [15:0] delete_score;
  logic               final_valid;
  logic               final_group;
  logic [7:0]         final_position;
  logic               final_last;

  for (genvar b = 0; b < 4; b++) begin : g_final
    logic [5:0] context_index;
    logic [7:0] match_penalty;
    logic [7:0] delete_penalty;

    assign context_index = {2'(b), next_base, 2'b00};
    assign match_penalty = transition[8*context_index +: 8];
    assign delete_penalty = transition[8*(context_index + 6'd3) +: 8];

    always_ff @(posedge clk) begin
      by_match[b] <= 18'(signed'(chain[W][b])) - 18'({1'b0, match_penalty});
      by_delete[b] <= 18'(signed'(chain[W][4])) - 18'({1'b0, delete_penalty});
    end
  end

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
    delete_score <= out_group1 ? pass_score : signed'(chain[W][4]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_score
    assign score[16*b +: 16] = floor_sat((by_match[b] > by_delete[b]) ? by_match[b] : by_delete[b]);
  end

  assign score[79:64] = delete_score;
  assign score_valid = final_valid;
  assign score_group = final_group;
  assign score_position = final_position;
  assign score_last = final_last;

endmodule
