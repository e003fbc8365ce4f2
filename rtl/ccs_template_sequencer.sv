// Template sequencer. Two template registers of 256 bases turn like shift rings, so
// every reader works at fixed taps: position 0 holds the base of the current column and
// position 1 its successor. A forward pass turns the ring down one base a column and a
// backward pass turns it up, so the ring rests at t[1] between passes. New templates are
// pushed in at position 0 from their last base to their first, by the loader from the
// window store or by the edit selector. Column flits leave on tpl_ with the slot's shift
// opportunities.
module ccs_template_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load_start,
  input  logic             load_register,
  input  logic [8:0]       load_line,
  input  logic [8:0]       load_length,
  output logic             load_busy,
  output logic             store_request,
  output logic [8:0]       store_line,
  input  logic             store_grant,
  input  logic             store_valid,
  input  logic [127:0]     store_data,

  input  logic             pass_start,
  input  logic             pass_backward,
  input  logic             pass_register,
  input  logic [8:0]       pass_length,
  input  logic [7:0]       pass_span,
  output logic             pass_busy,
  output logic             rotate_event,

  output logic [3:0]       tpl_valid,
  output logic [3:0][1:0]  tpl_base,
  output logic [3:0][1:0]  tpl_next,
  output logic [3:0]       tpl_shift,
  output logic [3:0]       tpl_last,

  input  logic             walk_rotate,
  input  logic             walk_register,
  input  logic             walk_up,
  input  logic             push,
  input  logic             push_register,
  input  logic [1:0]       push_base,
  input  logic             tap_register,
  input  logic [5:0]       tap_distance,
  output logic [1:0]       tap_base
);

  logic [1:0] ring [2][256];

  // Pass
  logic       pass_active;
  logic       backward;
  logic       pass_ring;
  logic [8:0] column;
  logic [8:0] length;
  logic [8:0] span;
  logic       span_covers;
  logic [8:0] remainder;
  logic [1:0] countdown;
  logic       emit;
  logic       opportunity;
  logic [9:0] remainder_up;
  logic [9:0] remainder_next;
  logic       stretched;
  logic [1:0] column_base;
  logic [1:0] column_next;
  logic       pass_up;
  logic       pass_down;

  assign pass_busy = pass_active;
  assign emit = pass_active && (countdown == 2'd0);
  assign column_base = ring[pass_ring][0];
  assign column_next = (column == length) ? ring[pass_ring][0] : ring[pass_ring][1];

  // Column j has an opportunity when floor(j s / T) steps. The remainder of j s / T is
  // kept going up and recovered going down, where it starts again from 0 at column T.
  assign remainder_up = {1'b0, remainder} + {1'b0, span};
  always_comb begin
    if (!backward) begin
      opportunity = span_covers || (remainder_up >= {1'b0, length});
      remainder_next = opportunity ? remainder_up - {1'b0, length} : remainder_up;
    end else begin
      opportunity = span_covers || (remainder < span);
      remainder_next = opportunity ? {1'b0, remainder} + {1'b0, length} - {1'b0, span}
                                   : {1'b0, remainder} - {1'b0, span};
    end
  end

  assign pass_down = emit && !backward && (column != length);
  assign pass_up = emit && backward && (column > 9'd1);
  assign rotate_event = pass_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      tpl_valid <= 4'd0;
      tpl_shift <= 4'd0;
      tpl_last <= 4'd0;
    end else begin
      tpl_valid <= 4'd0;
      tpl_shift <= 4'd0;
      tpl_last <= 4'd0;
      if (pass_start) begin
        pass_active <= 1'b1;
        backward <= pass_backward;
        pass_ring <= pass_register;
        length <= pass_length;
        span <= {1'b0, pass_span};
        span_covers <= ({1'b0, pass_span} >= pass_length);
        remainder <= 9'd0;
        countdown <= 2'd0;
        stretched <= 1'b1;
        column <= pass_backward ? pass_length : 9'd1;
      end else if (pass_active) begin
        // Going forward, the gap before a column with an opportunity gets one more
        // cycle, decided from the remainder in the cycle after the flit before it.
        if (countdown != 2'd0) begin
          if (countdown == 2'd1 && !backward && opportunity && !stretched) begin
            stretched <= 1'b1;
          end else begin
            countdown <= countdown - 2'd1;
          end
        end else if (!backward) begin
          tpl_valid <= 4'hf;
          tpl_base <= {4{column_base}};
          tpl_next <= {4{column_next}};
          tpl_shift <= {4{opportunity}};
          tpl_last <= {4{column == length}};
          remainder <= remainder_next[8:0];
          column <= column + 9'd1;
          countdown <= 2'd1;
          stretched <= 1'b0;
          if (column == length) begin
            pass_active <= 1'b0;
          end
        end else if (column != 9'd0) begin
          tpl_valid <= 4'hf;
          tpl_base <= {4{column_base}};
          tpl_next <= {4{column_next}};
          tpl_shift <= {4{opportunity}};
          tpl_last <= 4'd0;
          remainder <= remainder_next[8:0];
          column <= column - 9'd1;
          countdown <= opportunity ? 2'd2 : 2'd1;
        end else begin
          tpl_valid <= 4'hf;
          tpl_base <= 8'd0;
          tpl_next <= 8'd0;
          tpl_shift <= 4'd0;
          tpl_last <= 4'hf;
          pass_active <= 1'b0;
        end
      end
    end
  end

  // Loader
  // Lines are read from the last template line down and their bases pushed from the
  // highest position, so the ring ends with t[1] at position 0.
  logic        load_active;
  logic        load_ring;
  logic [8:0]  load_next_line;
  logic [4:0]  load_lines_left;
  logic        load_first;
  logic [4:0]  load_first_count;
  logic        load_outstanding;
  logic [31:0] load_current;
  logic [4:0]  load_current_count;
  logic [31:0] load_pending;
  logic [4:0]  load_pending_count;
  logic        load_pending_valid;
  logic        load_push;
  logic [1:0]  load_push_base;
  logic [31:0] line_bases;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      line_bases[2 * k +: 2] = store_data[8 * k +: 2];
    end
  end

  assign store_request = load_active && (load_lines_left != 5'd0) && !load_outstanding && !load_pending_valid;
  assign store_line = load_next_line;
  assign load_push = load_active && (load_current_count != 5'd0);
  assign load_push_base = load_current[2 * (load_current_count - 5'd1) +: 2];
  assign load_busy = load_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_outstanding <= 1'b0;
      load_pending_valid <= 1'b0;
      load_current_count <= 5'd0;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_ring <= load_register;
      load_next_line <= load_line + {4'd0, load_length[8:4]} - {8'd0, load_length[3:0] == 4'd0};
      load_lines_left <= load_length[8:4] + {4'd0, load_length[3:0] != 4'd0};
      load_first <= 1'b1;
      load_first_count <= (load_length[3:0] == 4'd0) ? 5'd16 : {1'b0, load_length[3:0]};
      load_outstanding <= 1'b0;
      load_pending_valid <= 1'b0;
      load_current_count <= 5'd0;
    end else if (load_active) begin
      if (store_request && store_grant) begin
        load_outstanding <= 1'b1;
        load_next_line <= load_next_line - 9'd1;
        load_lines_left <= load_lines_left - 5'd1;
      end
      if (store_valid) begin
        load_outstanding <= 1'b0;
        load_pending <= line_bases;
        load_pending_count <= load_first ? load_first_count : 5'd16;
        load_pending_valid <= 1'b1;
        load_first <= 1'b0;
      end
      if (load_current_count > 5'd1) begin
        load_current_count <= load_current_count - 5'd1;
      end else if (load_pending_valid) begin
        load_current <= load_pending;
        load_current_count <= load_pending_count;
        load_pending_valid <= 1'b0;
      end else begin
        load_current_count <= 5'd0;
        if (load_lines_left == 5'd0 && !load_outstanding && !store_valid) begin
          load_active <= 1'b0;
        end
      end
    end
  end

  // Rings
  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic       up;
    logic       down;
    logic       insert;
    logic [1:0] insert_base;

    assign insert = (load_push && load_ring == r[0]) || (push && push_register == r[0]);
    assign insert_base = (load_push && load_ring == r[0]) ? load_push_base : push_base;
    assign up = insert || (pass_up && pass_ring == r[0]) || (walk_rotate && walk_up && walk_register == r[0]);
    assign down = (pass_down && pass_ring == r[0]) || (walk_rotate && !walk_up && walk_register == r[0]);

    always_ff @(posedge clk) begin
      if (up) begin
        ring[r][0] <= insert ? insert_base : ring[r][255];
        for (int k = 1; k < 256; k++) begin
          ring[r][k] <= ring[r][k - 1];
        end
      end else if (down) begin
        ring[r][255] <= ring[r][0];
        for (int k = 0; k < 255; k++) begin
          ring[r][k] <= ring[r][k + 1];
        end
      end
    end
  end

  // Selector tap
  assign tap_base = ring[tap_register][{2'd0, tap_distance}];

endmodule
