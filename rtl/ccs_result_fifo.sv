// Result FIFO of two beats from core_clk to res_clk with Gray-coded pointers. Only the
// result reset clears it, on both sides, and the read side stays in reset until the
// write side has left it, so neither side ever sees the other's pointer jump.
module ccs_result_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write,
  input  logic [72:0]  write_data,
  output logic [1:0]   write_level,

  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read,
  output logic         read_valid,
  output logic [72:0]  read_data
);

  logic [72:0] entry [2];
  logic [1:0]  write_gray;
  logic [1:0]  read_gray;

  function automatic logic [1:0] gray_to_binary(logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] binary_to_gray(logic [1:0] binary);
    return {binary[1], binary[1] ^ binary[0]};
  endfunction

  // Write side
  logic [1:0] write_binary;
  logic [1:0] read_gray_synced;
  logic       full;

  ccs_sync #(.WIDTH(2)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign write_level = write_binary - gray_to_binary(read_gray_synced);
  assign full = (write_level == 2'd2);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 2'd0;
      write_gray <= 2'd0;
    end else if (write && !full) begin
      write_binary <= write_binary + 2'd1;
      write_gray <= binary_to_gray(write_binary + 2'd1);
    end
    if (write && !full) begin
      entry[write_binary[0]] <= write_data;
    end
  end

  // Read side
  logic [1:0] read_binary;
  logic [1:0] write_gray_synced;
  logic       write_running;
  logic       read_side_rst_n;

  ccs_sync #(.WIDTH(2)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  ccs_sync #(.WIDTH(1)) u_write_reset_sync (
    .clk (read_clk),
    .d   (write_rst_n),
    .q   (write_running)
  );

  assign read_side_rst_n = read_rst_n && write_running;
  assign read_valid = read_side_rst_n && (read_gray != write_gray_synced);
  assign read_data = entry[read_binary[0]];

  always_ff @(posedge read_clk) begin
    if (!read_side_rst_n) begin
      read_binary <= 2'd0;
      read_gray <= 2'd0;
    end else if (read && read_valid) begin
      read_binary <= read_binary + 2'd1;
      read_gray <= binary_to_gray(read_binary + 2'd1);
    end
  end

endmodule
