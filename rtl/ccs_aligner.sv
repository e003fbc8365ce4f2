// Aligner partition of auxerre-ccs: one subread at a time against the
// template with a banded max-plus pair-HMM. The forward pass fills the
// forward store; the backward pass runs the band mirrored and feeds the
// candidate scorer, which sends nine scores a position on scr_. Every port is
// registered at the pin.
module ccs_aligner
  import ccs_pkg::*;
#(
  parameter int BAND_WIDTH = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_valid,
  input  logic [6:0]  cfg_addr,
  input  logic [7:0]  cfg_data,
  input  logic        tpl_valid,
  input  logic [1:0]  tpl_base,
  input  logic [1:0]  tpl_next,
  input  logic        tpl_shift,
  input  logic        tpl_last,
  input  logic        srl_valid,
  input  logic [6:0]  srl_addr,
  input  logic [63:0] srl_data,
  input  logic        ctl_start,
  input  logic        ctl_dir,
  input  logic        ctl_active,
  input  logic        ctl_half,
  input  logic [7:0]  ctl_tlen,
  input  logic [7:0]  ctl_slen,
  input  logic [7:0]  ctl_span,
  output logic        ctl_done,
  output logic        scr_valid,
  output logic        scr_group,
  output logic [7:0]  scr_pos,
  output logic [79:0] scr_score,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int W = BAND_WIDTH;

  // The flow stitches the scan chains and drives scan_out. The shift
  // opportunities arrive on tpl_shift, so ctl_span is not used here.
  assign scan_out = 8'd0;

  // Reset and input registers
  logic        rst;
  logic        cfg_valid_q;
  logic [6:0]  cfg_addr_q;
  logic [7:0]  cfg_data_q;
  logic        tpl_valid_q;
  logic [1:0]  tpl_base_q;
  logic [1:0]  tpl_next_q;
  logic        tpl_shift_q;
  logic        tpl_last_q;
  logic        srl_valid_q;
  logic [6:0]  srl_addr_q;
  logic [63:0] srl_data_q;
  logic        ctl_start_q;
  logic        ctl_dir_q;
  logic        ctl_active_q;
  logic        ctl_half_q;
  logic [7:0]  ctl_tlen_q;
  logic [7:0]  ctl_slen_q;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
      tpl_valid_q <= 1'b0;
      srl_valid_q <= 1'b0;
      ctl_start_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      tpl_valid_q <= tpl_valid;
      srl_valid_q <= srl_valid;
      ctl_start_q <= ctl_start;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    tpl_base_q <= tpl_base;
    tpl_next_q <= tpl_next;
    tpl_shift_q <= tpl_shift;
    tpl_last_q <= tpl_last;
    srl_addr_q <= srl_addr;
    srl_data_q <= srl_data;
    ctl_dir_q <= ctl_dir;
    ctl_active_q <= ctl_active;
    ctl_half_q <= ctl_half;
    ctl_tlen_q <= ctl_tlen;
    ctl_slen_q <= ctl_slen;
  end

  // Tables
  logic [511:0] transition;
  logic [383:0] emission;

  ccs_tables u_tables (
    .clk        (core_clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .write      (cfg_valid_q),
    .address    (cfg_addr_q),
    .data       (cfg_data_q),
    .transition (transition),
    .emission   (emission)
  );

  // Pass control
  logic                  start;
  logic                  running;
  logic                  backward;
  logic                  active;
  logic                  half;
  logic [8:0]            template_length;
  logic [8:0]            read_length;
  logic [W-1:0]          init_zero;
  logic signed [9:0]     first_row;
  logic [5:0]            fill_count;
  logic signed [10:0]    final_cell;
  logic                  column_load;
  column_t               column;
  logic                  pass_done;
  logic                  forward_last;
  logic                  backward_last;
  logic                  shift_write_request;
  logic [3:0]            shift_write_word;
  logic [31:0]           shift_write_data;
  logic                  shift_write_grant;
  logic                  shift_read_request;
  logic [3:0]            shift_read_word;
  logic                  shift_read_grant;
  logic                  shift_read_valid;
  logic [63:0]           buffer_read_data;

  ccs_pass_control #(
    .BAND_WIDTH (W)
  ) u_pass_control (
    .clk                 (core_clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .ctl_start           (ctl_start_q),
    .ctl_dir             (ctl_dir_q),
    .ctl_active          (ctl_active_q),
    .ctl_half            (ctl_half_q),
    .ctl_tlen            (ctl_tlen_q),
    .ctl_slen            (ctl_slen_q),
    .tpl_valid           (tpl_valid_q),
    .tpl_base            (tpl_base_q),
    .tpl_next            (tpl_next_q),
    .tpl_shift           (tpl_shift_q),
    .tpl_last            (tpl_last_q),
    .transition          (transition),
    .forward_last        (forward_last),
    .backward_last       (backward_last),
    .start               (start),
    .running             (running),
    .backward            (backward),
    .active              (active),
    .half                (half),
    .template_length     (template_length),
    .read_length         (read_length),
    .init_zero           (init_zero),
    .first_row           (first_row),
    .fill_count          (fill_count),
    .final_cell          (final_cell),
    .load                (column_load),
    .column              (column),
    .done                (pass_done),
    .shift_write_request (shift_write_request),
    .shift_write_word    (shift_write_word),
    .shift_write_data    (shift_write_data),
    .shift_write_grant   (shift_write_grant),
    .shift_read_request  (shift_read_request),
    .shift_read_word     (shift_read_word),
    .shift_read_grant    (shift_read_grant),
    .shift_read_valid    (shift_read_valid),
    .read_data           (buffer_read_data)
  );

  // Clock gates
  logic band_clk;
  logic scorer_clk;
  logic band_enable;
  logic scorer_enable;

  assign band_enable = rst | ctl_start_q | start | running;
  assign scorer_enable = rst | start | (running & backward);

  ccs_clock_gate u_band_gate (
    .clk       (core_clk),
    .enable    (band_enable),
    .test_mode (test_mode),
    .gated_clk (band_clk)
  );

  ccs_clock_gate u_scorer_gate (
    .clk       (core_clk),
    .enable    (scorer_enable),
    .test_mode (test_mode),
    .gated_clk (scorer_clk)
  );

  // Band array
  row_t               entry_row [2];
  logic               fill;
  logic               fill_pending;
  logic signed [15:0] score [W];
  logic signed [15:0] exit_score [W];
  row_t               row [W];
  logic [W-1:0]       prefetch_strobe;
  logic [W-1:0]       precompute_strobe;
  logic [W-1:0]       compute_strobe;
  logic [W-1:0]       group1_strobe;
  logic signed [1:0]  scorer_delta [W/2];
  logic [1:0]         scorer_base [W];
  logic [W-1:0]       scorer_last;
  column_t            lead_column;
  logic               top_compute_last;
  column_t            top_column;

  ccs_band_array #(
    .BAND_WIDTH (W)
  ) u_band_array (
    .clk               (band_clk),
    .core_clk          (core_clk),
    .band_enable       (band_enable),
    .rst               (rst),
    .test_mode         (test_mode),
    .init              (start),
    .init_zero         (init_zero),
    .fill              (fill),
    .load_in           (column_load),
    .column_in         (column),
    .entry_row         (entry_row),
    .score             (score),
    .exit_score        (exit_score),
    .row               (row),
    .prefetch_strobe   (prefetch_strobe),
    .precompute_strobe (precompute_strobe),
    .compute_strobe    (compute_strobe),
    .group1_strobe     (group1_strobe),
    .scorer_delta      (scorer_delta),
    .scorer_base       (scorer_base),
    .scorer_last       (scorer_last),
    .lead_column       (lead_column),
    .top_compute_last  (top_compute_last),
    .top_column        (top_column)
  );

  assign forward_last = ~backward & compute_strobe[W-1] & top_compute_last;

  // Subread buffer
  ccs_subread_buffer u_subread_buffer (
    .clk                 (core_clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .load_valid          (srl_valid_q),
    .load_address        (srl_addr_q),
    .load_data           (srl_data_q),
    .start               (start),
    .running             (running),
    .backward            (backward),
    .half                (half),
    .read_length         (read_length),
    .first_row           (first_row),
    .fill_count          (fill_count),
    .emission            (emission),
    .pop                 (precompute_strobe[W-1] & ~top_column.store_only),
    .pop_delta           (top_column.delta),
    .shift_write_request (shift_write_request),
    .shift_write_word    (shift_write_word),
    .shift_write_data    (shift_write_data),
    .shift_write_grant   (shift_write_grant),
    .shift_read_request  (shift_read_request),
    .shift_read_word     (shift_read_word),
    .shift_read_grant    (shift_read_grant),
    .shift_read_valid    (shift_read_valid),
    .read_data           (buffer_read_data),
    .fill                (fill),
    .fill_pending        (fill_pending),
    .entry_row           (entry_row)
  );

  // Checks start once the domain has been in reset, since its state is unknown
  // before. The flag feeds only assertions, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // The band must hold all its first rows before a column enters
  always_ff @(posedge core_clk) begin
    if (checks_armed && !rst && column_load && !column.store_only) begin
      assert (!fill_pending)
        else $error("first rows still loading when a column enters the band");
    end
  end

  // Pass score F(L, T)
  // The cell of row L is decoded every cycle, and its score is taken in two steps once
  // the forward pass has ended, since the band's cells lie across the partition.
  localparam int GROUP_SIZE = (W + 3) / 4;

  logic [W-1:0]       final_select;
  logic               final_in_band;
  logic               pass_score_next;
  logic               group_score_clk;
  logic               pass_score_clk;
  logic signed [15:0] group_score [4];
  logic signed [15:0] pass_score;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < W; k++) begin
      final_select[k] <= final_cell == 11'(k);
    end
    final_in_band <= final_cell >= 0 && final_cell < 11'(W);
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pass_score_next <= 1'b0;
    end else begin
      pass_score_next <= pass_done & ~backward;
    end
  end

  ccs_clock_gate u_group_score_gate (
    .clk       (core_clk),
    .enable    (pass_done & ~backward),
    .test_mode (test_mode),
    .gated_clk (group_score_clk)
  );

  logic [15:0] group_found [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_found[g] = '0;
      for (int k = g * GROUP_SIZE; k < (g + 1) * GROUP_SIZE && k < W; k++) begin
        group_found[g] = group_found[g] | (score[k] & {16{final_select[k]}});
      end
    end
  end

  always_ff @(posedge group_score_clk) begin
    for (int g = 0; g < 4; g++) begin
      group_score[g] <= group_found[g];
    end
  end

  ccs_clock_gate u_pass_score_gate (
    .clk       (core_clk),
    .enable    (pass_score_next),
    .test_mode (test_mode),
    .gated_clk (pass_score_clk)
  );

  always_ff @(posedge pass_score_clk) begin
    pass_score <= final_in_band ? (group_score[0] | group_score[1] | group_score[2] | group_score[3]) : FLOOR;
  end

  // Forward store
  logic signed [15:0] fetch_score [W];

  ccs_forward_store #(
    .BAND_WIDTH (W)
  ) u_forward_store (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .start           (start),
    .backward        (backward),
    .template_length (template_length),
    .score           (score),
    .prefetch_strobe (prefetch_strobe),
    .compute_strobe  (compute_strobe),
    .fetch_score     (fetch_score)
  );

  // Candidate scorer
  logic        score_valid;
  logic        score_group;
  logic [7:0]  score_position;
  logic [79:0] score_value;

  ccs_candidate_scorer #(
    .BAND_WIDTH (W)
  ) u_candidate_scorer (
    .clk               (scorer_clk),
    .core_clk          (core_clk),
    .scorer_enable     (scorer_enable),
    .rst               (rst),
    .test_mode         (test_mode),
    .start             (start),
    .template_length   (template_length),
    .transition        (transition),
    .exit_score        (exit_score),
    .row               (row),
    .entry_row         (entry_row[0]),
    .fetch_score       (fetch_score),
    .scorer_base       (scorer_base),
    .scorer_last       (scorer_last),
    .compute_strobe    (compute_strobe),
    .group1_strobe     (group1_strobe),
    .scorer_delta      (scorer_delta),
    .lead_column       (lead_column),
    .pass_score        (pass_score),
    .score_valid       (score_valid),
    .score_group       (score_group),
    .score_position    (score_position),
    .score             (score_value),
    .score_last        (backward_last)
  );

  // Output registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctl_done <= 1'b0;
      scr_valid <= 1'b0;
    end else begin
      ctl_done <= pass_done;
      scr_valid <= score_valid & active & running & backward;
    end
  end

  always_ff @(posedge core_clk) begin
    scr_group <= score_group;
    scr_pos <= score_position;
    scr_score <= score_value;
  end

endmodule
