// =============================================================================
// vac_top_packer.sv : token slots, arbitration and beat register
// =============================================================================

module vac_top_packer (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 port_rst_n,
  input  logic                                                 test_mode,

  input  logic [vac_pkg::LANES-1:0]                            tok_valid,
  input  logic [vac_pkg::LANES-1:0][vac_pkg::TOKEN_BITS-1:0]   tok_data,
  input  logic [vac_pkg::LANES-1:0][2:0]                       tok_words,
  output logic [vac_pkg::LANES-1:0]                            tok_credit,

  output logic                                                 beat_valid,
  output logic [vac_pkg::BEAT_BITS-1:0]                        beat_data,
  input  logic                                                 beat_written
);

  localparam int LANES        = vac_pkg::LANES;
  localparam int LANE_BITS    = $clog2(LANES);
  localparam int WORD_BITS    = vac_pkg::WORD_BITS;
  localparam int TOKEN_WORDS  = vac_pkg::TOKEN_WORDS;
  localparam int TOKEN_BITS   = vac_pkg::TOKEN_BITS;
  localparam int BEAT_WORDS   = vac_pkg::BEAT_WORDS;
  localparam int BEAT_BITS    = vac_pkg::BEAT_BITS;

  // ===========================================================================
  // Token slots
  // ===========================================================================
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][TOKEN_BITS-1:0] head_data;
  logic [LANES-1:0][2:0]            head_words;
  logic [LANES-1:0]                 consume;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vac_top_token_slots #(
      .LANE (lane)
    ) u_slots (
      .clk        (clk),
      .rst_n      (rst_n),
      .port_rst_n (port_rst_n),
      .test_mode  (test_mode),
      .tok_valid  (tok_valid[lane]),
      .tok_data   (tok_data[lane]),
      .tok_words  (tok_words[lane]),
      .tok_credit (tok_credit[lane]),
      .head_valid (head_valid[lane]),
      .head_data  (head_data[lane]),
      .head_words (head_words[lane]),
      .consume    (consume[lane])
    );
  end

  // ===========================================================================
  // Round-robin choice of two tokens
  // ===========================================================================
  logic [LANE_BITS-1:0] priority_lane;
  logic [LANES-1:0]     first_select;
  logic [LANES-1:0]     second_select;
  logic [LANE_BITS-1:0] first_lane;
  logic [LANE_BITS-1:0] second_lane;

  always_comb begin
    logic [1:0]           found;
    logic [LANE_BITS-1:0] lane;
    found         = '0;
    first_select  = '0;
    second_select = '0;
    first_lane    = '0;
    second_lane   = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      lane = priority_lane + LANE_BITS'(offset);
      if (head_valid[lane] && found == 2'd0) begin
        first_select[lane] = 1'b1;
        first_lane         = lane;
      end
      if (head_valid[lane] && found == 2'd1) begin
        second_select[lane] = 1'b1;
        second_lane         = lane;
      end
      if (head_valid[lane] && found != 2'd2)
        found = found + 1'b1;
    end
  end

  // ===========================================================================
  // Fit check
  // ===========================================================================
  // The word counts come from the slot registers, so the fit of every pair of
  // lanes and the length of every head token are decoded ahead of the
  // round-robin choice, which then only selects among them.
  logic [LANES-1:0][LANES-1:0]     pair_fits;
  logic [LANES-1:0][TOKEN_WORDS:1] head_length;
  logic [TOKEN_WORDS:1]            first_length;
  logic                            take_first;
  logic                            take_second;

  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++)
        pair_fits[first][second] = 4'(head_words[first]) + 4'(head_words[second]) <= 4'(BEAT_WORDS);
      for (int length = 1; length <= TOKEN_WORDS; length++)
        head_length[first][length] = head_words[first] == 3'(length);
    end
  end

  always_comb begin
    take_second  = 1'b0;
    first_length = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++)
        if (first != second)
          take_second = take_second || (first_select[first] && second_select[second] && pair_fits[first][second]);
      first_length = first_length | (head_length[first] & {TOKEN_WORDS{first_select[first]}});
    end
  end

  assign take_first = |head_valid;

  // ===========================================================================
  // Beat assembly
  // ===========================================================================
  // Words of a token beyond its length are zero, so the second token is
  // shifted behind the first and the two are ORed. Filler words stay zero.
  // The fit decision gates the shifted token last, in parallel with the
  // shift.
  logic [TOKEN_BITS-1:0] first_token;
  logic [TOKEN_BITS-1:0] second_token;
  logic [BEAT_BITS-1:0]  second_shifted;
  logic [BEAT_BITS-1:0]  beat_next;

  always_comb begin
    first_token  = '0;
    second_token = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_token  = first_token  | (head_data[lane] & {TOKEN_BITS{first_select[lane]}});
      second_token = second_token | (head_data[lane] & {TOKEN_BITS{second_select[lane]}});
    end
  end

  always_comb begin
    second_shifted = '0;
    for (int shift = 1; shift <= TOKEN_WORDS; shift++)
      second_shifted = second_shifted | ({BEAT_BITS{first_length[shift]}} & (BEAT_BITS'(second_token) << (WORD_BITS * shift)));
  end

  assign beat_next = BEAT_BITS'(first_token) | (second_shifted & {BEAT_BITS{take_second}});

  // ===========================================================================
  // Beat register
  // ===========================================================================
  // The beat register takes new tokens only when it is empty or its beat is
  // written to the staging store at this edge.
  logic packer_go;
  logic beat_load;
  logic beat_clk;

  assign packer_go = !beat_valid || beat_written;
  assign beat_load = packer_go && take_first;
  assign consume   = {LANES{packer_go}} & (first_select | (second_select & {LANES{take_second}}));

  vac_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data <= beat_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      priority_lane <= '0;
    end else begin
      if (packer_go)
        beat_valid <= take_first;
      if (beat_load)
        priority_lane <= (take_second ? second_lane : first_lane) + 1'b1;
    end
  end

endmodule
