// =============================================================================
// vac_top_egress.sv : two-beat output buffer
// =============================================================================

module vac_top_egress (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic                           test_mode,

  input  logic                           read_valid,
  input  logic [vac_pkg::BEAT_BITS-1:0]  read_data,
  output logic                           read_space,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [vac_pkg::BEAT_BITS-1:0]  out_data
);

  localparam int BEAT_BITS = vac_pkg::BEAT_BITS;

  // ===========================================================================
  // Buffer control
  // ===========================================================================
  // out_data is the older entry and spare_data the younger. A read issued at
  // this edge lands at the next one, and by then the buffer must have room
  // for it whatever out_ready does, so the transfer at this edge is counted
  // (out_ready goes straight into the read request).
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] spare_data;
  logic                 transfer;
  logic [1:0]           stored;
  logic                 head_load;
  logic                 spare_load;

  assign transfer   = out_valid && out_ready;
  assign stored     = 2'(out_valid) + 2'(spare_valid) + 2'(read_valid);
  assign read_space = stored <= 2'd1 || (stored == 2'd2 && out_ready);

  assign head_load  = (read_valid && (!out_valid || (transfer && !spare_valid))) || (transfer && spare_valid);
  assign spare_load = read_valid && out_valid && (!transfer || spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= (out_valid && !transfer) || spare_valid || read_valid;
      spare_valid <= (spare_valid && !transfer) || spare_load;
    end
  end

  // ===========================================================================
  // Buffer data
  // ===========================================================================
  logic head_clk;
  logic spare_clk;

  vac_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  vac_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk)
    out_data <= spare_valid ? spare_data : read_data;

  always_ff @(posedge spare_clk)
    spare_data <= read_data;

endmodule
