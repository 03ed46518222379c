// =============================================================================
// vac_lane_hash.sv : record hash to bucket and tag
// =============================================================================

module vac_lane_hash (
  input  logic [127:0] record,
  input  logic [1:0]   width_code,
  input  logic [3:0]   enables,
  output logic [7:0]   bucket,
  output logic [22:0]  tag
);

  // ===========================================================================
  // Low-bit masking
  // ===========================================================================
  logic [31:0] keep;
  logic [31:0] masked [4];

  always_comb begin
    case (width_code)
      2'd1:    keep = 32'hFFFF_FFF0;
      2'd2:    keep = 32'hFFFF_FF00;
      2'd3:    keep = 32'hFFFF_0000;
      default: keep = 32'hFFFF_FFFF;
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign masked[i] = enables[i] ? record[32*i +: 32] & keep : record[32*i +: 32];
  end

  // ===========================================================================
  // Mix and fold
  // ===========================================================================
  logic [31:0] mixed;

  assign mixed = masked[0]
               ^ {masked[1][26:0], masked[1][31:27]}
               ^ {masked[2][20:0], masked[2][31:21]}
               ^ {masked[3][14:0], masked[3][31:15]};

  assign bucket = mixed[7:0] ^ mixed[15:8] ^ mixed[23:16] ^ mixed[31:24];
  assign tag    = mixed[31:9];

endmodule
