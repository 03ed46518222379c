// =============================================================================
// vac_reset_reg.sv : synchronous reset register
// =============================================================================

module vac_reset_reg (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk)
    rst_n_out <= rst_n_in;

endmodule
