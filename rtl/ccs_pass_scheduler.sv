// Pass scheduler. Takes the records of the window store in order, hands reports to the
// packer and polishes windows: it loads the template and the first slot's subreads, runs
// every round as slots of four passes with the partitions in lockstep, and posts the
// finished window. A slot's subreads are streamed into one buffer half while the slot
// before it runs in the other.
module ccs_pass_scheduler (
  input  logic              clk,
  input  logic              rst_n,

  output logic [9:0]        store_tail,
  input  logic [9:0]        store_committed,
  output logic              store_request,
  output logic [8:0]        store_line,
  input  logic              store_grant,
  input  logic              store_valid,
  input  logic [127:0]      store_data,
  output logic              engine_idle,

  output logic              load_start,
  output logic              load_register,
  output logic [8:0]        load_line,
  output logic [8:0]        load_length,
  input  logic              load_busy,
  output logic              pass_start,
  output logic              pass_backward,
  output logic              pass_register,
  output logic [8:0]        pass_length,
  output logic [7:0]        pass_span,

  output logic              stream_start,
  output logic [2:0]        stream_slot,
  output logic              stream_half,
  output logic [8:0]        stream_first_line,
  output logic [4:0]        stream_passes,
  output logic [191:0]      length_last,
  input  logic              stream_busy,

  output logic              combine_active,
  output logic              combine_first,
  output logic              combine_last,
  output logic [3:0]        combine_mask,

  output logic              select_arm,
  output logic              select_register,
  output logic [8:0]        select_length,
  output logic              select_final,
  output logic              select_first,
  output logic              select_single,
  input  logic              select_done,
  input  logic              select_any,
  input  logic              select_reverted,
  input  logic [8:0]        select_new_length,
  input  logic              select_capped,

  output logic              descriptor_valid,
  output logic              descriptor_report,
  output logic [15:0]       descriptor_id,
  output logic [8:0]        descriptor_length,
  output logic [3:0]        descriptor_rounds,
  output logic [3:0]        descriptor_status,
  output logic              descriptor_capped,
  output logic              descriptor_limit,
  output logic              descriptor_register,
  input  logic              descriptor_take,
  input  logic              packer_holding,

  output logic [3:0]        ctl_start,
  output logic [3:0]        ctl_dir,
  output logic [3:0]        ctl_active,
  output logic [3:0]        ctl_half,
  output logic [3:0][7:0]   ctl_tlen,
  output logic [3:0][7:0]   ctl_slen,
  output logic [3:0][7:0]   ctl_span,
  input  logic [3:0]        ctl_done
);

  typedef enum logic [3:0] {
    IDLE,
    READ_HEADER,
    CHECK,
    REPORT,
    LOADING,
    PREPARE,
    FORWARD_WAIT,
    BACKWARD_WAIT,
    SELECT_WAIT,
    POST
  } state_t;

  state_t      state;

  // Window context
  logic [15:0] window_id;
  logic [3:0]  round_limit;
  logic [8:0]  record_lines;
  logic [4:0]  passes;
  logic [8:0]  original_length;
  logic [2:0]  slots;
  logic [3:0]  round;
  logic [8:0]  template_length;
  logic        current;
  logic        finished_register;
  logic        capped;
  logic [2:0]  slot;
  logic [1:0]  half_loaded;
  logic [1:0][2:0] half_slot;
  logic        run_half;
  logic [1:0]  header_requests;
  logic [1:0]  header_responses;
  logic [63:0] header_flit;
  logic        select_seen;

  // Partition done flags
  logic [3:0]  done_pin;
  logic [3:0]  done_seen;
  logic        all_done;

  always_ff @(posedge clk) begin
    done_pin <= ctl_done;
  end

  assign all_done = ((done_seen | done_pin) == 4'hf);

  // Slot of passes
  logic [3:0]       slot_mask;
  logic [3:0][7:0]  slot_length_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [4:0] pass;
      pass = {slot, 2'(p)};
      slot_mask[p] = (pass < passes);
      slot_length_last[p] = slot_mask[p] ? length_last[8 * pass +: 8] : 8'd0;
    end
  end

  // Span: |L - T| for each pass, then the largest, in two registered steps. The steps
  // run every cycle, and during a backward pass they work on the slot after it, so that
  // slot can start as soon as the pass ends.
  logic [2:0]       span_slot;
  logic [3:0][7:0]  slot_distance;
  logic [7:0]       largest;
  logic [7:0]       span;
  logic             span_settled;
  logic             span_ready;

  logic [8:0]       span_length;

  assign span_slot = (state == BACKWARD_WAIT) ? slot + 3'd1 : ((state == SELECT_WAIT) ? 3'd0 : slot);
  assign span_length = (state == SELECT_WAIT) ? select_new_length : template_length;

  always_comb begin
    largest = 8'd0;
    for (int p = 0; p < 4; p++) begin
      if (slot_distance[p] > largest) begin
        largest = slot_distance[p];
      end
    end
  end

  logic [2:0] span_slot_last;
  logic [8:0] span_length_last;

  always_ff @(posedge clk) begin
    span_slot_last <= span_slot;
    span_length_last <= span_length;
    if (span_slot != span_slot_last || span_length != span_length_last) begin
      span_settled <= 1'b0;
    end else begin
      span_settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [4:0] pass;
      logic [8:0] read_length;
      pass = {span_slot, 2'(p)};
      read_length = {1'b0, length_last[8 * pass +: 8]} + 9'd1;
      if (pass >= passes) begin
        slot_distance[p] <= 8'd0;
      end else if (read_length > span_length) begin
        slot_distance[p] <= 8'(read_length - span_length);
      end else begin
        slot_distance[p] <= 8'(span_length - read_length);
      end
    end
    span <= largest;
  end

  // Bank lock: the packer reads the banks of the last window until its output is done
  logic bank_locked;

  assign bank_locked = (descriptor_valid && !descriptor_report) || packer_holding;

  // Next slot to prefetch
  logic       next_wanted;
  logic [2:0] next_slot;

  always_comb begin
    next_wanted = 1'b1;
    next_slot = slot + 3'd1;
    if (slot + 3'd1 == slots) begin
      next_slot = 3'd0;
      next_wanted = (round != round_limit);
    end
  end

  // The span is good once its inputs have held for two cycles
  assign span_ready = span_settled && (span_slot == span_slot_last) && (span_length == span_length_last);

  // Slot launches
  logic prepare_ready;
  logic launch_forward;
  logic launch_backward;

  assign prepare_ready = (state == PREPARE) && !stream_start && !stream_busy
                         && ((half_loaded[0] && half_slot[0] == slot) || (half_loaded[1] && half_slot[1] == slot));
  assign launch_forward = prepare_ready && span_ready;

  logic forward_half;

  assign forward_half = !(half_loaded[0] && half_slot[0] == slot);
  assign launch_backward = (state == FORWARD_WAIT) && all_done && !(round == 4'd1 && slot == 3'd0 && bank_locked);

  assign store_request = (state == READ_HEADER) && (header_requests != 2'd2);
  assign store_line = store_tail[8:0] + {8'd0, header_requests[0]};
  assign engine_idle = (state == IDLE) && (store_tail == store_committed);
  assign load_line = store_tail[8:0] + 9'd2;
  assign load_length = original_length;
  assign stream_first_line = store_tail[8:0] + 9'd2 + {4'd0, original_length[8:4]} + {8'd0, original_length[3:0] != 4'd0};
  assign stream_passes = passes;
  assign pass_length = template_length;
  assign pass_span = span;
  assign pass_register = current;
  assign select_register = current;
  assign select_length = template_length;
  assign select_final = (round == round_limit);
  assign select_first = (round == 4'd1);
  assign select_single = (round + 4'd1 == round_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      store_tail <= 10'd0;
      finished_register <= 1'b0;
      descriptor_valid <= 1'b0;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      stream_start <= 1'b0;
      select_arm <= 1'b0;
      combine_active <= 1'b0;
      ctl_start <= 4'd0;
      done_seen <= 4'd0;
      half_loaded <= 2'd0;
      select_seen <= 1'b0;
    end else begin
      load_start <= 1'b0;
      pass_start <= 1'b0;
      stream_start <= 1'b0;
      select_arm <= 1'b0;
      ctl_start <= 4'd0;
      done_seen <= done_seen | done_pin;
      if (select_done) begin
        select_seen <= 1'b1;
      end
      if (descriptor_take) begin
        descriptor_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (store_tail != store_committed) begin
            header_requests <= 2'd0;
            header_responses <= 2'd0;
            state <= READ_HEADER;
          end
        end

        // Line 0 holds the header flit and the lengths of passes 1 to 8, line 1 the rest
        READ_HEADER: begin
          if (store_request && store_grant) begin
            header_requests <= header_requests + 2'd1;
          end
          if (store_valid) begin
            header_responses <= header_responses + 2'd1;
            if (header_responses == 2'd0) begin
              header_flit <= store_data[63:0];
              length_last[63:0] <= store_data[127:64];
            end else begin
              length_last[191:64] <= store_data;
              state <= CHECK;
            end
          end
        end

        CHECK: begin
          window_id <= header_flit[15:0];
          round_limit <= header_flit[59:56];
          record_lines <= header_flit[52:44];
          passes <= header_flit[40:36];
          original_length <= {1'b0, header_flit[31:24]} + 9'd1;
          template_length <= {1'b0, header_flit[31:24]} + 9'd1;
          slots <= header_flit[40:38] + {2'd0, header_flit[37:36] != 2'd0};
          round <= 4'd1;
          capped <= 1'b0;
          current <= !finished_register;
          if (header_flit[35:32] != 4'd0) begin
            state <= REPORT;
          end else if (!stream_busy) begin
            load_start <= 1'b1;
            load_register <= !finished_register;
            stream_start <= 1'b1;
            stream_slot <= 3'd0;
            stream_half <= 1'b0;
            half_loaded <= 2'b01;
            half_slot[0] <= 3'd0;
            run_half <= 1'b1;
            state <= LOADING;
          end
        end

        REPORT: begin
          if (!descriptor_valid) begin
            descriptor_valid <= 1'b1;
            descriptor_report <= 1'b1;
            descriptor_id <= window_id;
            descriptor_length <= 9'd0;
            descriptor_rounds <= 4'd0;
            descriptor_status <= header_flit[35:32];
            descriptor_capped <= 1'b0;
            descriptor_limit <= 1'b0;
            store_tail <= store_tail + 10'd1;
            state <= IDLE;
          end
        end

        LOADING: begin
          if (!load_start && !load_busy && !stream_busy) begin
            slot <= 3'd0;
            state <= PREPARE;
          end
        end

        // Wait for the slot's subreads, loading them now if no half holds them, and
        // start the forward pass once they and the span are ready
        PREPARE: begin
          if (!stream_start && !stream_busy) begin
            if (half_loaded[0] && half_slot[0] == slot) begin
              run_half <= 1'b0;
            end else if (half_loaded[1] && half_slot[1] == slot) begin
              run_half <= 1'b1;
            end else begin
              stream_start <= 1'b1;
              stream_slot <= slot;
              stream_half <= !run_half;
              half_loaded[!run_half] <= 1'b1;
              half_slot[!run_half] <= slot;
            end
          end
          if (launch_forward) begin
            pass_start <= 1'b1;
            pass_backward <= 1'b0;
            done_seen <= 4'd0;
            for (int p = 0; p < 4; p++) begin
              ctl_start[p] <= 1'b1;
              ctl_dir[p] <= 1'b0;
              ctl_active[p] <= slot_mask[p];
              ctl_half[p] <= forward_half;
              ctl_tlen[p] <= 8'(template_length - 9'd1);
              ctl_slen[p] <= slot_length_last[p];
              ctl_span[p] <= span;
            end
            run_half <= forward_half;
            if (next_wanted && !(half_loaded[!forward_half] && half_slot[!forward_half] == next_slot)) begin
              stream_start <= 1'b1;
              stream_slot <= next_slot;
              stream_half <= !forward_half;
              half_loaded[!forward_half] <= 1'b1;
              half_slot[!forward_half] <= next_slot;
            end
            state <= FORWARD_WAIT;
          end
        end

        FORWARD_WAIT: begin
          if (launch_backward) begin
            pass_start <= 1'b1;
            pass_backward <= 1'b1;
            done_seen <= 4'd0;
            ctl_start <= 4'hf;
            ctl_dir <= 4'hf;
            combine_active <= 1'b1;
            combine_first <= (slot == 3'd0);
            combine_last <= (slot + 3'd1 == slots);
            combine_mask <= slot_mask;
            select_arm <= (slot + 3'd1 == slots);
            select_seen <= 1'b0;
            state <= BACKWARD_WAIT;
          end
        end

        BACKWARD_WAIT: begin
          if (all_done) begin
            combine_active <= 1'b0;
            if (slot + 3'd1 == slots) begin
              state <= SELECT_WAIT;
            end else begin
              slot <= slot + 3'd1;
              state <= PREPARE;
            end
          end
        end

        SELECT_WAIT: begin
          if (select_seen || select_done) begin
            capped <= capped || select_capped;
            if (select_any && round != round_limit) begin
              current <= current ^ !select_reverted;
              template_length <= select_new_length;
              round <= round + 4'd1;
              slot <= 3'd0;
              state <= PREPARE;
            end else begin
              state <= POST;
            end
          end
        end

        POST: begin
          if (!descriptor_valid) begin
            descriptor_valid <= 1'b1;
            descriptor_report <= 1'b0;
            descriptor_id <= window_id;
            descriptor_length <= template_length;
            descriptor_rounds <= round;
            descriptor_status <= 4'd0;
            descriptor_capped <= capped;
            descriptor_limit <= (round == round_limit);
            descriptor_register <= current;
            finished_register <= current;
            half_loaded <= 2'd0;
            store_tail <= store_tail + {1'b0, record_lines};
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
