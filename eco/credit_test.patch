Packer credit (release 2.1): a unit bench of the lane that times a packer
credit returned to a lane holding none and the drain rate of a lane with a
backlog, at the default token FIFO depth and at 4, and a bench of the top
whose output must carry a beat on every edge while one lane drains its
backlog alone.

diff -ruN a/scripts/run_unit.sh b/scripts/run_unit.sh
--- a/scripts/run_unit.sh
+++ b/scripts/run_unit.sh
@@ -1,6 +1,6 @@
 #!/usr/bin/env bash
 # =============================================================================
-# run_unit.sh : unit benches of the BIST, clock gate, lane and packer
+# run_unit.sh : unit benches of the BIST, clock gate, lane, packer and top
 # =============================================================================
 set -u
 cd "$(dirname "$0")/.."
@@ -15,12 +15,17 @@
   "tests/unit/vac_clock_gate_tb.sv vac_clock_gate_tb"
   "tests/unit/vac_lane_stall_tb.sv vac_lane_stall_tb"
   "tests/unit/vac_top_packer_tb.sv vac_top_packer_tb"
+  "tests/unit/vac_lane_credit_tb.sv vac_lane_credit_tb"
+  "tests/unit/vac_lane_credit_tb.sv vac_lane_credit_tb -GTOKEN_FIFO_DEPTH=4"
+  "tests/unit/vac_top_drain_tb.sv vac_top_drain_tb"
 )
 sources=(rtl/vac_pkg.sv rtl/vac_clock_gate.sv rtl/vac_reset_reg.sv rtl/vac_mbist.sv
          rtl/vac_sram_256x128.sv rtl/vac_sram_256x32.sv rtl/vac_sram_64x256.sv
          rtl/vac_lane_input_queue.sv rtl/vac_lane_hash.sv rtl/vac_lane_match.sv
          rtl/vac_lane_token_build.sv rtl/vac_lane_token_fifo.sv rtl/vac_lane.sv
          rtl/vac_top_token_slots.sv rtl/vac_top_packer.sv
+         rtl/vac_test_access.sv rtl/vac_top_ingress.sv rtl/vac_top_staging.sv
+         rtl/vac_top_egress.sv rtl/vac_top.sv
          sram/*.v tb/models/ICGx1_ASAP7_75t_R.v)
 
 passed=0
diff -ruN a/tests/unit/vac_lane_credit_tb.sv b/tests/unit/vac_lane_credit_tb.sv
--- a/tests/unit/vac_lane_credit_tb.sv
+++ b/tests/unit/vac_lane_credit_tb.sv
@@ -0,0 +1,398 @@
+// =============================================================================
+// vac_lane_credit_tb.sv : lane packer credit return and drain rate
+// =============================================================================
+
+module vac_lane_credit_tb #(
+  parameter int TOKEN_FIFO_DEPTH = 12
+);
+
+  import vac_pkg::*;
+
+  localparam real HALF_PERIOD    = 0.5;
+  localparam int  WATCHDOG_EDGES = 5000;
+  localparam int  FILL_RECORDS   = 12;
+  localparam int  LATENCY_ROUNDS = 6;
+  localparam int  ROUND_EDGES    = 10;
+  localparam int  SETTLE_EDGES   = 16;
+  localparam int  MIN_BACKLOG    = 8;
+  localparam int  SPEND_DELAY    = 2;
+  localparam int  PLACE_DELAY    = 2;
+
+  // Enough records to fill the packer slots, the token FIFO and the input
+  // queue while no packer credit comes back.
+  localparam int  DRAIN_RECORDS  = PACKER_SLOTS + TOKEN_FIFO_DEPTH + INPUT_QUEUE_DEPTH;
+  localparam int  FILL_HELD      = FILL_RECORDS - PACKER_SLOTS < TOKEN_FIFO_DEPTH
+                                 ? FILL_RECORDS - PACKER_SLOTS : TOKEN_FIFO_DEPTH;
+
+  logic clk = 1'b0;
+
+  always #(HALF_PERIOD) clk = !clk;
+
+  // ---------------------------------------------------------------------------
+  // Design under test
+  // ---------------------------------------------------------------------------
+  logic         rst_n;
+  logic         rec_valid;
+  logic [127:0] rec_data;
+  logic [3:0]   rec_sid;
+  logic         rec_cfg;
+  logic         rec_credit;
+  logic         tok_valid;
+  logic [159:0] tok_data;
+  logic [2:0]   tok_words;
+  logic         tok_credit;
+  logic         mbist_done;
+  logic [1:0]   mbist_fail;
+  logic [1:0]   scan_out;
+
+  vac_lane #(
+    .TOKEN_FIFO_DEPTH (TOKEN_FIFO_DEPTH)
+  ) u_lane (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .rec_valid   (rec_valid),
+    .rec_data    (rec_data),
+    .rec_sid     (rec_sid),
+    .rec_cfg     (rec_cfg),
+    .rec_credit  (rec_credit),
+    .tok_valid   (tok_valid),
+    .tok_data    (tok_data),
+    .tok_words   (tok_words),
+    .tok_credit  (tok_credit),
+    .test_mode   (1'b0),
+    .scan_en     (1'b0),
+    .scan_in     (2'b00),
+    .scan_out    (scan_out),
+    .mbist_mode  (1'b0),
+    .mbist_start (1'b0),
+    .mbist_done  (mbist_done),
+    .mbist_fail  (mbist_fail)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Errors and watchdog
+  // ---------------------------------------------------------------------------
+  int errors = 0;
+  int edge_count = 0;
+
+  task automatic check(input bit condition, input string what);
+    if (!condition) begin
+      errors++;
+      $display("ERROR %s", what);
+    end
+  endtask
+
+  always @(posedge clk) begin
+    edge_count <= edge_count + 1;
+    if (edge_count > WATCHDOG_EDGES) begin
+      $display("ERROR watchdog after %0d edges", edge_count);
+      $display("BENCH FAIL");
+      $finish;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Records and tokens
+  // ---------------------------------------------------------------------------
+  // Every record differs from all others and the width code stays 0 after
+  // reset, so every token is a literal of its record.
+  typedef struct packed {
+    logic [3:0]   sid;
+    logic [127:0] data;
+  } entry_t;
+
+  typedef struct packed {
+    logic [2:0]   words;
+    logic [159:0] data;
+  } token_t;
+
+  int          record_index = 0;
+  logic [31:0] random_state = 32'h6A09_E667;
+
+  function automatic logic [31:0] random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  function automatic token_t literal(input entry_t entry);
+    token_t token;
+
+    token              = '0;
+    token.data[31:29]  = KIND_LITERAL;
+    token.data[26:23]  = entry.sid;
+    token.data[159:32] = entry.data;
+    token.words        = 3'd5;
+    return token;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Lane ports
+  // ---------------------------------------------------------------------------
+  // Inputs change on the falling edge, so the value seen at the falling edge
+  // after edge k is the one a register drives after k. A record credit seen
+  // there is spent at the next falling edge at the earliest, as the top does.
+  entry_t outbox       [$];
+  token_t expected     [$];
+  int     slot_sends   [$];
+  int     send_edges   [$];
+  int     free_edges   [$];
+  bit     sent_at      [int];
+  int     queue_credits  = 0;
+  int     record_credits = 0;
+  int     last_dispatch  = -2;
+  int     received       = 0;
+  int     usable_credits = 0;
+  int     credits_asked  = 0;
+  bit     packer_open    = 1'b0;
+  bit     in_reset       = 1'b1;
+
+  always @(negedge clk) begin
+    entry_t entry;
+    token_t token;
+    bit     place;
+
+    rec_valid  = 1'b0;
+    tok_credit = 1'b0;
+    if (!in_reset) begin
+      // dispatch at the lane rhythm
+      if (outbox.size() > 0 && queue_credits > 0 && edge_count >= last_dispatch + 2) begin
+        entry         = outbox.pop_front();
+        rec_valid     = 1'b1;
+        rec_cfg       = 1'b0;
+        rec_sid       = entry.sid;
+        rec_data      = entry.data;
+        queue_credits--;
+        last_dispatch = edge_count;
+        expected.push_back(literal(entry));
+      end
+
+      if (rec_credit) begin
+        queue_credits++;
+        record_credits++;
+      end
+
+      // tokens in order, each once
+      if (tok_valid) begin
+        token = {tok_words, tok_data};
+        if (expected.size() == 0) begin
+          check(1'b0, $sformatf("token %0d at edge %0d not expected: words %0d header %h",
+                                received, edge_count, tok_words, tok_data[31:0]));
+        end else begin
+          check(token == expected[0],
+                $sformatf("token %0d at edge %0d: words %0d header %h data %h, expected words %0d header %h data %h",
+                          received, edge_count, tok_words, tok_data[31:0], tok_data[159:32],
+                          expected[0].words, expected[0].data[31:0], expected[0].data[159:32]));
+          void'(expected.pop_front());
+        end
+        slot_sends.push_back(edge_count);
+        send_edges.push_back(edge_count);
+        sent_at[edge_count] = 1'b1;
+        received++;
+      end
+
+      // Packer slots. An open packer places the oldest token two edges after
+      // it was sent, and at most one token of the lane per edge. A closed
+      // packer frees a slot only when the sequence asks for it.
+      if (slot_sends.size() > 0)
+        place = packer_open ? slot_sends[0] + PLACE_DELAY <= edge_count : credits_asked > 0;
+      else
+        place = 1'b0;
+      if (place) begin
+        tok_credit = 1'b1;
+        free_edges.push_back(edge_count);
+        void'(slot_sends.pop_front());
+        if (!packer_open)
+          credits_asked--;
+      end
+
+      // A returned credit counts from the second edge after it is freed,
+      // the first edge at which the lane may spend it.
+      while (usable_credits < free_edges.size() &&
+             free_edges[usable_credits] + SPEND_DELAY <= edge_count)
+        usable_credits++;
+      if (tok_valid)
+        check(received - usable_credits <= PACKER_SLOTS,
+              $sformatf("token %0d at edge %0d: %0d tokens outstanding, limit %0d", received - 1,
+                        edge_count, received - usable_credits, PACKER_SLOTS));
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Sequence steps
+  // ---------------------------------------------------------------------------
+  task automatic wait_edges(input int count);
+    repeat (count) @(negedge clk);
+  endtask
+
+  task automatic wait_credits(input int count, input int limit);
+    for (int waited = 0; waited < limit && queue_credits < count; waited++)
+      @(negedge clk);
+    check(queue_credits >= count,
+          $sformatf("%0d input-queue credits after %0d edges, expected %0d", queue_credits,
+                    limit, count));
+  endtask
+
+  task automatic wait_sent(input int limit);
+    for (int waited = 0; waited < limit && outbox.size() > 0; waited++)
+      @(negedge clk);
+    check(outbox.size() == 0, $sformatf("%0d records not dispatched", outbox.size()));
+  endtask
+
+  // every token received and its packer slot freed
+  task automatic wait_idle(input int limit);
+    for (int waited = 0; waited < limit && (outbox.size() > 0 || expected.size() > 0 ||
+                                            slot_sends.size() > 0); waited++)
+      @(negedge clk);
+    check(outbox.size() == 0 && expected.size() == 0 && slot_sends.size() == 0,
+          $sformatf("not idle: %0d to send, %0d tokens due, %0d slots held", outbox.size(),
+                    expected.size(), slot_sends.size()));
+    wait_edges(4);
+  endtask
+
+  task automatic apply_reset(input int cycles);
+    @(negedge clk);
+    in_reset   = 1'b1;
+    rst_n      = 1'b0;
+    rec_valid  = 1'b0;
+    tok_credit = 1'b0;
+    wait_edges(cycles);
+    outbox.delete();
+    expected.delete();
+    slot_sends.delete();
+    send_edges.delete();
+    free_edges.delete();
+    sent_at.delete();
+    queue_credits  = 0;
+    record_credits = 0;
+    received       = 0;
+    usable_credits = 0;
+    credits_asked  = 0;
+    rst_n          = 1'b1;
+    in_reset       = 1'b0;
+  endtask
+
+  task automatic send_records(input int count);
+    for (int k = 0; k < count; k++) begin
+      record_index++;
+      outbox.push_back('{4'(record_index),
+                         {32'(record_index), random_word(), random_word(), random_word()}});
+    end
+  endtask
+
+  // Every start returns a record credit on top of the initial ones, so the
+  // tokens finished in the lane are known at the ports once the pipeline is
+  // empty.
+  function automatic int tokens_held();
+    return record_credits - INPUT_QUEUE_DEPTH - received;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+  int tokens_before;
+  int frees_before;
+  int freed;
+  int held;
+  int first_edge;
+  int carried;
+
+  initial begin : stimulus
+    rst_n      = 1'b0;
+    rec_valid  = 1'b0;
+    rec_cfg    = 1'b0;
+    rec_sid    = '0;
+    rec_data   = '0;
+    tok_credit = 1'b0;
+
+    // Credit return latency
+    apply_reset(4);
+    wait_credits(INPUT_QUEUE_DEPTH, 400);
+    packer_open = 1'b0;
+    send_records(FILL_RECORDS);
+    wait_sent(200);
+    wait_edges(SETTLE_EDGES);
+    check(received == PACKER_SLOTS,
+          $sformatf("fill: %0d tokens on the initial packer credits, expected %0d", received,
+                    PACKER_SLOTS));
+    check(tokens_held() == FILL_HELD,
+          $sformatf("fill: %0d tokens held in the lane, expected %0d", tokens_held(), FILL_HELD));
+
+    for (int round = 1; round <= LATENCY_ROUNDS; round++) begin
+      check(tokens_held() > 0, $sformatf("latency round %0d: no token held in the lane", round));
+      check(slot_sends.size() == PACKER_SLOTS,
+            $sformatf("latency round %0d: %0d packer slots held, expected %0d", round,
+                      slot_sends.size(), PACKER_SLOTS));
+      tokens_before = received;
+      frees_before  = free_edges.size();
+      credits_asked++;
+      while (free_edges.size() == frees_before)
+        @(negedge clk);
+      freed = free_edges[$];
+      wait_edges(ROUND_EDGES);
+
+      check(received == tokens_before + 1,
+            $sformatf("latency round %0d: %0d tokens for one credit", round, received - tokens_before));
+      if (received > tokens_before)
+        check(send_edges[tokens_before] == freed + SPEND_DELAY,
+              $sformatf("latency round %0d: credit freed at edge %0d, token sent at edge %0d, expected edge %0d",
+                        round, freed, send_edges[tokens_before], freed + SPEND_DELAY));
+    end
+
+    packer_open = 1'b1;
+    wait_idle(400);
+    check(received == FILL_RECORDS,
+          $sformatf("latency: %0d tokens, expected %0d", received, FILL_RECORDS));
+
+    // Drain rate
+    apply_reset(4);
+    wait_credits(INPUT_QUEUE_DEPTH, 400);
+    packer_open = 1'b0;
+    send_records(DRAIN_RECORDS);
+    wait_sent(400);
+    wait_edges(SETTLE_EDGES);
+    held = tokens_held();
+    check(received == PACKER_SLOTS,
+          $sformatf("drain: %0d tokens on the initial packer credits, expected %0d", received,
+                    PACKER_SLOTS));
+    check(expected.size() >= MIN_BACKLOG,
+          $sformatf("drain: backlog of %0d tokens, expected at least %0d", expected.size(),
+                    MIN_BACKLOG));
+    check(held == TOKEN_FIFO_DEPTH,
+          $sformatf("drain: %0d tokens held in the lane, expected %0d", held, TOKEN_FIFO_DEPTH));
+
+    // The held tokens leave from the FIFO, one on every edge from the first
+    // edge at which a returned credit can be spent.
+    packer_open = 1'b1;
+    while (free_edges.size() == 0)
+      @(negedge clk);
+    first_edge = free_edges[0] + SPEND_DELAY;
+    while (edge_count < first_edge + held)
+      @(negedge clk);
+
+    carried = 0;
+    for (int e = first_edge; e < first_edge + held; e++) begin
+      if (sent_at.exists(e))
+        carried++;
+      else
+        check(1'b0, $sformatf("drain: no token at edge %0d, %0d edges after the first slot was freed",
+                              e, e - free_edges[0]));
+    end
+    check(carried == held,
+          $sformatf("drain: %0d of %0d edges from edge %0d carried a token", carried, held,
+                    first_edge));
+
+    wait_idle(400);
+    check(received == DRAIN_RECORDS,
+          $sformatf("drain: %0d tokens, expected %0d", received, DRAIN_RECORDS));
+
+    $display("FIGURE drain_edges %0d of %0d", carried, held);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/unit/vac_top_drain_tb.sv b/tests/unit/vac_top_drain_tb.sv
--- a/tests/unit/vac_top_drain_tb.sv
+++ b/tests/unit/vac_top_drain_tb.sv
@@ -0,0 +1,305 @@
+// =============================================================================
+// vac_top_drain_tb.sv : output rate of one lane draining its backlog alone
+// =============================================================================
+// All four lanes are fed literals at full rate until their queues are full,
+// then only lane 1. Once the other lanes have left the output, lane 1 drains
+// its token FIFO alone, and its packer slots must then carry one token per
+// edge (Specification, section 7), so with out_ready high a beat leaves on
+// every edge. Every beat is checked against the records of its lane, in
+// order.
+
+module vac_top_drain_tb;
+
+  import vac_pkg::*;
+
+  localparam real HALF_PERIOD    = 0.5;
+  localparam int  WATCHDOG_EDGES = 3000;
+  localparam int  FILL_EDGES     = 200;
+  localparam int  SOLO_EDGES     = 300;
+  localparam int  DRAIN_LANE     = 1;
+  localparam int  DRAIN_WINDOW   = 16;
+
+  logic clk = 1'b0;
+
+  always #(HALF_PERIOD) clk = !clk;
+
+  // ---------------------------------------------------------------------------
+  // Design under test
+  // ---------------------------------------------------------------------------
+  logic         rst_n;
+  logic         in_valid;
+  logic         in_ready;
+  logic [255:0] in_data;
+  logic [1:0]   in_keep;
+  logic [7:0]   in_sid;
+  logic         in_cfg;
+  logic         out_valid;
+  logic         out_ready;
+  logic [255:0] out_data;
+  logic [9:0]   scan_out;
+  logic         mbist_done;
+  logic [9:0]   mbist_fail;
+
+  vac_top u_top (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .in_valid    (in_valid),
+    .in_ready    (in_ready),
+    .in_data     (in_data),
+    .in_keep     (in_keep),
+    .in_sid      (in_sid),
+    .in_cfg      (in_cfg),
+    .out_valid   (out_valid),
+    .out_ready   (out_ready),
+    .out_data    (out_data),
+    .test_mode   (1'b0),
+    .scan_en     (1'b0),
+    .scan_in     (10'd0),
+    .scan_out    (scan_out),
+    .mbist_mode  (1'b0),
+    .mbist_start (1'b0),
+    .mbist_done  (mbist_done),
+    .mbist_fail  (mbist_fail)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Errors
+  // ---------------------------------------------------------------------------
+  int errors = 0;
+
+  task automatic check(input bit condition, input string what);
+    if (!condition) begin
+      errors++;
+      $display("ERROR %s", what);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Records
+  // ---------------------------------------------------------------------------
+  // Every record differs from all others and the width code stays 0 after
+  // reset, so every token is a 5-word literal and every beat holds one.
+  typedef struct packed {
+    logic [3:0]   sid;
+    logic [127:0] data;
+  } entry_t;
+
+  int          record_index = 0;
+  logic [31:0] random_state = 32'hBB67_AE85;
+
+  function automatic logic [31:0] random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  function automatic entry_t new_record(input int lane);
+    record_index++;
+    return '{4'((record_index << 2) | lane),
+             {32'(record_index), random_word(), random_word(), random_word()}};
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Ports, seen at each rising edge before it takes effect
+  // ---------------------------------------------------------------------------
+  entry_t expected     [LANES][$];
+  int     accepted     [LANES];
+  int     transferred  [LANES];
+  int     out_edges    [$];
+  int     out_lanes    [$];
+  int     backlog_at   [int];
+  int     edge_count   = 0;
+  bit     in_reset     = 1'b1;
+  bit     taken        = 1'b0;
+
+  always @(posedge clk) begin
+    int     lane;
+    entry_t entry;
+
+    edge_count++;
+    taken = 1'b0;
+    if (edge_count > WATCHDOG_EDGES) begin
+      $display("ERROR watchdog after %0d edges", edge_count);
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    if (!in_reset && in_valid && in_ready) begin
+      taken = 1'b1;
+      for (int slot = 0; slot < 2; slot++) begin
+        if (in_keep[slot]) begin
+          lane = int'(in_sid[4*slot +: 2]);
+          expected[lane].push_back('{in_sid[4*slot +: 4], in_data[128*slot +: 128]});
+          accepted[lane]++;
+        end
+      end
+    end
+
+    if (!in_reset && out_valid && out_ready) begin
+      lane = int'(out_data[28:27]);
+      if (expected[lane].size() == 0) begin
+        check(1'b0, $sformatf("beat at edge %0d for lane %0d not expected: header %h", edge_count,
+                              lane, out_data[31:0]));
+      end else begin
+        entry = expected[lane].pop_front();
+        check(out_data[31:0] == {KIND_LITERAL, 2'(lane), entry.sid, 23'd0} &&
+              out_data[159:32] == entry.data && out_data[255:160] == '0,
+              $sformatf("beat at edge %0d for lane %0d: header %h data %h, expected sid %h data %h",
+                        edge_count, lane, out_data[31:0], out_data[159:32], entry.sid,
+                        entry.data));
+      end
+      transferred[lane]++;
+      out_edges.push_back(edge_count);
+      out_lanes.push_back(lane);
+    end
+
+    // records of the draining lane accepted and not yet transferred
+    backlog_at[edge_count] = accepted[DRAIN_LANE] - transferred[DRAIN_LANE];
+  end
+
+  // ---------------------------------------------------------------------------
+  // Sequence steps
+  // ---------------------------------------------------------------------------
+  // Inputs change on the falling edge and are held until they are taken.
+  task automatic offer_records(input int lane_a, input int lane_b);
+    entry_t a;
+    entry_t b;
+
+    a        = new_record(lane_a);
+    in_valid = 1'b1;
+    in_cfg   = 1'b0;
+    in_data  = '0;
+    in_sid   = '0;
+    in_keep  = 2'b01;
+    in_data[127:0] = a.data;
+    in_sid[3:0]    = a.sid;
+    if (lane_b >= 0) begin
+      b                = new_record(lane_b);
+      in_keep          = 2'b11;
+      in_data[255:128] = b.data;
+      in_sid[7:4]      = b.sid;
+    end
+  endtask
+
+  task automatic idle_input();
+    in_valid = 1'b0;
+    in_keep  = 2'b00;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+  int first;
+  int carried;
+  int run_length;
+  int backlog;
+  int last_other;
+  int beat;
+  int waited;
+  bit found;
+
+  initial begin : stimulus
+    rst_n     = 1'b0;
+    in_valid  = 1'b0;
+    in_data   = '0;
+    in_keep   = 2'b00;
+    in_sid    = '0;
+    in_cfg    = 1'b0;
+    out_ready = 1'b1;
+    foreach (accepted[lane]) begin
+      accepted[lane]    = 0;
+      transferred[lane] = 0;
+    end
+
+    repeat (4) @(negedge clk);
+    rst_n    = 1'b1;
+    in_reset = 1'b0;
+    waited   = 0;
+    while (!in_ready && waited < 600) begin
+      @(negedge clk);
+      waited++;
+    end
+    check(in_ready, "in_ready still low 600 edges after reset");
+
+    // Fill: two records a beat, lanes 0 and 1, then 2 and 3.
+    beat = 0;
+    offer_records(0, 1);
+    repeat (FILL_EDGES) begin
+      @(negedge clk);
+      if (taken) begin
+        beat++;
+        offer_records(2 * (beat % 2), 2 * (beat % 2) + 1);
+      end
+    end
+
+    // The draining lane alone, as fast as in_ready allows.
+    @(negedge clk);
+    while (!taken)
+      @(negedge clk);
+    offer_records(DRAIN_LANE, -1);
+    repeat (SOLO_EDGES) begin
+      @(negedge clk);
+      if (taken)
+        offer_records(DRAIN_LANE, -1);
+    end
+    @(negedge clk);
+    while (!taken)
+      @(negedge clk);
+    idle_input();
+
+    waited = 0;
+    while (waited < 400 && (expected[0].size() + expected[1].size() + expected[2].size() +
+                            expected[3].size()) > 0) begin
+      @(negedge clk);
+      waited++;
+    end
+    foreach (expected[lane])
+      check(expected[lane].size() == 0,
+            $sformatf("lane %0d: %0d records accepted and never transferred", lane,
+                      expected[lane].size()));
+
+    // The window opens at the edge after the last beat of another lane, and
+    // the draining lane must then hold a record for each of its edges.
+    last_other = 0;
+    foreach (out_edges[k])
+      if (out_lanes[k] != DRAIN_LANE)
+        last_other = out_edges[k];
+    check(last_other > 0, "no beat of another lane");
+    first   = last_other + 1;
+    backlog = backlog_at[last_other];
+    check(backlog >= DRAIN_WINDOW,
+          $sformatf("lane %0d holds %0d records when it drains alone, expected at least %0d",
+                    DRAIN_LANE, backlog, DRAIN_WINDOW));
+
+    carried    = 0;
+    run_length = 0;
+    foreach (out_edges[k]) begin
+      if (out_edges[k] >= first && out_edges[k] < first + DRAIN_WINDOW)
+        carried++;
+      if (out_edges[k] == first + run_length)
+        run_length++;
+    end
+    for (int e = first; e < first + DRAIN_WINDOW; e++) begin
+      found = 1'b0;
+      foreach (out_edges[k])
+        if (out_edges[k] == e)
+          found = 1'b1;
+      if (!found)
+        check(1'b0, $sformatf("no beat at edge %0d while lane %0d drains alone (from edge %0d)",
+                              e, DRAIN_LANE, first));
+    end
+
+    $display("FIGURE records %0d %0d %0d %0d", accepted[0], accepted[1], accepted[2],
+             accepted[3]);
+    $display("FIGURE drain_backlog %0d at edge %0d", backlog, last_other);
+    $display("FIGURE drain_beats %0d of %0d edges", carried, DRAIN_WINDOW);
+    $display("FIGURE drain_run %0d edges", run_length);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+endmodule
