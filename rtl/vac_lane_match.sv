// =============================================================================
// vac_lane_match.sv : exact and near comparison against one reference
// =============================================================================

module vac_lane_match (
  input  logic [127:0] record,
  input  logic [127:0] reference,
  input  logic [1:0]   width_code,
  input  logic [3:0]   enables,
  output logic         exact,
  output logic         near,
  output logic [63:0]  deltas
);

  logic [3:0] equal;
  logic [3:0] close;

  for (genvar i = 0; i < 4; i++) begin : g_attribute
    logic [31:0] difference;
    logic        fits4;
    logic        fits8;
    logic        fits16;
    logic        fits;

    assign equal[i]   = record[32*i +: 32] == reference[32*i +: 32];
    assign difference = record[32*i +: 32] - reference[32*i +: 32];

    // signed w-bit range: the bits from w-1 upward are all equal
    assign fits4  = &difference[31:3]  || ~|difference[31:3];
    assign fits8  = &difference[31:7]  || ~|difference[31:7];
    assign fits16 = &difference[31:15] || ~|difference[31:15];

    always_comb begin
      case (width_code)
        2'd1:    fits = fits4;
        2'd2:    fits = fits8;
        2'd3:    fits = fits16;
        default: fits = 1'b0;
      endcase
    end

    assign close[i]           = enables[i] ? fits : equal[i];
    assign deltas[16*i +: 16] = difference[15:0];
  end

  assign exact = &equal;
  assign near  = width_code != 2'd0 && &close;

endmodule
