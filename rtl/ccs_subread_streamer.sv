// Subread streamer. Copies the subreads of one slot from the window store into one half
// of each active partition's subread buffer over srl_, a line of 16 bytes as two words.
// The scheduler starts it for the next slot while the current slot runs in the other half.
// Words go out at most every other cycle, because the partition's buffer port also feeds
// the running pass and gives srl_ writes priority.
module ccs_subread_streamer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [2:0]        slot,
  input  logic              half,
  input  logic [8:0]        first_line,
  input  logic [4:0]        passes,
  input  logic [191:0]      length_last,
  output logic              busy,
  output logic              store_request,
  output logic [8:0]        store_line,
  input  logic              store_grant,
  input  logic              store_valid,
  input  logic [127:0]      store_data,
  output logic [3:0]        srl_valid,
  output logic [3:0][6:0]   srl_addr,
  output logic [3:0][63:0]  srl_data
);

  typedef enum logic [1:0] {
    IDLE,
    SEEK,
    NEXT_PASS,
    STREAM
  } state_t;

  state_t      state;
  logic        target_half;
  logic [4:0]  pass_count;
  logic [4:0]  pass_index;
  logic [4:0]  seek_end;
  logic [1:0]  partition;
  logic [8:0]  line;
  logic [4:0]  lines_left;
  logic        outstanding;
  logic        upper_wait;
  logic        upper_pending;
  logic [63:0] upper_word;
  logic [4:0]  word;
  logic [4:0]  pass_lines;

  assign busy = (state != IDLE);
  assign pass_lines = {1'b0, length_last[8 * pass_index + 4 +: 4]} + 5'd1;
  assign store_request = (state == STREAM) && (lines_left != 5'd0) && !outstanding && !upper_wait && !store_valid;
  assign store_line = line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      srl_valid <= 4'd0;
      outstanding <= 1'b0;
      upper_wait <= 1'b0;
      upper_pending <= 1'b0;
    end else begin
      srl_valid <= 4'd0;
      case (state)
        IDLE: begin
          if (start) begin
            target_half <= half;
            pass_count <= passes;
            pass_index <= 5'd0;
            seek_end <= {slot, 2'd0};
            line <= first_line;
            partition <= 2'd0;
            if (slot == 3'd0) begin
              state <= NEXT_PASS;
            end else begin
              state <= SEEK;
            end
          end
        end

        // Skip the subreads of the earlier slots
        SEEK: begin
          line <= line + {4'd0, pass_lines};
          pass_index <= pass_index + 5'd1;
          if (pass_index + 5'd1 == seek_end) begin
            state <= NEXT_PASS;
          end
        end

        NEXT_PASS: begin
          if (pass_index >= pass_count) begin
            state <= IDLE;
          end else begin
            lines_left <= pass_lines;
            word <= 5'd0;
            state <= STREAM;
          end
        end

        STREAM: begin
          if (store_request && store_grant) begin
            line <= line + 9'd1;
            lines_left <= lines_left - 5'd1;
          end
          outstanding <= (store_request && store_grant) || (outstanding && !store_valid);
          upper_wait <= store_valid;
          upper_pending <= upper_wait;
          if (store_valid) begin
            srl_valid[partition] <= 1'b1;
            upper_word <= store_data[127:64];
          end else if (upper_pending) begin
            srl_valid[partition] <= 1'b1;
            word <= word + 5'd2;
          end
          for (int p = 0; p < 4; p++) begin
            srl_addr[p] <= {target_half, 1'b0, word[4:1], upper_pending};
            srl_data[p] <= upper_pending ? upper_word : store_data[63:0];
          end
          if (lines_left == 5'd0 && !outstanding && !upper_wait && !upper_pending && !store_valid) begin
            partition <= partition + 2'd1;
            pass_index <= pass_index + 5'd1;
            if (partition == 2'd3) begin
              state <= IDLE;
            end else begin
              state <= NEXT_PASS;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
