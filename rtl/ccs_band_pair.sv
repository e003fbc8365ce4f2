// Two neighbouring band cells that share one update datapath.
// Cell 2m and cell 2m+1 work one cycle apart on the same column, so a single
// precompute stage (match candidate, insert and delete terms) and a single
// compute stage (two saturating subtractions and the three-way maximum) serve
// both. Each cell keeps its latest score, its exit score
// and its subread row, and every register group with a load strobe has its own
// clock gate.
module ccs_band_pair
  import ccs_pkg::*;
(
  input  logic               clk,
  input  logic               core_clk,
  input  logic               band_enable,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               init,
  input  logic [1:0]         init_zero,
  input  logic               fill,
  input  logic               load_in,
  input  column_t            column_in,
  output logic               load_out,
  output column_t            column_out,
  input  logic signed [15:0] score_below,
  input  logic signed [15:0] score_above [2],
  input  row_t               row_above [2],
  output logic signed [15:0] score [2],
  output logic signed [15:0] exit_score [2],
  output row_t               row [2],
  output logic [1:0]         prefetch_strobe,
  output logic [1:0]         precompute_strobe,
  output logic [1:0]         compute_strobe,
  output logic [1:0]         group1_strobe,
  output logic signed [1:0]  scorer_delta,
  output logic [1:0]         scorer_base [2],
  output logic [1:0]         scorer_last,
  output logic               compute_last
);

  // Column strobes, one cycle per cell
  logic loaded_1;
  logic loaded_2;
  logic loaded_3;
  logic loaded_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_1 <= 1'b0;
      loaded_2 <= 1'b0;
      loaded_3 <= 1'b0;
      loaded_4 <= 1'b0;
    end else begin
      loaded_1 <= load_in;
      loaded_2 <= loaded_1;
      loaded_3 <= loaded_2;
      loaded_4 <= loaded_3;
    end
  end

  assign load_out = loaded_2;
  assign prefetch_strobe = {loaded_1, load_in};
  assign precompute_strobe = {loaded_2, loaded_1};
  assign compute_strobe = {loaded_3, loaded_2};
  assign group1_strobe = {loaded_4, loaded_3};

  // Column register
  // The group gates hang on the ungated core clock with the band's enable ANDed
  // into each, so that no gate is clocked by another.
  logic    column_clk;
  column_t column;

  ccs_clock_gate u_column_gate (
    .clk       (core_clk),
    .enable    (band_enable & load_in),
    .test_mode (test_mode),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= column_in;
  end

  assign column_out = column;

  // Row sources by band shift
  row_t row_source [2];
  row_t row_self_up [2][3];

  assign row_self_up[0][0] = row[0];
  assign row_self_up[0][1] = row[1];
  assign row_self_up[0][2] = row_above[0];
  assign row_self_up[1][0] = row[1];
  assign row_self_up[1][1] = row_above[0];
  assign row_self_up[1][2] = row_above[1];

  // A pass start clears the whole row. Only the flags of a cleared row matter
  // until the fill or the band brings in a real one, and the row gate then
  // needs no hold path.
  for (genvar c = 0; c < 2; c++) begin : g_row
    logic [1:0] source_index;
    logic       row_enable;
    logic       row_clk;

    assign source_index = 2'(column.delta + 2'sd1);
    assign row_source[c] = row_self_up[c][source_index];
    assign row_enable = band_enable & (init | fill | (precompute_strobe[c] & ~column.store_only));

    ccs_clock_gate u_row_gate (
      .clk       (core_clk),
      .enable    (row_enable),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (init) begin
        row[c] <= '0;
      end else if (fill) begin
        row[c] <= row_self_up[c][1];
      end else begin
        row[c] <= row_source[c];
      end
    end
  end

  // Precompute stage
  logic               precompute_active;
  logic               precompute_cell;
  row_t               active_row;
  logic signed [15:0] score_window [4];
  logic [1:0]         match_index;
  logic signed [15:0] match_source;
  logic [7:0]         emission;
  logic signed [17:0] match_sum;
  logic [8:0]         insert_term;
  logic signed [15:0] match_candidate;

  assign precompute_active = loaded_1 | loaded_2;
  assign precompute_cell = loaded_2;
  assign active_row = row_source[precompute_cell];

  assign score_window[0] = score_below;
  assign score_window[1] = score[0];
  assign score_window[2] = score[1];
  assign score_window[3] = score_above[0];

  assign match_index = 2'({1'b0, precompute_cell} + column.delta + 2'sd1);
  assign match_source = score_window[match_index];

  assign emission = (active_row.base == column.match_base) ? active_row.match_penalty : active_row.mismatch_penalty;
  assign match_sum = 18'(match_source) - 18'({1'b0, column.match_penalty}) - 18'({1'b0, emission});
  assign insert_term = {1'b0, (active_row.base == column.next_base) ? column.branch_penalty : column.stick_penalty} + {1'b0, active_row.insert_penalty};

  always_comb begin
    if (active_row.has_base && !column.match_block) begin
      match_candidate = floor_sat(match_sum);
    end else begin
      match_candidate = FLOOR;
    end
  end

  // Compute stage registers
  logic                compute_write;
  logic                compute_cell;
  logic signed [15:0]  compute_match;
  logic [8:0]          compute_insert_term;
  logic                compute_insert_enable;
  logic [7:0]          compute_delete_term;
  logic signed [1:0]   compute_shift;
  logic                compute_in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      compute_write <= 1'b0;
    end else begin
      compute_write <= precompute_active & ~column.store_only;
    end
  end

  always_ff @(posedge clk) begin
    compute_cell <= precompute_cell;
    compute_match <= match_candidate;
    compute_insert_term <= insert_term;
    compute_insert_enable <= active_row.has_base;
    compute_delete_term <= column.delete_penalty;
    compute_shift <= column.delta;
    compute_in_range <= active_row.in_range;
    compute_last <= column.last;
  end

  assign scorer_last = {2{compute_last}};

  // The scorer's shift is the compute shift while the pair computes and the
  // column's shift otherwise. We register it one cycle ahead from the same
  // sources, so that the lanes' operand selects do not hang on the column
  // register's fanout.
  always_ff @(posedge clk) begin
    if (load_in && !(loaded_1 || loaded_2)) begin
      scorer_delta <= column_in.delta;
    end else begin
      scorer_delta <= column.delta;
    end
  end

  // Base of the column for the scorer lanes. The next column can load two
  // cycles after this one, so each cell takes its copy at its compute strobe
  // and keeps it until its entry stage.
  logic       base_stage_clk;
  logic [1:0] base_stage;

  ccs_clock_gate u_base_stage_gate (
    .clk       (core_clk),
    .enable    (band_enable & loaded_1),
    .test_mode (test_mode),
    .gated_clk (base_stage_clk)
  );

  always_ff @(posedge base_stage_clk) begin
    base_stage <= column.base;
  end

  for (genvar c = 0; c < 2; c++) begin : g_lane_base
    logic lane_base_clk;

    ccs_clock_gate u_lane_base_gate (
      .clk       (core_clk),
      .enable    (band_enable & compute_strobe[c]),
      .test_mode (test_mode),
      .gated_clk (lane_base_clk)
    );

    always_ff @(posedge lane_base_clk) begin
      scorer_base[c] <= base_stage;
    end
  end

  // Compute stage: candidates below the floor are compared as they are and
  // saturated once, which gives the same maximum.
  logic signed [15:0] delete_window [4];
  logic [1:0]         delete_index;
  logic signed [15:0] insert_source;
  logic signed [17:0] match_wide;
  logic signed [17:0] insert_wide;
  logic signed [17:0] delete_wide;
  logic               match_over_delete;
  logic               match_over_insert;
  logic               delete_over_insert;
  logic signed [17:0] exit_wide;
  logic signed [17:0] best_wide;
  logic signed [15:0] exit_value;
  logic signed [15:0] best_value;

  assign delete_window[0] = score[0];
  assign delete_window[1] = score[1];
  assign delete_window[2] = score_above[0];
  assign delete_window[3] = score_above[1];

  assign delete_index = 2'({1'b0, compute_cell} + compute_shift + 2'sd1);
  assign insert_source = compute_cell ? score[0] : score_below;

  assign match_wide = 18'(compute_match);
  assign insert_wide = compute_insert_enable ? 18'(insert_source) - 18'(compute_insert_term) : 18'(FLOOR);
  assign delete_wide = 18'(delete_window[delete_index]) - 18'(compute_delete_term);

  assign match_over_delete = match_wide > delete_wide;
  assign match_over_insert = match_wide > insert_wide;
  assign delete_over_insert = delete_wide > insert_wide;

  always_comb begin
    exit_wide = match_over_delete ? match_wide : delete_wide;
    if (match_over_delete) begin
      best_wide = match_over_insert ? match_wide : insert_wide;
    end else begin
      best_wide = delete_over_insert ? delete_wide : insert_wide;
    end
  end

  always_comb begin
    exit_value = floor_sat(exit_wide);
    best_value = floor_sat(best_wide);
    if (!compute_in_range) begin
      exit_value = FLOOR;
      best_value = FLOOR;
    end
  end

  // Score and exit registers, gated by the cell's compute strobe
  for (genvar c = 0; c < 2; c++) begin : g_score
    logic write;
    logic score_clk;
    logic exit_clk;

    assign write = compute_write & (compute_cell == 1'(c));

    ccs_clock_gate u_score_gate (
      .clk       (core_clk),
      .enable    (band_enable & (init | write)),
      .test_mode (test_mode),
      .gated_clk (score_clk)
    );

    ccs_clock_gate u_exit_gate (
      .clk       (core_clk),
      .enable    (band_enable & write),
      .test_mode (test_mode),
      .gated_clk (exit_clk)
    );

    always_ff @(posedge score_clk) begin
      if (init) begin
        score[c] <= init_zero[c] ? 16'sd0 : FLOOR;
      end else begin
        score[c] <= best_value;
      end
    end

    always_ff @(posedge exit_clk) begin
      exit_score[c] <= exit_value;
    end
  end

endmodule
