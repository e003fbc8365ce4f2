// Transition and emission penalties, written over cfg_ and cleared by reset.
// Each 8-bit entry has its own clock gate, opened by its address or by reset.
module ccs_tables (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [7:0]   data,
  output logic [511:0] transition,
  output logic [383:0] emission
);

  // Reset writes zeros into every entry at once
  logic [7:0] entry_data;

  assign entry_data = rst ? 8'd0 : data;

  // Transition entry 4c+m at address 4c+m
  for (genvar i = 0; i < 64; i++) begin : g_transition
    logic entry_clk;

    ccs_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (write & (address == 7'(i)))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      transition[8*i +: 8] <= entry_data;
    end
  end

  // Emission entry 3b+k at address 64+4b+k, and kind 3 is dropped
  for (genvar b = 0; b < 16; b++) begin : g_bin
    for (genvar k = 0; k < 3; k++) begin : g_kind
      logic entry_clk;

      ccs_clock_gate u_gate (
        .clk       (clk),
        .enable    (rst | (write & (address == 7'(64 + 4*b + k)))),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        emission[8*(3*b+k) +: 8] <= entry_data;
      end
    end
  end

endmodule
