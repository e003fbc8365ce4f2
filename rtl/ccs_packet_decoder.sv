// Packet decoder. Configuration packets wait at the head of the input buffer until the
// engine is idle and are then broadcast as table writes. Window packets are checked as
// their header flits arrive and written into the window store line by line. A rejected
// window keeps one record line and the rest of its flits are drained. Every record
// carries its status in header bits 35:32, which the link leaves unused.
module ccs_packet_decoder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              head_valid,
  input  logic [63:0]       head_data,
  output logic              head_take,
  input  logic              engine_idle,
  output logic              store_write,
  output logic [8:0]        store_write_line,
  output logic [127:0]      store_write_data,
  input  logic [9:0]        store_tail,
  output logic [9:0]        store_committed,
  output logic [3:0]        cfg_valid,
  output logic [3:0][6:0]   cfg_addr,
  output logic [3:0][7:0]   cfg_data
);

  localparam logic [3:0] PACKET_CONFIG = 4'd1;
  localparam logic [3:0] PACKET_WINDOW = 4'd2;
  localparam logic [3:0] STATUS_WINDOW = 4'd0;
  localparam logic [3:0] STATUS_REJECTED = 4'd1;
  localparam logic [3:0] STATUS_MALFORMED = 4'd3;

  typedef enum logic [2:0] {
    HEADER,
    CONFIG,
    LENGTHS,
    DECIDE,
    DATA,
    DRAIN
  } state_t;

  state_t      state;
  logic [63:0] header_flit;
  logic [1:0]  length_flit;
  logic        rejected;
  logic [8:0]  subread_lines;
  logic [9:0]  remaining;
  logic [9:0]  head;
  logic [9:0]  record_start;
  logic        upper_half;
  logic [7:0]  config_count;
  logic [1:0]  config_slot;

  // Header fields
  logic [3:0] round_limit;
  logic [8:0] window_lines;
  logic [4:0] passes;
  logic [7:0] template_last;

  assign round_limit = header_flit[59:56];
  assign window_lines = header_flit[52:44];
  assign passes = header_flit[40:36];
  assign template_last = header_flit[31:24];

  // Store space
  logic [9:0] used_lines;
  logic       space;

  assign used_lines = head - store_tail;
  assign space = !used_lines[9];

  // Length flit checks
  logic [7:0] length_bad;
  logic [4:0] length_lines [8];
  logic [8:0] flit_lines;

  always_comb begin
    flit_lines = 9'd0;
    for (int n = 0; n < 8; n++) begin
      logic [7:0] length_last;
      logic       active;
      length_last = head_data[8 * n +: 8];
      active = ({length_flit - 2'd1, 3'(n)} < passes);
      length_bad[n] = active && (length_last < 8'd15 || {1'b0, length_last} > {template_last, 1'b1});
      length_lines[n] = active ? {1'b0, length_last[7:4]} + 5'd1 : 5'd0;
      flit_lines = flit_lines + {4'd0, length_lines[n]};
    end
  end

  // Window size check
  logic [9:0] expected_lines;
  logic       lines_match;

  assign expected_lines = 10'd3 + {6'd0, template_last[7:4]} + {1'b0, subread_lines};
  assign lines_match = ({1'b0, window_lines} == expected_lines);

  // Flit acceptance
  logic [3:0] packet_type;

  assign packet_type = head_data[63:60];

  always_comb begin
    head_take = 1'b0;
    if (head_valid) begin
      case (state)
        HEADER: begin
          if (packet_type == PACKET_CONFIG) begin
            head_take = engine_idle;
          end else if (packet_type == PACKET_WINDOW) begin
            head_take = 1'b1;
          end else begin
            head_take = space;
          end
        end
        CONFIG: head_take = (config_slot == 2'd3);
        LENGTHS: head_take = (length_flit == 2'd2) || space;
        DATA: head_take = !upper_half || space;
        DRAIN: head_take = 1'b1;
        default: head_take = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      head <= 10'd0;
      store_committed <= 10'd0;
      store_write <= 1'b0;
      cfg_valid <= 4'd0;
      config_slot <= 2'd0;
      upper_half <= 1'b0;
    end else begin
      store_write <= 1'b0;
      cfg_valid <= 4'd0;
      case (state)
        HEADER: begin
          if (head_take) begin
            if (packet_type == PACKET_CONFIG) begin
              config_count <= head_data[7:0];
              config_slot <= 2'd0;
              if (head_data[7:0] != 8'd0) begin
                state <= CONFIG;
              end
            end else if (packet_type == PACKET_WINDOW) begin
              header_flit <= head_data;
              length_flit <= 2'd1;
              subread_lines <= 9'd0;
              record_start <= head;
              rejected <= (head_data[59:56] == 4'd0) || (head_data[31:24] < 8'd15)
                          || (head_data[40:36] < 5'd8) || (head_data[40:36] > 5'd24);
              state <= LENGTHS;
            end else begin
              store_write <= 1'b1;
              store_write_line <= head[8:0];
              store_write_data <= {64'd0, head_data[63:36], STATUS_MALFORMED, head_data[31:0]};
              head <= head + 10'd1;
              store_committed <= head + 10'd1;
            end
          end
        end

        CONFIG: begin
          if (head_valid) begin
            for (int p = 0; p < 4; p++) begin
              cfg_valid[p] <= head_data[16 * config_slot + 15];
              cfg_addr[p] <= head_data[16 * config_slot + 8 +: 7];
              cfg_data[p] <= head_data[16 * config_slot +: 8];
            end
            config_slot <= config_slot + 2'd1;
            if (head_take) begin
              config_count <= config_count - 8'd1;
              if (config_count == 8'd1) begin
                state <= HEADER;
              end
            end
          end
        end

        // Line 0 is written with the first length flit and written again if the window
        // is rejected. Line 1 collects in the write register.
        LENGTHS: begin
          if (head_take) begin
            rejected <= rejected || (length_bad != 8'd0);
            subread_lines <= subread_lines + flit_lines;
            length_flit <= length_flit + 2'd1;
            if (length_flit == 2'd1) begin
              store_write <= 1'b1;
              store_write_line <= head[8:0];
              store_write_data <= {head_data, header_flit[63:36], STATUS_WINDOW, header_flit[31:0]};
              head <= head + 10'd1;
            end else if (length_flit == 2'd2) begin
              store_write_data[63:0] <= head_data;
            end else begin
              store_write <= 1'b1;
              store_write_line <= head[8:0];
              store_write_data[127:64] <= head_data;
              head <= head + 10'd1;
              state <= DECIDE;
            end
          end
        end

        DECIDE: begin
          if (!rejected && lines_match) begin
            remaining <= {window_lines, 1'b0} - 10'd4;
            upper_half <= 1'b0;
            state <= DATA;
          end else begin
            store_write <= 1'b1;
            store_write_line <= record_start[8:0];
            store_write_data <= {64'd0, header_flit[63:36], STATUS_REJECTED, header_flit[31:0]};
            head <= record_start + 10'd1;
            store_committed <= record_start + 10'd1;
            if (window_lines > 9'd2) begin
              remaining <= {window_lines, 1'b0} - 10'd4;
              state <= DRAIN;
            end else begin
              state <= HEADER;
            end
          end
        end

        DATA: begin
          if (head_take) begin
            remaining <= remaining - 10'd1;
            upper_half <= !upper_half;
            if (!upper_half) begin
              store_write_data[63:0] <= head_data;
            end else begin
              store_write <= 1'b1;
              store_write_line <= head[8:0];
              store_write_data[127:64] <= head_data;
              head <= head + 10'd1;
              if (remaining == 10'd1) begin
                store_committed <= head + 10'd1;
                state <= HEADER;
              end
            end
          end
        end

        DRAIN: begin
          if (head_take) begin
            remaining <= remaining - 10'd1;
            if (remaining == 10'd1) begin
              state <= HEADER;
            end
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

endmodule
