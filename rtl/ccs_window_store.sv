// Window store: two 256x128 macros form one circular buffer of 512 lines of 16 bytes,
// even lines in the first macro and odd lines in the second. A write takes its macro
// in the cycle it is presented. One read a cycle is granted to the highest requester
// whose macro is free, and its line returns two cycles later, registered.
module ccs_window_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [8:0]       write_line,
  input  logic [127:0]     write_data,
  input  logic [2:0]       read_request,
  input  logic [2:0][8:0]  read_line,
  output logic [2:0]       read_grant,
  output logic [2:0]       read_valid,
  output logic [127:0]     read_data
);

  // Read arbitration, first requester first
  logic [2:0] blocked;
  logic       granted;
  logic [8:0] granted_line;

  for (genvar k = 0; k < 3; k++) begin : g_blocked
    assign blocked[k] = write && (write_line[0] == read_line[k][0]);
  end

  always_comb begin
    read_grant = 3'd0;
    if (read_request[0] && !blocked[0]) begin
      read_grant[0] = 1'b1;
    end else if (read_request[1] && !blocked[1]) begin
      read_grant[1] = 1'b1;
    end else if (read_request[2] && !blocked[2]) begin
      read_grant[2] = 1'b1;
    end
  end

  assign granted = (read_grant != 3'd0);
  assign granted_line = read_grant[0] ? read_line[0] : (read_grant[1] ? read_line[1] : read_line[2]);

  // Macros
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_address;
  logic [127:0]     macro_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_macro
    assign macro_write[b] = write && (write_line[0] == b[0]);
    assign macro_enable[b] = macro_write[b] || (granted && granted_line[0] == b[0]);
    assign macro_address[b] = macro_write[b] ? write_line[8:1] : granted_line[8:1];

    ccs_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (macro_enable[b]),
      .write      (macro_write[b]),
      .address    (macro_address[b]),
      .write_data (write_data),
      .read_data  (macro_read_data[b])
    );
  end

  // Read response
  logic [2:0] pending;
  logic       pending_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
      read_valid <= 3'd0;
    end else begin
      pending <= read_grant;
      read_valid <= pending;
    end
    pending_macro <= granted_line[0];
    if (pending != 3'd0) begin
      read_data <= macro_read_data[pending_macro];
    end
  end

endmodule
