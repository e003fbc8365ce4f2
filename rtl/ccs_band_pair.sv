// Two neighbouring band cells that share one update datapath.
// Cell 2m and cell 2m+1 work one cycle apart on the same column, so a single
// precompute stage (match candidate, insert and delete terms) and a single
// compute stage (two saturating subtractions and the three-way maximum) serve
// both. Each cell keeps its latest score, its exit score and its subread row.
module ccs_band_pair
  import ccs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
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
  output logic signed [1:0]  compute_delta,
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
  column_t column;

  always_ff @(posedge clk) begin
    if (load_in) begin
      column <= column_in;
    end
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

  for (genvar c = 0; c < 2; c++) begin : g_row
    logic [1:0] source_index;

    assign source_index = 2'(column.delta + 2'sd1);
    assign row_source[c] = row_self_up[c][source_index];

    always_ff @(posedge clk) begin
      if (init) begin
        row[c] <= row_t'({2'b00, row[c][25:0]});
      end else if (fill) begin
        row[c] <= row_self_up[c][1];
      end else if (precompute_strobe[c] && !column.store_only) begin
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
  logic [8:0]         match_term;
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
  assign match_term = {1'b0, column.match_penalty} + {1'b0, emission};
  assign insert_term = {1'b0, (active_row.base == column.next_base) ? column.branch_penalty : column.stick_penalty} + {1'b0, active_row.insert_penalty};

  always_comb begin
    if (active_row.has_base && !column.match_block) begin
      match_candidate = sub_sat(match_source, match_term);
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

  assign compute_delta = compute_shift;
  assign scorer_delta = (loaded_2 | loaded_3) ? compute_shift : column.delta;

  // Compute stage
  logic signed [15:0] delete_window [4];
  logic [1:0]         delete_index;
  logic signed [15:0] insert_source;
  logic signed [15:0] insert_candidate;
  logic signed [15:0] delete_candidate;
  logic signed [15:0] exit_value;
  logic signed [15:0] best_value;

  assign delete_window[0] = score[0];
  assign delete_window[1] = score[1];
  assign delete_window[2] = score_above[0];
  assign delete_window[3] = score_above[1];

  assign delete_index = 2'({1'b0, compute_cell} + compute_shift + 2'sd1);
  assign insert_source = compute_cell ? score[0] : score_below;

  assign insert_candidate = compute_insert_enable ? sub_sat(insert_source, compute_insert_term) : FLOOR;
  assign delete_candidate = sub_sat(delete_window[delete_index], {1'b0, compute_delete_term});

  always_comb begin
    exit_value = max_score(compute_match, delete_candidate);
    best_value = max_score(exit_value, insert_candidate);
    if (!compute_in_range) begin
      exit_value = FLOOR;
      best_value = FLOOR;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_score
    always_ff @(posedge clk) begin
      if (init) begin
        score[c] <= init_zero[c] ? 16'sd0 : FLOOR;
      end else if (compute_write && compute_cell == 1'(c)) begin
        score[c] <= best_value;
      end
    end

    always_ff @(posedge clk) begin
      if (compute_write && compute_cell == 1'(c)) begin
        exit_score[c] <= exit_value;
      end
    end
  end

endmodule
