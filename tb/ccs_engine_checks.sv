// Assertions on internal signals of the RTL, bound to its modules by name
//
// Sign-off's bench may not reach inside the design, so this file is not one of the
// bench's files, and gate-level runs never see it. scripts/own/rtl_assertions.py
// compiles it with the RTL and the bench and runs the bench's twelve runs. A netlist has
// none of these modules, and a bind that finds no module binds nothing.
`timescale 1ns/1ps

// Edit selector: the walker's length changes only in its three load steps, and the walker
// reads it only after one of them since the last reset
module ccs_walker_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       walker_active,
  input logic [8:0] walker_length,
  input logic       length_load,
  input logic       live_mode,
  input logic       tag_valid,
  input logic       walk_valid
);

  logic armed = 1'b0;
  logic length_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      length_loaded <= 1'b0;
    end else if (length_load) begin
      length_loaded <= 1'b1;
    end
  end

  logic [8:0] length_before;
  logic       load_before = 1'b0;
  int         length_changes = 0;

  always_ff @(posedge clk) begin
    length_before <= walker_length;
    load_before <= rst_n && length_load;
    if (armed && walker_length != length_before) begin
      length_changes <= length_changes + 1;
      assert (load_before)
        else $error("CHECKS walker length changed from %0d to %0d outside its load steps", length_before, walker_length);
    end
  end

  int active_cycles = 0;
  int walk_tags = 0;

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      active_cycles <= active_cycles + int'(walker_active);
      walk_tags <= walk_tags + int'(!live_mode && tag_valid);
      assert (!walker_active || length_loaded)
        else $error("CHECKS walker active with a length not loaded since reset");
      assert (live_mode || !tag_valid || walk_valid)
        else $error("CHECKS selector holds a walk tag without walk_valid from the combiner");
    end
  end

  final begin
    $display("ASSERTED walker_length_written %0d", length_changes);
    $display("ASSERTED walker_length_loaded %0d", active_cycles);
    $display("ASSERTED walk_tag_valid %0d", walk_tags);
  end

endmodule

// Template sequencer: no ring turns up and down in the same cycle
module ccs_ring_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] up,
  input logic [1:0] down
);

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  int moves = 0;

  always_ff @(posedge clk) begin
    if (armed) begin
      moves <= moves + int'((up | down) != 2'd0);
      assert ((up & down) == 2'd0)
        else $error("CHECKS ring %b turns up and down in one cycle", up & down);
    end
  end

  final begin
    $display("ASSERTED ring_one_direction %0d", moves);
  end

endmodule

// Pass control: the entry delay holds zeros from the second edge of a reset, and a reset
// lasts at least two edges
module ccs_entry_delay_checks #(
  parameter int STAGES = 24
) (
  input logic       clk,
  input logic       rst,
  input logic [7:0] stage [STAGES]
);

  logic armed = 1'b0;
  int   reset_edges = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

  int held_edges = 0;
  int resets = 0;

  always_ff @(posedge clk) begin
    held_edges <= held_edges + int'(rst && reset_edges >= 2);
    resets <= resets + int'(armed && !rst && reset_edges > 0);
    if (rst && reset_edges >= 2) begin
      for (int i = 0; i < STAGES; i++) begin
        assert (stage[i] == 8'd0)
          else $error("CHECKS entry delay stage %0d holds %h after %0d reset edges", i, stage[i], reset_edges);
      end
    end
    if (armed && !rst && reset_edges > 0) begin
      assert (reset_edges >= 2)
        else $error("CHECKS partition reset lasted %0d edge", reset_edges);
    end
  end

  final begin
    $display("ASSERTED entry_delay_clear %0d", held_edges);
    $display("ASSERTED reset_two_edges %0d", resets);
  end

endmodule

// Band pair 3 (cells 6 and 7) and the store-only column of a forward pass. The column
// must meet rows out of range in cells that hold the floor, so a write would put the
// floor over the floor, and each cell's exit score must be written by a later column
// before the scorer's clock runs.
module ccs_store_only_checks (
  input logic               band_clk,
  input logic               core_clk,
  input logic               rst,
  input logic               scorer_enable,
  input logic               precompute_active,
  input logic               precompute_cell,
  input logic               store_only,
  input logic               compute_write,
  input logic               compute_cell,
  input logic               compute_in_range,
  input logic signed [15:0] score [2]
);

  localparam logic signed [15:0] FLOOR = 16'sh8000;

  logic       armed = 1'b0;
  logic       store_only_compute;
  logic       store_only_cell;
  logic [1:0] exit_unwritten;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge band_clk) begin
    if (rst) begin
      store_only_compute <= 1'b0;
      exit_unwritten <= 2'd0;
    end else begin
      store_only_compute <= precompute_active && store_only;
      store_only_cell <= precompute_cell;
      if (store_only_compute) begin
        exit_unwritten[store_only_cell] <= 1'b1;
      end
      if (compute_write) begin
        exit_unwritten[compute_cell] <= 1'b0;
      end
    end
  end

  int store_only_columns = 0;
  int scorer_cycles = 0;

  always_ff @(posedge band_clk) begin
    store_only_columns <= store_only_columns + int'(armed && !rst && store_only_compute);
  end

  always_ff @(posedge core_clk) begin
    scorer_cycles <= scorer_cycles + int'(armed && !rst && scorer_enable);
  end

  always_ff @(posedge band_clk) begin
    if (armed && !rst && store_only_compute) begin
      assert (!compute_in_range && score[store_only_cell] == FLOOR)
        else $error("CHECKS store-only column meets cell %0d with row in range %b and score %0d",
                    6 + int'(store_only_cell), compute_in_range, score[store_only_cell]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (armed && !rst && scorer_enable) begin
      assert (exit_unwritten == 2'd0)
        else $error("CHECKS scorer runs while cells %b keep the exit of a store-only column", exit_unwritten);
    end
  end

  final begin
    $display("ASSERTED store_only_floor %0d", store_only_columns);
    $display("ASSERTED store_only_exit %0d", scorer_cycles);
  end

endmodule

// Band pair 0 (cells 0 and 1) and the store-only column of a forward pass. The rows that
// the cells' row registers would load there, from cells 0 to 2 by the column's shift, must
// be out of range, so a row loaded one or two places up changes no score.
module ccs_store_only_row_checks (
  input logic       band_clk,
  input logic       core_clk,
  input logic       rst,
  input logic [1:0] precompute_strobe,
  input logic       store_only,
  input logic [1:0] source_in_range
);

  logic armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  int store_only_loads = 0;

  always_ff @(posedge band_clk) begin
    store_only_loads <= store_only_loads + int'(armed && !rst && store_only && precompute_strobe != 2'd0);
    for (int c = 0; c < 2; c++) begin
      if (armed && !rst && store_only && precompute_strobe[c]) begin
        assert (!source_in_range[c])
          else $error("CHECKS store-only column loads a row in range into cell %0d", c);
      end
    end
  end

  final begin
    $display("ASSERTED store_only_rows %0d", store_only_loads);
  end

endmodule

// Subread buffer and pass control: an srl_ write never follows another in the next cycle,
// so a band shift access that one busy cycle holds back waits at most two cycles more.
// Every band shift word must reach the buffer, and come back from it, at least MARGIN
// cycles before it is needed.
module ccs_shift_slack_checks #(
  parameter int MARGIN = 3
) (
  input logic       clk,
  input logic       rst,
  input logic       load_valid,
  input logic       start,
  input logic       backward,
  input logic       flit_column,
  input logic       first_flit,
  input logic [7:0] position,
  input logic       write_request,
  input logic       write_grant,
  input logic       read_valid,
  input logic       read_half
);

  logic       armed = 1'b0;
  longint     cycle = 0;
  logic       load_before;
  logic [1:0] write_pending;
  logic       write_half;
  logic [1:0] write_granted;
  longint     write_grant_cycle [2];
  logic       write_raised;
  logic       half_reused;
  longint     read_cycle [2];
  logic [1:0] read_unused;
  logic       read_needed;

  assign write_raised = !backward && flit_column && position[3:0] == 4'd0;
  assign half_reused = !backward && flit_column && write_pending[position[4]] && !write_raised;
  assign read_needed = backward && flit_column && !first_flit && read_unused[position[4]];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    load_before <= load_valid && !rst;
    if (rst || start) begin
      armed <= armed || rst;
      write_pending <= 2'b00;
      read_unused <= 2'b00;
    end else begin
      if (write_grant) begin
        write_granted[write_half] <= 1'b1;
        write_grant_cycle[write_half] <= cycle;
      end
      if (half_reused) begin
        write_pending[position[4]] <= 1'b0;
      end
      if (write_raised) begin
        write_pending[position[4]] <= 1'b1;
        write_half <= position[4];
        write_granted[position[4]] <= 1'b0;
      end
      if (read_valid) begin
        read_cycle[read_half] <= cycle;
        read_unused[read_half] <= 1'b1;
      end
      if (backward && flit_column && !first_flit) begin
        read_unused[position[4]] <= 1'b0;
      end
    end
  end

  int     loads = 0;
  int     writes = 0;
  int     reads = 0;
  int     starts = 0;
  longint write_slack = 1000000;
  longint read_slack = 1000000;

  always_ff @(posedge clk) begin
    if (armed && !rst) begin
      loads <= loads + int'(load_valid);
      starts <= starts + int'(start);
      if (half_reused) begin
        writes <= writes + 1;
        if (write_granted[position[4]] && cycle - write_grant_cycle[position[4]] < write_slack) begin
          write_slack <= cycle - write_grant_cycle[position[4]];
        end
      end
      if (read_needed) begin
        reads <= reads + 1;
        if (cycle - read_cycle[position[4]] < read_slack) begin
          read_slack <= cycle - read_cycle[position[4]];
        end
      end
    end
  end

  final begin
    $display("ASSERTED srl_spacing %0d", loads);
    $display("ASSERTED shift_write_slack %0d least %0d", writes, write_slack);
    $display("ASSERTED shift_read_slack %0d least %0d", reads, read_slack);
    $display("ASSERTED shift_write_done %0d", starts);
  end

  always_ff @(posedge clk) begin
    if (armed && !rst) begin
      assert (!(load_valid && load_before))
        else $error("CHECKS srl_ writes in two cycles in a row");
      if (half_reused) begin
        assert (write_granted[position[4]] && cycle - write_grant_cycle[position[4]] >= MARGIN)
          else $error("CHECKS shift word of half %0d written %0d cycles before its half is reused", position[4],
                      write_granted[position[4]] ? cycle - write_grant_cycle[position[4]] : -1);
      end
      if (read_needed) begin
        assert (cycle - read_cycle[position[4]] >= MARGIN)
          else $error("CHECKS shift word of half %0d read %0d cycles before its first column",
                      position[4], cycle - read_cycle[position[4]]);
      end
      if (start) begin
        assert (!write_request || write_grant)
          else $error("CHECKS shift write still waiting at a pass start");
      end
    end
  end

endmodule

// Packer: when a restart lets the packer go, the written toggle equals the acceptance
// toggle on both sides of its synchronizer
module ccs_restart_checks (
  input logic clk,
  input logic both_reset,
  input logic restarting,
  input logic sent_toggle,
  input logic accepted_core,
  input logic accepted_result
);

  logic armed = 1'b0;
  logic restarting_before = 1'b0;
  int   releases = 0;

  always_ff @(posedge clk) begin
    restarting_before <= restarting;
    if (both_reset) begin
      armed <= 1'b1;
    end
    if (armed && restarting_before && !restarting) begin
      releases <= releases + 1;
      assert (sent_toggle == accepted_core && accepted_core == accepted_result)
        else $error("CHECKS restart ends with written toggle %b and acceptance toggle %b, %b in res_clk",
                    sent_toggle, accepted_core, accepted_result);
    end
  end

  final begin
    $display("ASSERTED restart_toggles_equal %0d", releases);
  end

endmodule

bind ccs_edit_selector ccs_walker_checks u_walker_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .walker_active (walker_active),
  .walker_length (walker_length),
  .length_load   ((state == IDLE && quality_start) || state == COUNT_START || state == SINGLE_START),
  .live_mode     (mode == MODE_LIVE),
  .tag_valid     (tag_valid[1]),
  .walk_valid    (walk_valid)
);

bind ccs_template_sequencer ccs_ring_checks u_ring_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .up    ({g_ring[1].up, g_ring[0].up}),
  .down  ({g_ring[1].down, g_ring[0].down})
);

bind ccs_pass_control ccs_entry_delay_checks #(.STAGES(BACKWARD_ENTRY_DELAY)) u_entry_delay_checks (
  .clk   (clk),
  .rst   (rst),
  .stage (delayed)
);

bind ccs_aligner ccs_store_only_checks u_store_only_checks (
  .band_clk          (band_clk),
  .core_clk          (core_clk),
  .rst               (rst),
  .scorer_enable     (scorer_enable),
  .precompute_active (u_band_array.g_pair[3].u_pair.precompute_active),
  .precompute_cell   (u_band_array.g_pair[3].u_pair.precompute_cell),
  .store_only        (u_band_array.g_pair[3].u_pair.column.store_only),
  .compute_write     (u_band_array.g_pair[3].u_pair.compute_write),
  .compute_cell      (u_band_array.g_pair[3].u_pair.compute_cell),
  .compute_in_range  (u_band_array.g_pair[3].u_pair.compute_in_range),
  .score             (u_band_array.g_pair[3].u_pair.score)
);

bind ccs_aligner ccs_store_only_row_checks u_store_only_row_checks (
  .band_clk          (band_clk),
  .core_clk          (core_clk),
  .rst               (rst),
  .precompute_strobe (u_band_array.g_pair[0].u_pair.precompute_strobe),
  .store_only        (u_band_array.g_pair[0].u_pair.column.store_only),
  .source_in_range   ({u_band_array.g_pair[0].u_pair.row_source[1].in_range,
                       u_band_array.g_pair[0].u_pair.row_source[0].in_range})
);

bind ccs_aligner ccs_shift_slack_checks u_shift_slack_checks (
  .clk           (core_clk),
  .rst           (rst),
  .load_valid    (u_subread_buffer.load_valid),
  .start         (start),
  .backward      (backward),
  .flit_column   (u_pass_control.flit_column),
  .first_flit    (u_pass_control.first_flit),
  .position      (u_pass_control.position),
  .write_request (u_pass_control.shift_write_request),
  .write_grant   (u_pass_control.shift_write_grant),
  .read_valid    (u_pass_control.shift_read_valid),
  .read_half     (u_pass_control.read_half)
);

bind ccs_engine ccs_restart_checks u_restart_checks (
  .clk             (core_clk),
  .both_reset      (u_packer.both_reset),
  .restarting      (u_packer.restarting),
  .sent_toggle     (u_packer.sent_toggle),
  .accepted_core   (accepted_toggle_core),
  .accepted_result (accepted_toggle)
);
