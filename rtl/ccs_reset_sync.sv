// Reset synchronizer: both edges of the pin reach the domain through two flops
module ccs_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // In test mode the pin drives the domain directly, so scan capture can control it
  assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
