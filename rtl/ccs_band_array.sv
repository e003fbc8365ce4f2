// Band array: BAND_WIDTH cells as BAND_WIDTH/2 pairs in a systolic line
module ccs_band_array
  import ccs_pkg::*;
#(
  parameter int BAND_WIDTH = 24
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  band_enable,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  init,
  input  logic [BAND_WIDTH-1:0] init_zero,
  input  logic                  fill,
  input  logic                  load_in,
  input  column_t               column_in,
  input  row_t                  entry_row [2],
  output logic signed [15:0]    score [BAND_WIDTH],
  output logic signed [15:0]    exit_score [BAND_WIDTH],
  output row_t                  row [BAND_WIDTH],
  output logic [BAND_WIDTH-1:0] prefetch_strobe,
  output logic [BAND_WIDTH-1:0] precompute_strobe,
  output logic [BAND_WIDTH-1:0] compute_strobe,
  output logic [BAND_WIDTH-1:0] group1_strobe,
  output logic signed [1:0]     scorer_delta [BAND_WIDTH/2],
  output logic [1:0]            scorer_base [BAND_WIDTH],
  output logic [BAND_WIDTH-1:0] scorer_last,
  output column_t               lead_column,
  output logic                  top_compute_last,
  output column_t               top_column
);

  localparam int PAIRS = BAND_WIDTH / 2;

  logic    pair_load [PAIRS+1];
  column_t pair_column [PAIRS+1];

  assign pair_load[0] = load_in;
  assign pair_column[0] = column_in;

  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    logic signed [15:0] below;
    logic signed [15:0] above [2];
    row_t               row_up [2];
    logic signed [15:0] pair_score [2];
    logic [1:0]         pair_base [2];
    logic signed [15:0] pair_exit [2];
    row_t               pair_row [2];
    logic               compute_last;

    if (m == 0) begin : g_first
      assign below = FLOOR;
    end else begin : g_inner_below
      assign below = score[2*m-1];
    end

    if (m == PAIRS - 1) begin : g_last
      assign above[0] = FLOOR;
      assign above[1] = FLOOR;
      assign row_up[0] = entry_row[0];
      assign row_up[1] = entry_row[1];
      assign top_compute_last = compute_last;
      assign top_column = pair_column[m+1];
    end else begin : g_inner_above
      assign above[0] = score[2*m+2];
      assign above[1] = score[2*m+3];
      assign row_up[0] = row[2*m+2];
      assign row_up[1] = row[2*m+3];
    end

    ccs_band_pair u_pair (
      .clk               (clk),
      .core_clk          (core_clk),
      .band_enable       (band_enable),
      .rst               (rst),
      .test_mode         (test_mode),
      .init              (init),
      .init_zero         (init_zero[2*m+1:2*m]),
      .fill              (fill),
      .load_in           (pair_load[m]),
      .column_in         (pair_column[m]),
      .load_out          (pair_load[m+1]),
      .column_out        (pair_column[m+1]),
      .score_below       (below),
      .score_above       (above),
      .row_above         (row_up),
      .score             (pair_score),
      .exit_score        (pair_exit),
      .row               (pair_row),
      .prefetch_strobe   (prefetch_strobe[2*m+1:2*m]),
      .precompute_strobe (precompute_strobe[2*m+1:2*m]),
      .compute_strobe    (compute_strobe[2*m+1:2*m]),
      .group1_strobe     (group1_strobe[2*m+1:2*m]),
      .scorer_delta      (scorer_delta[m]),
      .scorer_base       (pair_base),
      .scorer_last       (scorer_last[2*m+1:2*m]),
      .compute_last      (compute_last)
    );

    assign score[2*m] = pair_score[0];
    assign score[2*m+1] = pair_score[1];
    assign exit_score[2*m] = pair_exit[0];
    assign exit_score[2*m+1] = pair_exit[1];
    assign row[2*m] = pair_row[0];
    assign row[2*m+1] = pair_row[1];
    assign scorer_base[2*m] = pair_base[0];
    assign scorer_base[2*m+1] = pair_base[1];
  end

  assign lead_column = pair_column[1];

endmodule
