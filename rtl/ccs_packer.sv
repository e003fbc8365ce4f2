// Packer. Turns each finished window into a header beat and its bases and qualities,
// eight to a beat, and each report into a header beat alone. A window's output starts
// only after the last beat of the one before was accepted at the pins, which the result
// side signals with a toggle. The toggles, the flag of a window taken for output and its
// identifier survive either reset alone, so the window that a reset cuts off is closed
// with an aborted report once that reset ends. A core_clk edge that finds both resets
// asserted restarts the packer as at power-up, and the result side follows that one
// decision rather than making its own.
module ccs_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_rst_n,
  input  logic         test_mode,

  input  logic         descriptor_valid,
  input  logic         descriptor_report,
  input  logic [15:0]  descriptor_id,
  input  logic [8:0]   descriptor_length,
  input  logic [3:0]   descriptor_rounds,
  input  logic [3:0]   descriptor_status,
  input  logic         descriptor_capped,
  input  logic         descriptor_limit,
  input  logic         descriptor_register,
  output logic         descriptor_take,
  output logic         holding,

  output logic         quality_start,
  output logic         quality_register,
  output logic [8:0]   quality_length,
  output logic         quality_request,
  output logic [3:0]   quality_count,
  output logic         quality_cancel,
  input  logic         quality_valid,
  input  logic [7:0]   quality_byte,

  output logic         fifo_write,
  output logic [72:0]  fifo_data,
  input  logic [1:0]   fifo_level,
  input  logic         accepted_toggle,
  output logic         restarting
);

  localparam logic [3:0] STATUS_ABORTED = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    DATA
  } state_t;

  state_t      state;
  logic        packer_rst_n;
  logic        both_reset;
  logic        sent_toggle;
  logic        writing;
  logic [15:0] open_id;
  logic        abort_request;
  logic        previous_accepted;

  // A restart holds the packer until both resets have ended. Each reset lasts at least 16
  // cycles, so the later one holds it long enough for the result side to clear the
  // acceptance toggle on restarting and for the cleared value to come back through the
  // toggle's synchronizer, about seven cycles. The written toggle copies the acceptance
  // toggle in every held cycle.
  assign packer_rst_n = rst_n && result_rst_n && !restarting;
  assign both_reset = !rst_n && !result_rst_n;
  assign previous_accepted = (sent_toggle == accepted_toggle);

  // Clock gate
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = !packer_rst_n || (state != IDLE) || descriptor_valid || abort_request;

  ccs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Window fields
  logic [15:0] window_id;
  logic [8:0]  window_length;
  logic [3:0]  window_rounds;
  logic        window_capped;
  logic        window_limit;
  logic [8:0]  issue_left;
  logic [8:0]  bytes_left;
  logic [1:0]  outstanding;
  logic [2:0]  byte_index;
  logic [63:0] beat;
  logic        space;

  function automatic logic [63:0] header_word(logic [15:0] id, logic [8:0] length, logic [3:0] rounds,
                                              logic [3:0] status, logic capped, logic limit);
    return {26'd0, limit, capped, status, 3'd0, rounds, length, id};
  endfunction

  assign space = ({1'b0, fifo_level} + {1'b0, outstanding}) < 3'd2;

  // Beats
  logic        write_abort;
  logic        write_report;
  logic        write_header;
  logic        beat_complete;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;

  // Nothing moves while either reset holds the packer
  assign write_abort = packer_rst_n && (state == IDLE) && abort_request && space;
  assign write_report = packer_rst_n && (state == IDLE) && !abort_request && descriptor_valid && descriptor_report
                        && previous_accepted && space;
  assign write_header = packer_rst_n && (state == HEADER) && space;
  assign descriptor_take = packer_rst_n && (state == IDLE) && !abort_request && descriptor_valid
                           && previous_accepted && (!descriptor_report || space);
  assign beat_last = (bytes_left <= 9'd8);
  assign beat_complete = packer_rst_n && (state == DATA) && quality_valid
                         && ({6'd0, byte_index} + 9'd1 == (beat_last ? bytes_left : 9'd8));

  always_comb begin
    // Byte by byte, since Yosys lost the variable part-select write
    for (int lane = 0; lane < 8; lane++) begin
      beat_data[8 * lane +: 8] = (byte_index == 3'(lane)) ? quality_byte : beat[8 * lane +: 8];
    end
    beat_keep = beat_last ? 8'((9'd1 << bytes_left) - 9'd1) : 8'hff;
  end

  always_comb begin
    fifo_write = write_abort || write_report || write_header || beat_complete;
    if (write_abort) begin
      fifo_data = {1'b1, 8'hff, header_word(open_id, 9'd0, 4'd0, STATUS_ABORTED, 1'b0, 1'b0)};
    end else if (write_report) begin
      fifo_data = {1'b1, 8'hff, header_word(descriptor_id, 9'd0, 4'd0, descriptor_status, 1'b0, 1'b0)};
    end else if (write_header) begin
      fifo_data = {1'b0, 8'hff, header_word(window_id, window_length, window_rounds, 4'd0,
                                            window_capped, window_limit)};
    end else begin
      fifo_data = {beat_last, beat_keep, beat_data};
    end
  end

  // Quality walk requests, one beat of positions each
  assign quality_cancel = !packer_rst_n;
  assign quality_request = packer_rst_n && (state == DATA) && (issue_left != 9'd0) && space;
  assign quality_count = (issue_left > 9'd8) ? 4'd8 : issue_left[3:0];
  assign quality_length = window_length;
  assign holding = (state != IDLE);

  always_ff @(posedge gated_clk) begin
    quality_start <= 1'b0;
    if (!packer_rst_n) begin
      state <= IDLE;
      outstanding <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (descriptor_take && !descriptor_report) begin
            window_id <= descriptor_id;
            window_length <= descriptor_length;
            window_rounds <= descriptor_rounds;
            window_capped <= descriptor_capped;
            window_limit <= descriptor_limit;
            quality_register <= descriptor_register;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (write_header) begin
            quality_start <= 1'b1;
            issue_left <= window_length;
            bytes_left <= window_length;
            outstanding <= 2'd0;
            byte_index <= 3'd0;
            beat <= 64'd0;
            state <= DATA;
          end
        end

        DATA: begin
          if (quality_request) begin
            issue_left <= issue_left - {5'd0, quality_count};
          end
          outstanding <= outstanding + {1'b0, quality_request} - {1'b0, beat_complete};
          if (quality_valid) begin
            byte_index <= byte_index + 3'd1;
            beat <= beat_data;
          end
          if (beat_complete) begin
            byte_index <= 3'd0;
            beat <= 64'd0;
            bytes_left <= beat_last ? 9'd0 : bytes_left - 9'd8;
            if (beat_last) begin
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Restart after both resets
  always_ff @(posedge gated_clk) begin
    if (both_reset) begin
      restarting <= 1'b1;
    end else if (rst_n && result_rst_n) begin
      restarting <= 1'b0;
    end
  end

  // Output tracking, kept across a reset of either domain alone
  always_ff @(posedge gated_clk) begin
    if (restarting) begin
      writing <= 1'b0;
      abort_request <= 1'b0;
      sent_toggle <= accepted_toggle;
    end else if (!result_rst_n) begin
      abort_request <= writing || !previous_accepted;
    end else if (!rst_n) begin
      abort_request <= abort_request || writing;
    end else begin
      if (write_abort) begin
        writing <= 1'b0;
        abort_request <= 1'b0;
        sent_toggle <= !accepted_toggle;
      end
      if (write_report) begin
        open_id <= descriptor_id;
        sent_toggle <= !sent_toggle;
      end
      // The scheduler lets go of a window when the packer takes it, so from then on the
      // window is open and a reset must close it with a report
      if (descriptor_take && !descriptor_report) begin
        open_id <= descriptor_id;
        writing <= 1'b1;
      end
      if (beat_complete && beat_last) begin
        writing <= 1'b0;
        sent_toggle <= !sent_toggle;
      end
    end
  end

endmodule
