// =============================================================================
// vac_port_monitor.sv : handshake, reset and packet properties at vac_top
// =============================================================================

`timescale 1ns/1ps

module vac_port_monitor #(
  parameter int RESET_CYCLES   = 4,
  parameter int INIT_CYCLES    = 256
) (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic         in_ready,
  input logic [255:0] in_data,
  input logic [1:0]   in_keep,
  input logic [7:0]   in_sid,
  input logic         in_cfg,
  input logic         out_valid,
  input logic         out_ready,
  input logic [255:0] out_data,
  input logic         mbist_mode,
  input logic         mbist_done,
  input logic [9:0]   mbist_fail
);

  // ---------------------------------------------------------------------------
  // Token kinds
  // ---------------------------------------------------------------------------
  localparam logic [2:0] KIND_LITERAL = 3'd1;
  localparam logic [2:0] KIND_EXACT   = 3'd2;
  localparam logic [2:0] KIND_NEAR    = 3'd3;
  localparam logic [2:0] KIND_CONFIG  = 3'd4;

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------
  // Every flag starts cleared from an initial block because the gate-level
  // runs fill the bench's own variables with random values.
  int   low_edges;
  int   high_edges;
  logic armed;
  logic released;
  logic rst_n_past;
  logic mbist_done_past;
  logic [9:0] mbist_fail_past;

  initial begin
    low_edges       = 0;
    high_edges      = 0;
    armed           = 1'b0;
    released        = 1'b0;
    rst_n_past      = 1'b1;
    mbist_done_past = 1'b0;
    mbist_fail_past = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      high_edges <= 0;
      if (low_edges < 1000)
        low_edges <= low_edges + 1;
      if (low_edges + 1 >= RESET_CYCLES)
        armed <= 1'b1;
    end else begin
      low_edges <= 0;
      if (high_edges < 100000)
        high_edges <= high_edges + 1;
      if (armed)
        released <= 1'b1;
    end
    rst_n_past      <= rst_n;
    mbist_done_past <= mbist_done;
    mbist_fail_past <= mbist_fail;
  end

  // ---------------------------------------------------------------------------
  // Beat format
  // ---------------------------------------------------------------------------
  // Returns the token length for a header, or 0 for a header that no rule
  // allows. Unused header fields must be zero.
  function automatic int header_length(input logic [31:0] header);
    logic [2:0] kind;
    logic [1:0] lane;
    logic [3:0] sid;
    logic [7:0] position;
    logic [1:0] width;
    logic [3:0] enables;
    logic       flush;
    logic       hash_off;
    kind     = header[31:29];
    lane     = header[28:27];
    sid      = header[26:23];
    position = header[22:15];
    width    = header[14:13];
    enables  = header[12:9];
    flush    = header[8];
    hash_off = header[7];
    if (header[6:0] != 7'd0 || (hash_off && kind != KIND_CONFIG))
      return 0;
    case (kind)
      KIND_LITERAL: begin
        if (position != 0 || width != 0 || enables != 0 || flush || sid[1:0] != lane)
          return 0;
        return 5;
      end
      KIND_EXACT: begin
        if (width != 0 || enables != 0 || flush || sid[1:0] != lane)
          return 0;
        return 1;
      end
      KIND_NEAR: begin
        if (width == 0 || enables != 0 || flush || sid[1:0] != lane)
          return 0;
        return (width == 2'd3) ? 3 : 2;
      end
      KIND_CONFIG: begin
        if (sid != 0 || position != 0)
          return 0;
        return 1;
      end
      default:
        return 0;
    endcase
  endfunction

  // 0: well formed. 1: no token. 2: bad header. 3: token straddles the beat.
  // 4: token after a filler word. 5: unused delta bits set. 6: three tokens.
  function automatic int beat_fault(input logic [255:0] beat);
    int         index;
    int         length;
    logic [31:0] word;
    logic       filler_seen;
    int         tokens;
    index       = 0;
    filler_seen = 1'b0;
    tokens      = 0;
    while (index < 8) begin
      word = beat[32*index +: 32];
      if (word == 32'd0) begin
        filler_seen = 1'b1;
        index = index + 1;
      end else begin
        if (filler_seen)
          return 4;
        length = header_length(word);
        if (length == 0)
          return 2;
        if (index + length > 8)
          return 3;
        if (word[31:29] == KIND_NEAR && word[14:13] == 2'd1 && beat[32*(index+1)+16 +: 16] != 16'd0)
          return 5;
        tokens = tokens + 1;
        if (tokens > 2)
          return 6;
        index = index + length;
      end
    end
    if (tokens == 0)
      return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake rules
  // ---------------------------------------------------------------------------
  input_held: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    in_valid && !in_ready |=> in_valid && $stable({in_data, in_keep, in_sid, in_cfg}))
    else $error("in_valid dropped or its payload changed before in_ready");

  output_held: assert property (@(posedge clk) disable iff (!rst_n || !released)
    out_valid && !out_ready |=> out_valid && $stable(out_data))
    else $error("out_valid dropped or out_data changed before out_ready");

  // ---------------------------------------------------------------------------
  // Reset rules
  // ---------------------------------------------------------------------------
  // in_ready and out_valid take rst_n from the port, so both are low at the
  // edge after any edge with rst_n low. The first edge of a run has no past.
  no_transfer_in_reset: assert property (@(posedge clk)
    !rst_n_past |-> !in_ready && !out_valid)
    else $error("in_ready or out_valid high at the edge after rst_n was low");

  closed_during_init: assert property (@(posedge clk)
    armed && rst_n && high_edges < INIT_CYCLES |-> !in_ready)
    else $error("in_ready high before head table initialisation can have finished");

  closed_in_mbist: assert property (@(posedge clk) armed && mbist_mode |-> !in_ready && !out_valid)
    else $error("in_ready or out_valid high in mbist_mode");

  known_controls: assert property (@(posedge clk) released |->
    !$isunknown({in_ready, out_valid, mbist_done, mbist_fail}))
    else $error("control output unknown after reset");

  known_beat: assert property (@(posedge clk) released && out_valid |-> !$isunknown(out_data))
    else $error("out_data unknown while out_valid");

  // ---------------------------------------------------------------------------
  // Packet rules
  // ---------------------------------------------------------------------------
  beat_well_formed: assert property (@(posedge clk) disable iff (!rst_n || !released)
    out_valid |-> beat_fault(out_data) == 0)
    else $error("malformed beat, fault %0d: %h", beat_fault($sampled(out_data)), $sampled(out_data));

  // ---------------------------------------------------------------------------
  // Memory BIST flags
  // ---------------------------------------------------------------------------
  done_sticky: assert property (@(posedge clk)
    released && rst_n && rst_n_past && mbist_done_past |-> mbist_done)
    else $error("mbist_done fell without a reset");

  fail_sticky: assert property (@(posedge clk)
    released && rst_n && rst_n_past |-> (mbist_fail & mbist_fail_past) == mbist_fail_past)
    else $error("an mbist_fail bit fell without a reset");

endmodule
