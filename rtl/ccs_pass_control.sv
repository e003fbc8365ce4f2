// Pass control: starts a pass direction, turns template flits into band
// columns and ends the pass. The forward pass decides each band shift from
// its slope accumulator and keeps the shifts in the subread buffer, and the
// backward pass reads them back in reverse order. Flits wait ENTRY_DELAY
// cycles (BACKWARD_ENTRY_DELAY in a backward pass) so that the band holds its
// first rows before the first column.
module ccs_pass_control
  import ccs_pkg::*;
#(
  parameter int BAND_WIDTH = 24,
  parameter int ENTRY_DELAY = BAND_WIDTH / 2 + 11,
  parameter int BACKWARD_ENTRY_DELAY = BAND_WIDTH + 13
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  ctl_start,
  input  logic                  ctl_dir,
  input  logic                  ctl_active,
  input  logic                  ctl_half,
  input  logic [7:0]            ctl_tlen,
  input  logic [7:0]            ctl_slen,
  input  logic                  tpl_valid,
  input  logic [1:0]            tpl_base,
  input  logic [1:0]            tpl_next,
  input  logic                  tpl_shift,
  input  logic                  tpl_last,
  input  logic [511:0]          transition,
  input  logic                  forward_last,
  input  logic                  backward_last,
  output logic                  start,
  output logic                  running,
  output logic                  backward,
  output logic                  active,
  output logic                  half,
  output logic [8:0]            template_length,
  output logic [8:0]            read_length,
  output logic [BAND_WIDTH-1:0] init_zero,
  output logic signed [9:0]     first_row,
  output logic [5:0]            fill_count,
  output logic signed [10:0]    final_cell,
  output logic                  load,
  output column_t               column,
  output logic                  done,
  output logic                  shift_write_request,
  output logic [3:0]            shift_write_word,
  output logic [31:0]           shift_write_data,
  input  logic                  shift_write_grant,
  output logic                  shift_read_request,
  output logic [3:0]            shift_read_word,
  input  logic                  shift_read_grant,
  input  logic                  shift_read_valid,
  input  logic [63:0]           read_data
);

  localparam int W = BAND_WIDTH;
  localparam int H = BAND_WIDTH / 2;

  // Pass parameters, sampled with ctl_start
  logic parameter_clk;

  ccs_clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (ctl_start),
    .test_mode (test_mode),
    .gated_clk (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    backward <= ctl_dir;
    active <= ctl_active;
    half <= ctl_half;
    template_length <= {1'b0, ctl_tlen} + 9'd1;
    read_length <= {1'b0, ctl_slen} + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      start <= ctl_start;
      done <= running && (forward_last || backward_last);
      if (ctl_start) begin
        running <= 1'b1;
      end else if (forward_last || backward_last) begin
        running <= 1'b0;
      end
    end
  end

  // Band position of row 0 at the first column
  logic signed [9:0]  offset;
  logic signed [10:0] row_zero_cell;

  assign row_zero_cell = backward ? 11'(signed'({2'b0, template_length}) + offset + 11'(H - 1) - signed'({2'b0, read_length})) : 11'(H);

  for (genvar k = 0; k < W; k++) begin : g_init
    assign init_zero[k] = row_zero_cell == 11'(k);
  end

  always_comb begin
    if (row_zero_cell < 0) begin
      first_row = 10'(-row_zero_cell);
      fill_count = 6'(W);
    end else if (row_zero_cell >= 11'(W)) begin
      first_row = 10'sd0;
      fill_count = 6'd0;
    end else begin
      first_row = 10'sd0;
      fill_count = 6'(11'(W) - row_zero_cell);
    end
  end

  // Cell of row L at column T once the forward pass has ended
  assign final_cell = 11'(signed'({2'b0, read_length}) - signed'({2'b0, template_length}) - offset + 11'(H));

  // Entry delay
  // A backward pass of a subread longer than about 2T can start with every row of the
  // band to load, so its flits take the longer tap.
  logic [7:0] arriving;
  logic [7:0] delayed [BACKWARD_ENTRY_DELAY];

  assign arriving = {tpl_valid | (ctl_start & ~ctl_dir), ctl_start, tpl_base, tpl_next, tpl_shift, tpl_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < BACKWARD_ENTRY_DELAY; i++) begin
        delayed[i] <= '0;
      end
    end else begin
      delayed[0] <= arriving;
      for (int i = 1; i < BACKWARD_ENTRY_DELAY; i++) begin
        delayed[i] <= delayed[i-1];
      end
    end
  end

  logic       flit_valid;
  logic       flit_store_only;
  logic [1:0] flit_base;
  logic [1:0] flit_next;
  logic       flit_shift;
  logic       flit_last;
  logic       flit_column;

  assign {flit_valid, flit_store_only, flit_base, flit_next, flit_shift, flit_last} =
    backward ? delayed[BACKWARD_ENTRY_DELAY-1] : delayed[ENTRY_DELAY-1];
  assign flit_column = flit_valid & ~flit_store_only;

  // Slope accumulator
  logic signed [11:0] slope;
  logic signed [11:0] slope_step;
  logic signed [11:0] template_signed;
  logic signed [1:0]  forward_delta;
  logic [8:0]         column_index;

  assign template_signed = 12'(template_length);
  assign slope_step = slope + ((signed'({3'b0, read_length}) - signed'({3'b0, template_length})) <<< 1);

  always_comb begin
    forward_delta = 2'sd0;
    if (flit_shift && slope_step > template_signed) begin
      forward_delta = 2'sd1;
    end else if (flit_shift && slope_step < -template_signed) begin
      forward_delta = -2'sd1;
    end
  end

  logic signed [11:0] slope_corrected;

  always_comb begin
    case (forward_delta)
      2'sd1:   slope_corrected = slope_step - 2 * template_signed;
      -2'sd1:  slope_corrected = slope_step + 2 * template_signed;
      default: slope_corrected = slope_step;
    endcase
  end

  // Band shift store: position q = T - j, sixteen to a buffer word
  logic [63:0]       shifts;
  logic [7:0]        position;
  logic signed [1:0] stored_delta;
  logic [1:0]        half_free;
  logic              read_half;
  logic [4:0]        read_word;

  assign position = backward ? column_index[7:0] : 8'(template_length - column_index);
  assign stored_delta = shifts[2*position[4:0] +: 2];

  // Backward context from the previous flit
  logic       first_flit;
  logic [1:0] previous_base;
  logic [1:0] previous_next;
  logic       flit_clk;

  ccs_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (start | flit_column),
    .test_mode (test_mode),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (start) begin
      slope <= 12'sd0;
      column_index <= backward ? 9'd0 : 9'd1;
      first_flit <= 1'b1;
      if (!backward) begin
        offset <= 10'sd0;
      end
    end else begin
      first_flit <= 1'b0;
      previous_base <= flit_base;
      previous_next <= flit_next;
      if (!backward) begin
        slope <= slope_corrected;
        offset <= offset + 10'(forward_delta);
        column_index <= column_index + 9'd1;
      end else if (!first_flit) begin
        column_index <= column_index + 9'd1;
      end
    end
  end

  // Shift words to and from the subread buffer
  always_ff @(posedge clk) begin
    if (rst || start) begin
      shift_write_request <= 1'b0;
      half_free <= 2'b11;
      read_word <= 5'd0;
    end else begin
      if (shift_write_grant) begin
        shift_write_request <= 1'b0;
      end
      if (!backward && flit_column && position[3:0] == 4'd0) begin
        shift_write_request <= 1'b1;
        shift_write_word <= position[7:4];
      end
      if (shift_read_grant) begin
        half_free[read_word[0]] <= 1'b0;
        read_half <= read_word[0];
        read_word <= read_word + 5'd1;
      end
      if (backward && flit_column && !first_flit && position[3:0] == 4'd15) begin
        half_free[position[4]] <= 1'b1;
      end
    end
  end

  assign shift_write_data = shifts[32*shift_write_word[0] +: 32];
  assign shift_read_request = running && backward && half_free[read_word[0]] && {4'd0, read_word} <= 9'(template_length - 9'd1) >> 4;
  assign shift_read_word = read_word[3:0];

  // Written field by field, since Yosys lost the variable part-select write.
  always_ff @(posedge clk) begin
    for (int field = 0; field < 32; field++) begin
      if (!backward && flit_column && position[4:0] == 5'(field)) begin
        shifts[2*field +: 2] <= forward_delta;
      end
    end
    if (shift_read_valid && !read_half) begin
      shifts[31:0] <= read_data[31:0];
    end
    if (shift_read_valid && read_half) begin
      shifts[63:32] <= read_data[31:0];
    end
  end

  // Checks start once the domain has been in reset, since its state is unknown
  // before. The flag feeds only assertions, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // A stored shift must be back from the buffer before its column enters
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && backward && flit_column && !first_flit) begin
      assert (!half_free[position[4]] && !(shift_read_valid && read_half == position[4]))
        else $error("band shift of column position %0d not loaded", position);
    end
  end

  // Column entry
  logic [3:0] match_context;
  logic [3:0] insert_context;

  assign match_context = backward ? {previous_base, previous_next} : {flit_base, flit_next};
  assign insert_context = {flit_base, flit_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    column.last <= flit_last;
    column.store_only <= flit_store_only;
    column.match_penalty <= transition[8*{match_context, 2'd0} +: 8];
    column.branch_penalty <= transition[8*{insert_context, 2'd1} +: 8];
    column.stick_penalty <= transition[8*{insert_context, 2'd2} +: 8];
    column.base <= flit_base;
    if (backward) begin
      // The first backward column holds the band in place and takes its exit
      // from the start score 0 at the cell of row L by a zero delete term.
      column.match_block <= first_flit;
      column.delta <= first_flit ? -2'sd1 : stored_delta;
      column.delete_penalty <= first_flit ? 8'd0 : transition[8*{match_context, 2'd3} +: 8];
      column.match_base <= previous_base;
      column.next_base <= first_flit ? flit_next : previous_base;
    end else begin
      column.match_block <= 1'b0;
      column.delta <= forward_delta;
      column.delete_penalty <= transition[8*{match_context, 2'd3} +: 8];
      column.match_base <= flit_base;
      column.next_base <= flit_next;
    end
  end

endmodule
