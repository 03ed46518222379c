// =============================================================================
// vac_lane_stall_tb.sv : lane entry order behind a stalled input queue, and
//                         the no-wait timing of an entry
// =============================================================================

module vac_lane_stall_tb;

  import vac_pkg::*;

  localparam real HALF_PERIOD    = 0.5;
  localparam int  WATCHDOG_EDGES = 20000;
  localparam int  STALL_EDGES    = 64;

  // Entries that start before the lane stops while no packer credit comes
  // back. Four tokens leave on the initial packer credits, and the token FIFO
  // reserves twelve more (TOKEN_FIFO_DEPTH at its default).
  localparam int  STALL_STARTS   = PACKER_SLOTS + 12;

  // No-wait path (Specification, sections 5 and 11.1): an entry in the lane
  // port register at edge d starts at d + 2, which returns its credit, and
  // its token is in the lane output register at d + 6.
  localparam int  START_DELAY    = 2;
  localparam int  MIN_HEADS      = 32;
  localparam int  TOKEN_DELAY    = 6;

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         rst_n;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic [3:0]   rec_sid;
  logic         rec_cfg;
  logic         rec_credit;
  logic         tok_valid;
  logic [159:0] tok_data;
  logic [2:0]   tok_words;
  logic         tok_credit;
  logic         mbist_done;
  logic [1:0]   mbist_fail;
  logic [1:0]   scan_out;

  vac_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_sid     (rec_sid),
    .rec_cfg     (rec_cfg),
    .rec_credit  (rec_credit),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_words   (tok_words),
    .tok_credit  (tok_credit),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .mbist_mode  (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Errors and watchdog
  // ---------------------------------------------------------------------------
  int errors = 0;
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
  // Reference model
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic         cfg;
    logic [3:0]   sid;
    logic [127:0] data;
  } entry_t;

  typedef struct packed {
    logic [2:0]   words;
    logic [159:0] data;
  } token_t;

  logic [127:0] model_window [256];
  logic [31:0]  model_head   [256];
  int           model_position;
  int           model_fill;
  logic [1:0]   model_code;
  logic [3:0]   model_enables;
  logic         model_hash_off;

  function automatic int delta_width(input logic [1:0] code);
    case (code)
      2'd1:    return 4;
      2'd2:    return 8;
      2'd3:    return 16;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] hash_value(input logic [127:0] record, input logic [1:0] code,
                                             input logic [3:0] enables);
    logic [31:0] keep;
    logic [31:0] masked [4];

    keep = ~((32'd1 << delta_width(code)) - 32'd1);
    for (int i = 0; i < 4; i++)
      masked[i] = enables[i] ? record[32*i +: 32] & keep : record[32*i +: 32];
    return masked[0] ^ rotate_left(masked[1], 5) ^ rotate_left(masked[2], 11)
         ^ rotate_left(masked[3], 17);
  endfunction

  function automatic logic [7:0] bucket_of(input logic [127:0] record, input logic [1:0] code,
                                           input logic [3:0] enables);
    logic [31:0] x;

    x = hash_value(record, code, enables);
    return x[7:0] ^ x[15:8] ^ x[23:16] ^ x[31:24];
  endfunction

  // Near also fills the delta field, packed at w bits per attribute.
  function automatic logic near_match(input logic [127:0] record, input logic [127:0] reference,
                                      input logic [1:0] code, input logic [3:0] enables,
                                      output logic [63:0] field);
    int          width;
    logic [31:0] difference;
    logic        close;

    width = delta_width(code);
    field = '0;
    close = width != 0;
    for (int i = 0; i < 4; i++) begin
      difference = record[32*i +: 32] - reference[32*i +: 32];
      if (!enables[i]) begin
        close &= difference == 32'd0;
      end else if (width != 0) begin
        close &= $signed(difference) >= -(longint'(1) << (width - 1))
              && $signed(difference) <   (longint'(1) << (width - 1));
        for (int b = 0; b < width; b++)
          field[i*width + b] = difference[b];
      end
    end
    return close;
  endfunction

  function automatic token_t make_token(input logic [2:0] kind, input logic [3:0] sid,
                                        input logic [7:0] position, input logic [1:0] code,
                                        input logic [3:0] enables, input logic flush,
                                        input logic hash_off, input logic [127:0] record,
                                        input logic [63:0] field);
    token_t token;

    token = '0;
    token.data[31:29] = kind;
    token.data[26:23] = sid;
    token.data[22:15] = position;
    token.data[14:13] = code;
    token.data[12:9]  = enables;
    token.data[8]     = flush;
    token.data[7]     = hash_off;
    case (kind)
      KIND_LITERAL: begin
        token.data[159:32] = record;
        token.words        = 3'd5;
      end
      KIND_NEAR: begin
        token.data[95:32] = field;
        token.words       = (code == 2'd3) ? 3'd3 : 3'd2;
      end
      default: token.words = 3'd1;
    endcase
    return token;
  endfunction

  task automatic model_reset();
    for (int p = 0; p < 256; p++)
      model_head[p] = '0;
    model_position = 0;
    model_fill     = 0;
    model_code     = 2'd0;
    model_enables  = 4'b1111;
    model_hash_off = 1'b0;
  endtask

  function automatic token_t model_entry(input entry_t entry);
    logic [31:0]  x;
    logic [7:0]   bucket;
    logic [22:0]  tag;
    logic [31:0]  head;
    logic [7:0]   candidate_position;
    logic [7:0]   previous_position;
    logic         candidate_ok;
    logic         previous_ok;
    logic [127:0] candidate;
    logic [127:0] previous;
    logic [63:0]  candidate_field;
    logic [63:0]  previous_field;
    logic         candidate_near;
    logic         previous_near;
    token_t       token;

    // configuration entry
    if (entry.cfg) begin
      model_code     = entry.data[CFG_WIDTH_LSB +: 2];
      model_enables  = entry.data[CFG_ENABLE_LSB +: 4];
      model_hash_off = entry.data[CFG_HASH_OFF_BIT];
      if (entry.data[CFG_FLUSH_BIT]) begin
        model_position = 0;
        model_fill     = 0;
      end
      return make_token(KIND_CONFIG, 4'd0, 8'd0, model_code, model_enables,
                        entry.data[CFG_FLUSH_BIT], model_hash_off, '0, '0);
    end

    // lookup
    x                  = hash_value(entry.data, model_code, model_enables);
    bucket             = x[7:0] ^ x[15:8] ^ x[23:16] ^ x[31:24];
    tag                = x[31:9];
    head               = model_head[bucket];
    candidate_position = head[30:23];
    previous_position  = 8'(model_position - 1);
    candidate_ok       = !model_hash_off && head[31] && head[22:0] == tag
                      && int'(8'(model_position - 1 - candidate_position)) < model_fill;
    previous_ok        = model_fill != 0;
    candidate          = model_window[candidate_position];
    previous           = model_window[previous_position];
    candidate_near     = near_match(entry.data, candidate, model_code, model_enables,
                                    candidate_field);
    previous_near      = near_match(entry.data, previous, model_code, model_enables,
                                    previous_field);

    // compare rules in priority order
    if (candidate_ok && entry.data == candidate)
      token = make_token(KIND_EXACT, entry.sid, candidate_position, 2'd0, 4'd0, 1'b0, 1'b0,
                         '0, '0);
    else if (previous_ok && entry.data == previous)
      token = make_token(KIND_EXACT, entry.sid, previous_position, 2'd0, 4'd0, 1'b0, 1'b0,
                         '0, '0);
    else if (candidate_ok && candidate_near)
      token = make_token(KIND_NEAR, entry.sid, candidate_position, model_code, 4'd0, 1'b0,
                         1'b0, '0, candidate_field);
    else if (previous_ok && previous_near)
      token = make_token(KIND_NEAR, entry.sid, previous_position, model_code, 4'd0, 1'b0,
                         1'b0, '0, previous_field);
    else
      token = make_token(KIND_LITERAL, entry.sid, 8'd0, 2'd0, 4'd0, 1'b0, 1'b0, entry.data,
                         '0);

    // insert
    model_head[bucket]           = {1'b1, 8'(model_position), tag};
    model_window[model_position] = entry.data;
    model_position               = (model_position + 1) % 256;
    if (model_fill < 256)
      model_fill++;
    return token;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane ports
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge. A record credit seen at one falling
  // edge is spent at the next one at the earliest, as the top does.
  entry_t outbox   [$];
  token_t expected [$];
  token_t received [$];
  int     queue_credits  = 0;
  int     credit_pulses  = 0;
  int     credits_owed   = 0;
  int     last_dispatch  = -2;
  int     dispatch_edges [$];
  int     credit_edges   [$];
  int     token_edges    [$];
  bit     packer_open    = 1'b1;
  bit     in_reset       = 1'b1;

  function automatic bit same_token(input token_t a, input token_t b);
    if (a.words != b.words)
      return 1'b0;
    for (int w = 0; w < a.words; w++)
      if (a.data[32*w +: 32] != b.data[32*w +: 32])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    entry_t entry;
    token_t token;

    rec_valid  = 1'b0;
    tok_credit = 1'b0;
    if (!in_reset) begin
      // dispatch at the lane rhythm
      if (outbox.size() > 0 && queue_credits > 0 && edge_count >= last_dispatch + 2) begin
        entry         = outbox.pop_front();
        rec_valid     = 1'b1;
        rec_cfg       = entry.cfg;
        rec_sid       = entry.sid;
        rec_data      = entry.data;
        queue_credits--;
        last_dispatch = edge_count;
        dispatch_edges.push_back(edge_count);
        expected.push_back(model_entry(entry));
      end

      if (rec_credit) begin
        queue_credits++;
        credit_pulses++;
        credit_edges.push_back(edge_count);
      end

      // tokens, compared with the model in order
      if (tok_valid) begin
        token = {tok_words, tok_data};
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("token %0d not expected: words %0d header %h", received.size(),
                                tok_words, tok_data[31:0]));
        end else begin
          check(same_token(token, expected[0]),
                $sformatf("token %0d: words %0d header %h data %h, model words %0d header %h data %h",
                          received.size(), tok_words, tok_data[31:0], tok_data[159:32],
                          expected[0].words, expected[0].data[31:0], expected[0].data[159:32]));
          void'(expected.pop_front());
        end
        received.push_back(token);
        token_edges.push_back(edge_count);
        credits_owed++;
      end

      if (packer_open && credits_owed > 0) begin
        tok_credit = 1'b1;
        credits_owed--;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence steps
  // ---------------------------------------------------------------------------
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_credits(input int count, input int limit);
    for (int waited = 0; waited < limit && queue_credits < count; waited++)
      @(negedge clk);
    check(queue_credits >= count,
          $sformatf("%0d input-queue credits after %0d edges, expected %0d", queue_credits,
                    limit, count));
  endtask

  task automatic wait_sent(input int limit);
    for (int waited = 0; waited < limit && outbox.size() > 0; waited++)
      @(negedge clk);
    check(outbox.size() == 0, $sformatf("%0d entries not dispatched", outbox.size()));
  endtask

  // every token received and its packer credit returned
  task automatic wait_idle(input int limit);
    for (int waited = 0; waited < limit && (outbox.size() > 0 || expected.size() > 0 ||
                                            credits_owed > 0); waited++)
      @(negedge clk);
    check(outbox.size() == 0 && expected.size() == 0 && credits_owed == 0,
          $sformatf("not idle: %0d to send, %0d tokens due, %0d credits owed", outbox.size(),
                    expected.size(), credits_owed));
    wait_edges(4);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    in_reset   = 1'b1;
    rst_n      = 1'b0;
    rec_valid  = 1'b0;
    tok_credit = 1'b0;
    wait_edges(cycles);
    outbox.delete();
    expected.delete();
    queue_credits = 0;
    credits_owed  = 0;
    model_reset();
    rst_n    = 1'b1;
    in_reset = 1'b0;
  endtask

  // The lane stops starting with entries still queued, so no record credit
  // comes back and no token leaves for a while.
  task automatic check_stalled(input int tokens_before, input string phase);
    int pulses;

    wait_sent(400);
    pulses = credit_pulses;
    wait_edges(STALL_EDGES);
    check(credit_pulses == pulses && queue_credits == 0,
          $sformatf("%s: lane started entries during the stall", phase));
    check(received.size() == tokens_before + PACKER_SLOTS,
          $sformatf("%s: %0d tokens during the stall, expected %0d", phase,
                    received.size() - tokens_before, PACKER_SLOTS));
  endtask

  // head-table entries that are not zero, read in the SRAM model
  function automatic int count_heads();
    int count = 0;
    for (int bucket = 0; bucket < 256; bucket++)
      if (u_lane.u_head.u_macro.mem[bucket] != '0)
        count++;
    return count;
  endfunction

  // Records take window positions in order from 0 after each reset.
  int records_sent = 0;

  task automatic send(input bit cfg, input logic [3:0] sid, input logic [127:0] data);
    outbox.push_back('{cfg, sid, data});
    if (!cfg)
      records_sent++;
  endtask

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A filler keeps clear of the buckets that later records must find.
  function automatic logic [127:0] filler(input logic [1:0] code, input logic [3:0] enables,
                                          input logic [7:0] avoid [$]);
    logic [127:0] record;
    bit           clear;

    do begin
      for (int i = 0; i < 4; i++)
        record[32*i +: 32] = random_word();
      clear = 1'b1;
      foreach (avoid[k])
        clear &= bucket_of(record, code, enables) != avoid[k];
    end while (!clear);
    return record;
  endfunction

  function automatic logic [127:0] attributes(input logic [31:0] a3, input logic [31:0] a2,
                                              input logic [31:0] a1, input logic [31:0] a0);
    return {a3, a2, a1, a0};
  endfunction

  task automatic expect_token(input int index, input token_t token, input string what);
    if (index >= received.size()) begin
      check(1'b0, $sformatf("%s: token %0d never arrived", what, index));
    end else begin
      check(same_token(received[index], token),
            $sformatf("%s: token %0d words %0d header %h delta %h, expected words %0d header %h delta %h",
                      what, index, received[index].words, received[index].data[31:0],
                      received[index].data[95:32], token.words, token.data[31:0],
                      token.data[95:32]));
    end
  endtask

  function automatic token_t literal(input logic [3:0] sid, input logic [127:0] record);
    return make_token(KIND_LITERAL, sid, 8'd0, 2'd0, 4'd0, 1'b0, 1'b0, record, '0);
  endfunction

  function automatic token_t exact(input logic [3:0] sid, input int position);
    return make_token(KIND_EXACT, sid, 8'(position), 2'd0, 4'd0, 1'b0, 1'b0, '0, '0);
  endfunction

  function automatic token_t near16(input logic [3:0] sid, input int position,
                                    input logic [63:0] field);
    return make_token(KIND_NEAR, sid, 8'(position), 2'd3, 4'd0, 1'b0, 1'b0, '0, field);
  endfunction

  function automatic token_t config_token(input logic [127:0] fields);
    return make_token(KIND_CONFIG, 4'd0, 8'd0, fields[CFG_WIDTH_LSB +: 2],
                      fields[CFG_ENABLE_LSB +: 4], fields[CFG_FLUSH_BIT],
                      fields[CFG_HASH_OFF_BIT], '0, '0);
  endfunction

  // configuration fields {hash off, flush, enables, 2'b00, width code}
  localparam logic [127:0] CONFIG_WIDTH16          = 128'h0F3;
  localparam logic [127:0] CONFIG_WIDTH16_LOW3     = 128'h073;
  localparam logic [127:0] CONFIG_WIDTH16_HASH_OFF = 128'h2F3;

  logic [127:0] record_1, record_2, record_3, record_4;
  logic [127:0] record_a, record_b, first_filler, record_h;
  logic [127:0] last_filler;
  logic [7:0]   avoid [$];
  logic [63:0]  unused_field;
  int           base;
  int           position_1;
  int           position_2;
  int           position_a;
  int           position_q1;
  int           position_5;
  int           position_h;
  int           dispatches_before;
  int           heads_before;
  int           credits_before;
  int           tokens_before;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin : stimulus
    rst_n      = 1'b0;
    rec_valid  = 1'b0;
    rec_cfg    = 1'b0;
    rec_sid    = '0;
    rec_data   = '0;
    tok_credit = 1'b0;
    model_reset();
    apply_reset(4);
    records_sent = 0;
    wait_credits(INPUT_QUEUE_DEPTH, 400);

    // Width raised behind a stall. R2 waits in the queue while C is still
    // behind R1, so its hash must take the width of C at its start. R4 then
    // finds R2 through the hash alone, because R3 is its previous record.
    base     = received.size();
    record_2 = attributes(32'hC2C8_8000, 32'h4120_0000, 32'hBF00_4321, 32'h3F80_1234);
    record_3 = attributes(32'h4049_0FDB, 32'h402D_F854, 32'hBF35_04F3, 32'h3FB5_04F3);
    record_4 = attributes(32'hC2C8_0000, 32'h4120_7FFF, 32'hBF00_431E, 32'h3F80_1239);
    check(bucket_of(record_3, 2'd3, 4'hF) != bucket_of(record_2, 2'd3, 4'hF),
          "setup: R3 falls in the bucket of R2");
    check(bucket_of(record_4, 2'd3, 4'hF) == bucket_of(record_2, 2'd3, 4'hF),
          "setup: R4 and R2 differ above the low 16 bits");
    check(bucket_of(record_2, 2'd0, 4'hF) != bucket_of(record_2, 2'd3, 4'hF),
          "setup: R2 hashes alike at both widths");

    packer_open = 1'b0;
    avoid.delete();
    for (int k = 0; k < STALL_STARTS; k++) begin
      last_filler = filler(2'd0, 4'hF, avoid);
      send(1'b0, 4'hF, last_filler);
    end
    record_1 = last_filler;
    record_1[31:0] += 32'd3;
    send(1'b0, 4'h1, record_1);
    send(1'b1, 4'h6, CONFIG_WIDTH16);
    position_2 = records_sent;
    send(1'b0, 4'h2, record_2);
    send(1'b0, 4'h3, record_3);
    check_stalled(base, "width stall");

    packer_open = 1'b1;
    send(1'b0, 4'h4, record_4);
    wait_idle(400);

    expect_token(base + 16, literal(4'h1, record_1), "R1 ahead of the width change");
    expect_token(base + 17, config_token(CONFIG_WIDTH16), "C");
    expect_token(base + 18, literal(4'h2, record_2), "R2");
    expect_token(base + 19, literal(4'h3, record_3), "R3");
    expect_token(base + 20, near16(4'h4, position_2, 64'h8000_7FFF_FFFD_0005), "R4 against R2");

    // Enables changed behind a stall. Attribute 3 is no longer masked, so R2
    // and R4 of this step share a bucket only when R2 starts with the new
    // enables.
    base     = received.size();
    record_2 = attributes(32'h4316_1234, 32'hC1A0_0100, 32'h3DFF_0800, 32'h4501_2000);
    record_3 = attributes(32'hBE4C_CCCD, 32'h3F19_999A, 32'hC0A0_0000, 32'h3C23_D70A);
    record_4 = attributes(32'h4316_1234, 32'hC1A0_0110, 32'h3DFF_07F0, 32'h4501_2001);
    check(bucket_of(record_3, 2'd3, 4'h7) != bucket_of(record_2, 2'd3, 4'h7),
          "setup: R3 falls in the bucket of R2 (enables)");
    check(bucket_of(record_4, 2'd3, 4'h7) == bucket_of(record_2, 2'd3, 4'h7),
          "setup: R4 and R2 differ above the low 16 bits (enables)");
    check(bucket_of(record_2, 2'd3, 4'hF) != bucket_of(record_2, 2'd3, 4'h7),
          "setup: R2 hashes alike with both enables");

    packer_open = 1'b0;
    avoid.delete();
    for (int k = 0; k < STALL_STARTS; k++) begin
      last_filler = filler(2'd3, 4'hF, avoid);
      send(1'b0, 4'hF, last_filler);
    end
    record_1 = last_filler;
    record_1[127:96] += 32'd2;
    position_1 = records_sent;
    send(1'b0, 4'h1, record_1);
    send(1'b1, 4'h6, CONFIG_WIDTH16_LOW3);
    position_2 = records_sent;
    send(1'b0, 4'h2, record_2);
    send(1'b0, 4'h3, record_3);
    check_stalled(base, "enable stall");

    packer_open = 1'b1;
    send(1'b0, 4'h4, record_4);
    send(1'b1, 4'h6, CONFIG_WIDTH16);
    wait_idle(400);

    expect_token(base + 16, near16(4'h1, position_1 - 1, 64'h0002_0000_0000_0000),
                 "R1 ahead of the enable change");
    expect_token(base + 17, config_token(CONFIG_WIDTH16_LOW3), "C (enables)");
    expect_token(base + 18, literal(4'h2, record_2), "R2 (enables)");
    expect_token(base + 19, literal(4'h3, record_3), "R3 (enables)");
    expect_token(base + 20, near16(4'h4, position_2, 64'h0000_0010_FFF0_0001),
                 "R4 against R2 (enables)");

    // Hash off behind a stall. Q1 ahead of the entry keeps its candidate, R5
    // and R6 behind it refer to the previous record only. B is a near copy
    // of A across a 64K boundary, so the two lie in different buckets.
    base     = received.size();
    record_a = attributes(32'h4480_0010, 32'hC3FA_0020, 32'h3E80_0030, 32'h4000_FFFE);
    record_b = record_a;
    record_b[31:0] += 32'd4;
    check(bucket_of(record_a, 2'd3, 4'hF) != bucket_of(record_b, 2'd3, 4'hF),
          "setup: A and B share a bucket");
    avoid.delete();
    avoid.push_back(bucket_of(record_a, 2'd3, 4'hF));
    avoid.push_back(bucket_of(record_b, 2'd3, 4'hF));
    first_filler = filler(2'd3, 4'hF, avoid);
    avoid.push_back(bucket_of(first_filler, 2'd3, 4'hF));
    check(!near_match(first_filler, record_b, 2'd3, 4'hF, unused_field),
          "setup: G0 is a near copy of B");

    packer_open = 1'b0;
    position_a = records_sent;
    send(1'b0, 4'h5, record_a);
    send(1'b0, 4'h5, record_b);
    send(1'b0, 4'hE, first_filler);
    for (int k = 3; k < STALL_STARTS; k++)
      send(1'b0, 4'hE, filler(2'd3, 4'hF, avoid));
    position_q1 = records_sent;
    send(1'b0, 4'h7, record_a);
    send(1'b1, 4'h6, CONFIG_WIDTH16_HASH_OFF);
    position_5 = records_sent;
    send(1'b0, 4'h8, record_b);
    send(1'b0, 4'h9, first_filler);
    check_stalled(base, "hash-off stall");

    packer_open = 1'b1;
    send(1'b1, 4'h6, CONFIG_WIDTH16);
    send(1'b0, 4'hA, record_b);
    wait_idle(400);

    expect_token(base + 16, exact(4'h7, position_a), "Q1 ahead of hash off");
    expect_token(base + 17, config_token(CONFIG_WIDTH16_HASH_OFF), "hash-off configuration");
    expect_token(base + 18, near16(4'h8, position_q1, 64'h0000_0000_0000_0004),
                 "R5 against the previous record");
    expect_token(base + 19, literal(4'h9, first_filler), "R6 with hash off");
    expect_token(base + 20, config_token(CONFIG_WIDTH16), "hash-on configuration");
    expect_token(base + 21, exact(4'hA, position_5), "R7 finds R5 inserted while hash off was set");

    // Reset with hash off set. The head table is read in the SRAM model: the
    // steps above leave entries in it, and the initialization after the
    // reset must clear every one before the lane returns its credits.
    send(1'b1, 4'h6, CONFIG_WIDTH16_HASH_OFF);
    wait_idle(400);
    heads_before = count_heads();
    check(heads_before >= MIN_HEADS,
          $sformatf("%0d head entries before the reset, expected at least %0d", heads_before,
                    MIN_HEADS));
    apply_reset(4);
    records_sent = 0;
    wait_credits(INPUT_QUEUE_DEPTH, 400);
    check(count_heads() == 0,
          $sformatf("%0d of %0d head entries not cleared after the reset", count_heads(),
                    heads_before));
    base       = received.size();
    record_h   = attributes(32'h3DCC_CCCD, 32'h3E4C_CCCD, 32'h3E99_999A, 32'h3ECC_CCCD);
    avoid.delete();
    avoid.push_back(bucket_of(record_h, 2'd0, 4'hF));
    position_h = records_sent;
    send(1'b0, 4'hB, record_h);
    send(1'b0, 4'hB, filler(2'd0, 4'hF, avoid));
    send(1'b0, 4'hC, record_h);
    wait_idle(400);
    expect_token(base + 2, exact(4'hC, position_h), "H3 after a reset with hash off set");

    // No-wait timing, from an idle lane with an empty token FIFO
    dispatches_before = dispatch_edges.size();
    credits_before    = credit_edges.size();
    tokens_before     = token_edges.size();
    send(1'b0, 4'hD, attributes(32'h4048_F5C3, 32'hC2F6_E979, 32'h3A83_126F, 32'h4479_C000));
    wait_idle(400);
    if (dispatch_edges.size() != dispatches_before + 1 || credit_edges.size() != credits_before + 1 ||
        token_edges.size() != tokens_before + 1) begin
      check(1'b0, $sformatf("no-wait entry: %0d dispatches, %0d credits and %0d tokens, expected one each",
                            dispatch_edges.size() - dispatches_before,
                            credit_edges.size() - credits_before, token_edges.size() - tokens_before));
    end else begin
      check(credit_edges[credits_before] == dispatch_edges[dispatches_before] + START_DELAY,
            $sformatf("no-wait entry: dispatched at edge %0d, credit returned at edge %0d, expected %0d",
                      dispatch_edges[dispatches_before], credit_edges[credits_before],
                      dispatch_edges[dispatches_before] + START_DELAY));
      check(token_edges[tokens_before] == dispatch_edges[dispatches_before] + TOKEN_DELAY,
            $sformatf("no-wait entry: dispatched at edge %0d, token sent at edge %0d, expected %0d",
                      dispatch_edges[dispatches_before], token_edges[tokens_before],
                      dispatch_edges[dispatches_before] + TOKEN_DELAY));
      $display("FIGURE no_wait_edges credit %0d token %0d",
               credit_edges[credits_before] - dispatch_edges[dispatches_before],
               token_edges[tokens_before] - dispatch_edges[dispatches_before]);
    end

    $display("FIGURE head_entries_before_reset %0d", heads_before);
    $display("FIGURE tokens %0d", received.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
