// =============================================================================
// vac_top_egress.sv : three-beat output buffer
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
  // out_data is the oldest entry, then second_data and third_data. A read
  // issued at this edge lands at the next one, and room for it is reserved
  // as if no beat left in between. The third entry covers that reserve at
  // full rate, so out_ready reaches only the buffer and never the staging
  // banks.
  logic                 second_valid;
  logic                 third_valid;
  logic [BEAT_BITS-1:0] second_data;
  logic [BEAT_BITS-1:0] third_data;
  logic                 transfer;
  logic [1:0]           held;
  logic [1:0]           kept;
  logic [2:0]           filled;

  assign transfer   = out_valid && out_ready;
  assign held       = 2'(out_valid) + 2'(second_valid) + 2'(third_valid);
  assign kept       = held - 2'(transfer);
  assign filled     = 3'(kept) + 3'(read_valid);
  assign read_space = 3'(held) + 3'(read_valid) <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid    <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else begin
      out_valid    <= filled >= 3'd1;
      second_valid <= filled >= 3'd2;
      third_valid  <= filled >= 3'd3;
    end
  end

  // ===========================================================================
  // Buffer data
  // ===========================================================================
  // An entry that is empty, or that moves up, loads. Loading an empty slot
  // with stale read data is harmless, because its valid bit stays clear.
  logic head_load;
  logic second_load;
  logic third_load;
  logic head_clk;
  logic second_clk;
  logic third_clk;

  assign head_load   = transfer || !out_valid;
  assign second_load = transfer || !second_valid;
  assign third_load  = transfer || !third_valid;

  vac_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  vac_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  vac_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (third_load),
    .test_enable (test_mode),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge head_clk)
    out_data <= (transfer && second_valid) ? second_data : read_data;

  always_ff @(posedge second_clk)
    second_data <= (transfer && third_valid) ? third_data : read_data;

  always_ff @(posedge third_clk)
    third_data <= read_data;

endmodule
