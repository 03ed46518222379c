// =============================================================================
// vac_top_ingress.sv : ingress register, distributor and admission
// =============================================================================

module vac_top_ingress (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 test_mode,
  input  logic                                 mbist_mode,

  input  logic                                 in_valid,
  output logic                                 in_ready,
  input  logic [2*vac_pkg::RECORD_BITS-1:0]    in_data,
  input  logic [1:0]                           in_keep,
  input  logic [2*vac_pkg::SID_BITS-1:0]       in_sid,
  input  logic                                 in_cfg,

  output logic [vac_pkg::LANES-1:0]                          rec_valid,
  output logic [vac_pkg::LANES-1:0][vac_pkg::RECORD_BITS-1:0] rec_data,
  output logic [vac_pkg::LANES-1:0][vac_pkg::SID_BITS-1:0]    rec_sid,
  output logic [vac_pkg::LANES-1:0]                          rec_cfg,
  input  logic [vac_pkg::LANES-1:0]                          rec_credit
);

  localparam int LANES        = vac_pkg::LANES;
  localparam int RECORD_BITS  = vac_pkg::RECORD_BITS;
  localparam int SID_BITS     = vac_pkg::SID_BITS;
  localparam int LANE_BITS    = $clog2(LANES);
  localparam int QUEUE_DEPTH  = vac_pkg::INPUT_QUEUE_DEPTH;
  localparam int CREDIT_BITS  = $clog2(QUEUE_DEPTH + 1);

  // width code, enables, flush and hash off of a configuration packet
  localparam logic [RECORD_BITS-1:0] CONFIG_FIELDS =
    (RECORD_BITS'(3)  << vac_pkg::CFG_WIDTH_LSB)  |
    (RECORD_BITS'(15) << vac_pkg::CFG_ENABLE_LSB) |
    (RECORD_BITS'(1)  << vac_pkg::CFG_FLUSH_BIT)  |
    (RECORD_BITS'(1)  << vac_pkg::CFG_HASH_OFF_BIT);

  // ===========================================================================
  // Ingress register
  // ===========================================================================
  logic                        accept;
  logic                        beat_clk;
  logic [2*RECORD_BITS-1:0]    beat_data;
  logic [2*SID_BITS-1:0]       beat_sid;
  logic                        beat_cfg;

  assign accept = in_valid && in_ready;

  vac_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
    beat_sid  <= in_sid;
    beat_cfg  <= in_cfg;
  end

  // ===========================================================================
  // Entry decode of the arriving beat
  // ===========================================================================
  // A configuration packet is one entry for every lane, carried in slot 0.
  logic [LANES-1:0] slot0_entry;
  logic [LANES-1:0] slot1_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot0_entry[lane] = in_cfg || (in_keep[0] && in_sid[LANE_BITS-1:0] == LANE_BITS'(lane));
      slot1_entry[lane] = !in_cfg && in_keep[1] && in_sid[SID_BITS +: LANE_BITS] == LANE_BITS'(lane);
    end
  end

  // ===========================================================================
  // Distributor
  // ===========================================================================
  // Each lane keeps two flags for the entries of the held beat that it has
  // not yet received. Admission guarantees that every flag is clear by the
  // edge that accepts the next beat, so the ingress register is the only
  // storage the distributor needs.
  logic [LANES-1:0]                  pending0;
  logic [LANES-1:0]                  pending1;
  logic [LANES-1:0]                  credit_return;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit_next;
  logic [LANES-1:0]                  has_credit;
  logic [LANES-1:0]                  dispatch;

  always_ff @(posedge clk)
    credit_return <= rec_credit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      has_credit[lane]  = credit_count[lane] != '0 || credit_return[lane];
      dispatch[lane]    = (pending0[lane] || pending1[lane]) && !rec_valid[lane] && has_credit[lane];
      credit_next[lane] = credit_count[lane] + CREDIT_BITS'(credit_return[lane]) - CREDIT_BITS'(dispatch[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending0     <= '0;
      pending1     <= '0;
      credit_count <= '0;
    end else begin
      credit_count <= credit_next;
      if (accept) begin
        pending0 <= slot0_entry;
        pending1 <= slot1_entry;
      end else begin
        pending0 <= pending0 & ~dispatch;
        pending1 <= pending1 & ~(dispatch & ~pending0);
      end
    end
  end

  // ===========================================================================
  // Lane port registers
  // ===========================================================================
  logic [RECORD_BITS-1:0] slot0_data;
  logic [SID_BITS-1:0]    slot0_sid;

  assign slot0_data = beat_cfg ? beat_data[RECORD_BITS-1:0] & CONFIG_FIELDS : beat_data[RECORD_BITS-1:0];
  assign slot0_sid  = beat_cfg ? '0 : beat_sid[SID_BITS-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    logic                   port_clk;
    logic [RECORD_BITS-1:0] port_data;
    logic [SID_BITS-1:0]    port_sid;

    vac_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (dispatch[lane]),
      .test_enable (test_mode),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= pending0[lane] ? slot0_data : beat_data[RECORD_BITS +: RECORD_BITS];
      port_sid  <= pending0[lane] ? slot0_sid : beat_sid[SID_BITS +: SID_BITS];
    end

    assign rec_data[lane] = port_data;
    assign rec_sid[lane]  = port_sid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      rec_cfg   <= '0;
    end else begin
      rec_valid <= dispatch;
      for (int lane = 0; lane < LANES; lane++)
        if (dispatch[lane])
          rec_cfg[lane] <= beat_cfg;
    end
  end

  // ===========================================================================
  // Admission
  // ===========================================================================
  // in_ready is a register, so it is computed for the state after this edge,
  // with the beat accepted at this edge already held. A lane is ready when a
  // credit is left after the edge and the held beat still owes it at most one
  // entry that can go at the next edge. A new entry cannot go at the next edge
  // if the lane takes an entry at this one.
  //
  // The port bits arrive late, so every outcome is computed from registers
  // first and the port bits only select among them in the last gates.
  logic             lanes_ready;
  logic [LANES-1:0] credit_full;
  logic [LANES-1:0] credit_left;
  logic [LANES-1:0] hold_ok;
  logic [LANES-1:0] lane_free;
  logic             base_ready;
  logic             hold_ready;
  logic             config_ready;
  logic             slot0_free;
  logic             slot1_free;
  logic             same_lane;
  logic             record_ready;
  logic             arrival_ready;
  logic             ready_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_full[lane] = credit_count[lane] == CREDIT_BITS'(QUEUE_DEPTH);
      credit_left[lane] = credit_next[lane] != '0;
      hold_ok[lane]     = credit_left[lane] && !(pending0[lane] && pending1[lane]);
      lane_free[lane]   = !dispatch[lane];
    end
  end

  // outcomes from registers alone
  assign base_ready   = lanes_ready && !mbist_mode;
  assign hold_ready   = base_ready && &hold_ok;
  assign config_ready = base_ready && &credit_left && &lane_free;

  // record beat: each slot's lane must take no entry at this edge, and two
  // records of one beat never go to one lane
  assign slot0_free   = lane_free[in_sid[LANE_BITS-1:0]];
  assign slot1_free   = lane_free[in_sid[SID_BITS +: LANE_BITS]];
  assign same_lane    = in_sid[LANE_BITS-1:0] == in_sid[SID_BITS +: LANE_BITS];
  assign record_ready = base_ready && &credit_left && (!in_keep[0] || slot0_free) && (!in_keep[1] || slot1_free)
                        && !(in_keep[0] && in_keep[1] && same_lane);

  assign arrival_ready = in_cfg ? config_ready : record_ready;
  assign ready_next    = accept ? arrival_ready : hold_ready;

  // initial credits of every lane returned
  always_ff @(posedge clk) begin
    if (!rst_n)
      lanes_ready <= 1'b0;
    else if (&credit_full)
      lanes_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= ready_next;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  held_beat_cleared : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    accept |-> ((pending0 | pending1) & ~dispatch) == '0);

endmodule
