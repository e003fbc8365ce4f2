// One scorer lane: per-row terms of the candidate scores folded into the
// running maxima that come from the lane below. The lane works every cycle,
// group 1 of position j+1 right after its band cell has computed column j and
// group 0 of position j in the next cycle, and folds each group's terms one
// cycle after it forms them. Forward scores arrive with their match kind in
// fetched (this slot's column) and a one-cycle-late copy that the neighbours
// read. A term counts for a base other than the position's own only where its
// forward cell is of the match kind, since the scorer prices that cell's move
// again once the maxima are complete. The delete term counts for every cell
// only in group 0 where t[j+1] = t[j] below column T, and otherwise for the
// match kind. Group 0 also folds the deletion's insertion term, a match-kind
// cell's score plus one inserted base and the exit, into a branch maximum where
// the subread base is the deletion's new successor and a stick maximum
// elsewhere.
module ccs_scorer_lane
  import ccs_pkg::*;
(
  input  logic               clk,
  input  logic               core_clk,
  input  logic               scorer_enable,
  input  logic               test_mode,
  input  logic signed [15:0] exit_score,
  input  row_t               row,
  input  logic               fetch,
  input  logic signed [15:0] fetch_score,
  input  logic               fetch_kind,
  input  logic               group1,
  input  logic               mask,
  input  logic signed [1:0]  delta,
  input  logic [1:0]         base,
  input  logic [1:0]         next_base,
  input  logic               first_column,
  input  logic signed [15:0] fetched_above,
  input  logic               fetched_above_kind,
  input  logic signed [15:0] previous_below_1,
  input  logic               previous_below_1_kind,
  input  logic signed [15:0] previous_below_2,
  input  logic               previous_below_2_kind,
  input  logic [6:0][15:0]   maxima_in,
  output logic signed [15:0] fetched,
  output logic               fetched_kind,
  output logic signed [15:0] previous,
  output logic               previous_kind,
  output logic [6:0][15:0]   maxima
);

  // Forward scores of this lane
  logic fetch_clk;

  ccs_clock_gate u_fetch_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & fetch),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetched <= fetch_score;
    fetched_kind <= fetch_kind;
  end

  always_ff @(posedge clk) begin
    previous <= fetched;
    previous_kind <= fetched_kind;
  end

  // Operand select: group 1 reads like a downward shift
  logic signed [1:0]  shift;
  logic signed [15:0] match_forward;
  logic signed [15:0] delete_forward;
  logic               match_kind;
  logic               delete_kind;
  logic signed [15:0] exit_value;
  logic [1:0]         position_base;

  assign shift = group1 ? -2'sd1 : delta;
  assign position_base = group1 ? next_base : base;

  always_comb begin
    case (shift)
      -2'sd1: begin
        match_forward = fetched_above;
        match_kind = fetched_above_kind;
        delete_forward = previous;
        delete_kind = previous_kind;
      end
      2'sd0: begin
        match_forward = previous;
        match_kind = previous_kind;
        delete_forward = previous_below_1;
        delete_kind = previous_below_1_kind;
      end
      default: begin
        match_forward = previous_below_1;
        match_kind = previous_below_1_kind;
        delete_forward = previous_below_2;
        delete_kind = previous_below_2_kind;
      end
    endcase
  end

  assign exit_value = mask ? FLOOR : exit_score;

  // Terms
  logic signed [17:0] term_match;
  logic signed [17:0] term_mismatch;
  logic signed [17:0] term_delete;
  logic [1:0]         term_base;
  logic [3:0]         term_counts;
  logic               term_delete_kind;
  logic signed [17:0] term_insert;
  logic               term_insert_kind;
  logic               term_branch;

  always_ff @(posedge clk) begin
    term_match <= 18'(match_forward) + 18'(exit_value) - 18'({1'b0, row.match_penalty});
    term_mismatch <= 18'(match_forward) + 18'(exit_value) - 18'({1'b0, row.mismatch_penalty});
    term_delete <= 18'(delete_forward) + 18'(exit_value);
    term_base <= row.base;
    term_delete_kind <= delete_kind | (!group1 && !first_column && base == next_base);
    term_insert <= 18'(match_forward) + 18'(exit_value) - 18'({1'b0, row.insert_penalty});
    term_insert_kind <= match_kind;
    term_branch <= row.base == next_base;
    for (int b = 0; b < 4; b++) begin
      term_counts[b] <= match_kind | (position_base == 2'(b));
    end
  end

  // Fold into the running maxima
  // Terms stay unsaturated. A term that wins against a running maximum is above
  // the floor and fits 16 bits, and one that does not count leaves the maximum
  // as it is, which is its maximum with the floor. So neither the floor nor
  // the count has to touch the term itself.
  for (genvar b = 0; b < 4; b++) begin : g_base
    logic signed [17:0] term;

    assign term = (term_base == 2'(b)) ? term_match : term_mismatch;

    always_ff @(posedge clk) begin
      maxima[b] <= (term_counts[b] && term > 18'(signed'(maxima_in[b]))) ? term[15:0] : maxima_in[b];
    end
  end

  always_ff @(posedge clk) begin
    maxima[4] <= (term_delete_kind && term_delete > 18'(signed'(maxima_in[4]))) ? term_delete[15:0] : maxima_in[4];
    maxima[5] <= (term_insert_kind && term_branch && term_insert > 18'(signed'(maxima_in[5]))) ? term_insert[15:0] : maxima_in[5];
    maxima[6] <= (term_insert_kind && !term_branch && term_insert > 18'(signed'(maxima_in[6]))) ? term_insert[15:0] : maxima_in[6];
  end

endmodule
