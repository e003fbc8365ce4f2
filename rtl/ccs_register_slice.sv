// Two-entry register slice at the cns_ pins. cns_tready reaches only the entry pointers
// and the count, never the data registers. The slice also toggles a flag for every last
// beat that the pins accept.
module ccs_register_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         toggle_rst_n,
  input  logic         in_valid,
  input  logic [72:0]  in_data,
  output logic         in_ready,
  output logic         cns_tvalid,
  output logic [63:0]  cns_tdata,
  output logic [7:0]   cns_tkeep,
  output logic         cns_tlast,
  input  logic         cns_tready,
  output logic         accepted_toggle
);

  logic [72:0] entry [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic        load;
  logic        transfer;

  assign in_ready = (count != 2'd2);
  assign load = in_valid && in_ready;
  assign cns_tvalid = rst_n && (count != 2'd0);
  assign transfer = cns_tvalid && cns_tready;
  assign {cns_tlast, cns_tkeep, cns_tdata} = entry[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      entry[0][72:64] <= 9'd0;
      entry[1][72:64] <= 9'd0;
    end else begin
      if (load) begin
        entry[write_index] <= in_data;
        write_index <= !write_index;
      end
      if (transfer) begin
        read_index <= !read_index;
      end
      count <= count + {1'b0, load} - {1'b0, transfer};
    end
  end

  always_ff @(posedge clk) begin
    if (!toggle_rst_n) begin
      accepted_toggle <= 1'b0;
    end else if (transfer && cns_tlast) begin
      accepted_toggle <= !accepted_toggle;
    end
  end

endmodule
