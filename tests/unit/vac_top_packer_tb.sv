// =============================================================================
// vac_top_packer_tb.sv : packer pairing of two tokens, for every lane pair
// =============================================================================
// The bench acts as the four lanes on the packer's token ports and as the
// staging store, which writes every beat at the edge after it is loaded.
// For every ordered pair of lanes (f, s) it first sends one token from lane
// f - 1 alone, so that the round robin starts at f, and then one token from
// f and one from s at the same edge. Specification, section 8: f's token is
// placed from word 0, and s's token right behind it in the same beat if both
// fit in eight words; otherwise s's token goes alone into the next beat.
// Every beat is compared word by word.

module vac_top_packer_tb;

  import vac_pkg::*;

  localparam real HALF_PERIOD    = 0.5;
  localparam int  WATCHDOG_EDGES = 20000;
  localparam int  SETTLE_EDGES   = 8;
  localparam int  CASES          = 4;

  // word counts of the first and second token in each case
  localparam int  FIRST_WORDS  [CASES] = '{1, 3, 5, 2};
  localparam int  SECOND_WORDS [CASES] = '{1, 5, 5, 2};

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                                rst_n;
  logic [LANES-1:0]                    tok_valid;
  logic [LANES-1:0][TOKEN_BITS-1:0]    tok_data;
  logic [LANES-1:0][2:0]               tok_words;
  logic [LANES-1:0]                    tok_credit;
  logic                                beat_valid;
  logic [BEAT_BITS-1:0]                beat_data;

  vac_top_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (rst_n),
    .test_mode    (1'b0),
    .tok_valid    (tok_valid),
    .tok_data     (tok_data),
    .tok_words    (tok_words),
    .tok_credit   (tok_credit),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_written (1'b1)
  );

  // ---------------------------------------------------------------------------
  // Errors and watchdog
  // ---------------------------------------------------------------------------
  int errors     = 0;
  int edge_count = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count > WATCHDOG_EDGES) begin
      $display("ERROR watchdog after %0d edges", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Tokens
  // ---------------------------------------------------------------------------
  // A token of n words has a header in word 0 whose kind gives the length,
  // data in words 1 to n - 1 and zero above, as a lane sends it. The packer
  // writes the lane into the header's lane field.
  logic [31:0] random_state = 32'h3C6E_F372;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [TOKEN_BITS-1:0] new_token(input int words, input int serial);
    logic [TOKEN_BITS-1:0] token;
    logic [2:0]            kind;

    kind  = words == 5 ? KIND_LITERAL : words == 1 ? KIND_EXACT : KIND_NEAR;
    token = '0;
    token[31:0] = {kind, 2'b00, 4'(serial), 8'(serial), 15'd0};
    for (int w = 1; w < words; w++)
      token[32*w +: 32] = random_word();
    return token;
  endfunction

  function automatic logic [TOKEN_BITS-1:0] with_lane(input logic [TOKEN_BITS-1:0] token,
                                                      input int lane);
    token[28:27] = 2'(lane);
    return token;
  endfunction

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge, as if driven by the lanes' output
  // registers. Every beat_valid cycle is one beat, since the store writes
  // each beat at the next edge.
  logic [BEAT_BITS-1:0] beats [$];
  int                   credits [LANES];
  int                   sent    [LANES];

  always @(negedge clk) begin
    if (rst_n) begin
      if (beat_valid)
        beats.push_back(beat_data);
      for (int lane = 0; lane < LANES; lane++)
        if (tok_credit[lane])
          credits[lane]++;
    end
  end

  // Sends a token from each lane whose word count is not 0, at one edge.
  task automatic send(input int words [LANES], output logic [TOKEN_BITS-1:0] token [LANES]);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      token[lane]     = '0;
      tok_valid[lane] = 1'b0;
      if (words[lane] > 0) begin
        check(credits[lane] > 0, $sformatf("lane %0d sends without a packer credit", lane));
        token[lane]     = new_token(words[lane], sent[lane] + 16 * lane);
        tok_valid[lane] = 1'b1;
        tok_data[lane]  = token[lane];
        tok_words[lane] = 3'(words[lane]);
        credits[lane]--;
        sent[lane]++;
      end
    end
    @(negedge clk);
    tok_valid = '0;
  endtask

  task automatic settle();
    repeat (SETTLE_EDGES) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int                    words [LANES];
  logic [TOKEN_BITS-1:0] token [LANES];
  logic [BEAT_BITS-1:0]  expected [$];
  logic [BEAT_BITS-1:0]  beat;
  int                    prime;
  int                    paired;
  int                    alone;

  initial begin : stimulus
    rst_n     = 1'b0;
    tok_valid = '0;
    tok_data  = '0;
    tok_words = '0;
    foreach (credits[lane]) begin
      credits[lane] = PACKER_SLOTS;
      sent[lane]    = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    settle();
    paired = 0;
    alone  = 0;

    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++) begin
        if (second == first)
          continue;
        for (int c = 0; c < CASES; c++) begin
          // the round robin starts after lane first - 1
          prime = (first + LANES - 1) % LANES;
          foreach (words[lane])
            words[lane] = 0;
          words[prime] = 2;
          send(words, token);
          settle();
          check(beats.size() == 1 && beats[0] == BEAT_BITS'(with_lane(token[prime], prime)),
                $sformatf("pair %0d, %0d case %0d: %0d beats for the token of lane %0d", first,
                          second, c, beats.size(), prime));
          beats.delete();

          // one token each from first and second at one edge
          foreach (words[lane])
            words[lane] = 0;
          words[first]  = FIRST_WORDS[c];
          words[second] = SECOND_WORDS[c];
          send(words, token);
          settle();

          expected.delete();
          if (FIRST_WORDS[c] + SECOND_WORDS[c] <= BEAT_WORDS) begin
            expected.push_back(BEAT_BITS'(with_lane(token[first], first)) |
                               (BEAT_BITS'(with_lane(token[second], second)) << (32 * FIRST_WORDS[c])));
            paired++;
          end else begin
            expected.push_back(BEAT_BITS'(with_lane(token[first], first)));
            expected.push_back(BEAT_BITS'(with_lane(token[second], second)));
            alone++;
          end
          check(beats.size() == expected.size(),
                $sformatf("pair %0d, %0d case %0d: %0d beats, expected %0d", first, second, c,
                          beats.size(), expected.size()));
          for (int b = 0; b < beats.size() && b < expected.size(); b++)
            check(beats[b] == expected[b],
                  $sformatf("pair %0d, %0d case %0d beat %0d: %h, expected %h", first, second, c,
                            b, beats[b], expected[b]));
          beats.delete();

          foreach (credits[lane])
            check(credits[lane] == PACKER_SLOTS,
                  $sformatf("pair %0d, %0d case %0d: lane %0d holds %0d packer credits, expected %0d",
                            first, second, c, lane, credits[lane], PACKER_SLOTS));
        end
      end
    end

    $display("FIGURE pairs_placed_together %0d", paired);
    $display("FIGURE pairs_placed_apart %0d", alone);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
