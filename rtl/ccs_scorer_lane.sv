// One scorer lane, the row of one band cell of column j-1 in the backward pass.
// For each base n the lane prices its row of column j-1 again in the context
// 4 t[j-1] + n: the entry from forward column j-2 (A), and the paths from the
// row to the edited column, which run down the lanes as a chain (Q) in the
// wavefront's direction. Group 0 (substitutions and the deletion, exits of
// column j) and group 1 (insertions, exits of column j-1) each pass the chain
// and fold A + Q into the running maxima in one cycle, three and four cycles
// after the cell has computed column j-1. Each chain and each A carries its
// delete penalty as an offset that the final stage takes off again.
module ccs_scorer_lane
  import ccs_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_clk,
  input  logic                      scorer_enable,
  input  logic                      test_mode,
  input  logic                      fetch,
  input  logic                      keep_fetched,
  input  logic signed [15:0]        fetch_score,
  input  logic                      exit_strobe,
  input  logic signed [15:0]        exit_score,
  input  logic signed [15:0]        exit_next_1,
  input  logic signed [15:0]        exit_next_2,
  input  row_t                      row,
  input  logic                      group1,
  input  logic signed [1:0]         delta,
  input  logic [1:0]                base,
  input  logic signed [15:0]        fetched_above,
  input  logic signed [15:0]        previous_below_1,
  input  logic signed [15:0]        previous_below_2,
  input  scorer_entry_t             entry,
  input  scorer_chain_t             chain_constants,
  input  logic [3:0][17:0]          paths_in,
  input  logic [3:0][15:0]          maxima_in,
  output logic signed [15:0]        fetched,
  output logic signed [15:0]        previous,
  output logic signed [15:0]        exit_before,
  output logic signed [1:0]         delta_before,
  output logic [3:0][17:0]          paths,
  output logic [3:0][15:0]          maxima
);

  // Forward scores of this lane
  logic fetch_clk;

  ccs_clock_gate u_fetch_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & fetch & ~keep_fetched),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetched <= fetch_score;
  end

  always_ff @(posedge clk) begin
    previous <= fetched;
  end

  // Exit of column j, kept while the cell computes column j-1
  logic exit_clk;

  ccs_clock_gate u_exit_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & exit_strobe),
    .test_mode (test_mode),
    .gated_clk (exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    exit_before <= exit_score;
  end

  // Group 0 exit: X(i, j) of this row, held by the cell that has it now
  logic signed [15:0] exit_group0;
  logic signed [15:0] exit_group0_source;

  always_comb begin
    case (delta_before)
      -2'sd1:  exit_group0_source = exit_before;
      2'sd0:   exit_group0_source = exit_next_1;
      default: exit_group0_source = exit_next_2;
    endcase
  end

  logic group0_exit_clk;

  ccs_clock_gate u_group0_exit_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & group1),
    .test_mode (test_mode),
    .gated_clk (group0_exit_clk)
  );

  always_ff @(posedge group0_exit_clk) begin
    exit_group0 <= exit_group0_source;
  end

  // Entry from column j-2 and the row, a cycle later
  logic signed [15:0] match_forward;
  logic signed [15:0] delete_forward;
  logic [7:0]         emission;
  logic signed [17:0] match_entry;
  logic signed [15:0] exit_group1;
  row_t               held_row;
  logic [3:0][17:0]   entry_score;

  always_comb begin
    case (delta)
      -2'sd1: begin
        match_forward = fetched_above;
        delete_forward = previous;
      end
      2'sd0: begin
        match_forward = previous;
        delete_forward = previous_below_1;
      end
      default: begin
        match_forward = previous_below_1;
        delete_forward = previous_below_2;
      end
    endcase
  end

  assign emission = (row.base == base) ? row.match_penalty : row.mismatch_penalty;
  assign match_entry = 18'(match_forward) - 18'({1'b0, emission});

  logic entry_turn;
  logic entry_clk;

  always_ff @(posedge clk) begin
    entry_turn <= group1;
  end

  ccs_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    (scorer_enable & entry_turn),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    delta_before <= delta;
    exit_group1 <= exit_score;
    held_row <= row;
    for (int n = 0; n < 4; n++) begin
      if (entry.first_position) begin
        entry_score[n] <= 18'(fetched);
      end else if (!row.has_base) begin
        entry_score[n] <= 18'(delete_forward);
      end else begin
        entry_score[n] <= max_wide(match_entry + 18'(signed'(entry.offset[n])), 18'(delete_forward));
      end
    end
  end

  // Chains and folds, group 0 then group 1
  // Group 0 gives the slot of the position's own base to the deletion, since
  // sub(t[j]) is not scored.
  logic signed [17:0] exit_wide;

  assign exit_wide = chain_constants.group1 ? 18'(exit_group1) : 18'(exit_group0);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic               deletion;
    logic [1:0]         slot_base;
    logic signed [17:0] best_path;
    logic [8:0]         insert_penalty;
    logic signed [17:0] inserted;
    logic [7:0]         match_emission;
    logic signed [17:0] entered;
    logic signed [17:0] term;

    assign deletion = !chain_constants.group1 && chain_constants.delete_slot == 2'(s);
    assign slot_base = deletion ? chain_constants.delete_base : 2'(s);
    assign best_path = max_wide(exit_wide, signed'(paths_in[s]));
    assign insert_penalty = {1'b0, (held_row.base == slot_base) ? chain_constants.branch[slot_base] : chain_constants.stick[slot_base]}
                          + {1'b0, held_row.insert_penalty};
    assign inserted = (chain_constants.first_position || !held_row.has_base) ? 18'(FLOOR) : best_path - 18'({1'b0, insert_penalty});
    assign match_emission = (held_row.base == 2'(s)) ? held_row.match_penalty : held_row.mismatch_penalty;
    assign entered = (deletion || !held_row.has_base) ? 18'(FLOOR) :
                     exit_wide - 18'({1'b0, match_emission}) + 18'(signed'(chain_constants.offset[s]));
    assign term = signed'(entry_score[slot_base]) + best_path;

    always_ff @(posedge clk) begin
      paths[s] <= max_wide(entered, inserted);
      maxima[s] <= (term > 18'(signed'(maxima_in[s]))) ? term[15:0] : maxima_in[s];
    end
  end

endmodule
