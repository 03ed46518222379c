// =============================================================================
// vac_lane_token_build.sv : token header and payload layout
// =============================================================================

module vac_lane_token_build (
  input  logic [2:0]   kind,
  input  logic [3:0]   sid,
  input  logic [7:0]   position,
  input  logic [1:0]   width_code,
  input  logic [3:0]   enables,
  input  logic         flush,
  input  logic         hash_off,
  input  logic [127:0] record,
  input  logic [63:0]  deltas,
  output logic [159:0] data,
  output logic [2:0]   words
);

  import vac_pkg::*;

  logic is_literal;
  logic is_exact;
  logic is_near;
  logic is_config;

  assign is_literal = kind == KIND_LITERAL;
  assign is_exact   = kind == KIND_EXACT;
  assign is_near    = kind == KIND_NEAR;
  assign is_config  = kind == KIND_CONFIG;

  // ===========================================================================
  // Header
  // ===========================================================================
  // The lane field stays zero here. The top knows which lane a token came
  // from and fills in bits 28:27 when it takes the token.
  logic [31:0] header;

  assign header[31:29] = kind;
  assign header[28:27] = 2'b00;
  assign header[26:23] = is_config ? 4'd0 : sid;
  assign header[22:15] = (is_exact || is_near) ? position : 8'd0;
  assign header[14:13] = (is_near || is_config) ? width_code : 2'd0;
  assign header[12:9]  = is_config ? enables : 4'd0;
  assign header[8]     = is_config && flush;
  assign header[7]     = is_config && hash_off;
  assign header[6:0]   = 7'd0;

  // ===========================================================================
  // Delta field
  // ===========================================================================
  logic [63:0] field;

  always_comb begin
    field = '0;
    case (width_code)
      2'd1: begin
        for (int i = 0; i < 4; i++)
          field[4*i +: 4] = deltas[16*i +: 4];
      end
      2'd2: begin
        for (int i = 0; i < 4; i++)
          field[8*i +: 8] = deltas[16*i +: 8];
      end
      default: begin
        field = deltas;
      end
    endcase
  end

  // ===========================================================================
  // Payload and length
  // ===========================================================================
  always_comb begin
    data        = '0;
    data[31:0]  = header;
    words       = 3'd1;
    if (is_literal) begin
      data[159:32] = record;
      words        = 3'd5;
    end else if (is_near) begin
      data[95:32] = field;
      words       = (width_code == 2'd3) ? 3'd3 : 3'd2;
    end
  end

endmodule
