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
  logic [2:0]           filled_kept;
  logic [2:0]           filled_sent;
  logic [2:0]           valid_kept;
  logic [2:0]           valid_sent;

  // out_ready arrives late, so the state after the edge is computed for a
  // beat sent and for none, and out_ready selects in the last gate.
  assign transfer    = out_valid && out_ready;
  assign held        = 2'(out_valid) + 2'(second_valid) + 2'(third_valid);
  assign filled_kept = 3'(held) + 3'(read_valid);
  assign filled_sent = 3'(held) + 3'(read_valid) - 3'(out_valid);
  assign read_space  = filled_kept <= 3'd2;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      valid_kept[entry] = filled_kept > 3'(entry);
      valid_sent[entry] = filled_sent > 3'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid    <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else begin
      out_valid    <= out_ready ? valid_sent[0] : valid_kept[0];
      second_valid <= out_ready ? valid_sent[1] : valid_kept[1];
      third_valid  <= out_ready ? valid_sent[2] : valid_kept[2];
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

  // The data selects leave out out_ready. A full entry loads only when a
  // beat is sent, and an empty one takes read data, so the valid bits alone
  // decide the source.
  always_ff @(posedge head_clk)
    out_data <= second_valid ? second_data : read_data;

  always_ff @(posedge second_clk)
    second_data <= third_valid ? third_data : read_data;

  always_ff @(posedge third_clk)
    third_data <= read_data;

endmodule
