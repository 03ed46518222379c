// =============================================================================
// vac_tb.sv : self-checking top-level testbench for vac_top
// =============================================================================

`timescale 1ns/1ps

// A copy of the sources outside the project's root names its own case folder.
`ifndef VAC_CASE_FOLDER
`define VAC_CASE_FOLDER "tests/cases/"
`endif

module vac_tb;

  // ---------------------------------------------------------------------------
  // Specification constants
  // ---------------------------------------------------------------------------
  localparam int RESET_CYCLES       = 4;
  localparam int INIT_CYCLES        = 256;
  localparam int STAGING_DELAY      = 3;
  localparam int LATENCY_LIMIT      = 15;
  localparam int UNSATURATED_WORST  = 14;
  localparam int DISPATCH_TO_WRITE  = 9;
  localparam int ROUND_ROBIN_TURN   = 4;
  localparam int LATE_EDGES         = 6;
  localparam int WINDOW_DEPTH       = 256;
  localparam int MBIST_MIN_CYCLES   = 2560;
  localparam int MBIST_CYCLES       = 2600;
  localparam int FLAG_ALLOWANCE     = MBIST_CYCLES - MBIST_MIN_CYCLES + 1;

  localparam logic [2:0] KIND_LITERAL = 3'd1;
  localparam logic [2:0] KIND_EXACT   = 3'd2;
  localparam logic [2:0] KIND_NEAR    = 3'd3;
  localparam logic [2:0] KIND_CONFIG  = 3'd4;

  // ---------------------------------------------------------------------------
  // Bench limits
  // ---------------------------------------------------------------------------
  localparam int MAX_EDGES          = 65536;
  localparam int REPORT_LIMIT       = 20;
  localparam int START_WAIT         = 64;
  localparam int ENTRY_NONE         = 32'h7fff_ffff;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic [255:0] in_data     = '0;
  logic [1:0]   in_keep     = 2'b00;
  logic [7:0]   in_sid      = 8'd0;
  logic         in_cfg      = 1'b0;
  logic         out_valid;
  logic         out_ready   = 1'b0;
  logic [255:0] out_data;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [9:0]   scan_in     = '0;
  logic [9:0]   scan_out;
  logic         mbist_mode  = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [9:0]   mbist_fail;

  vac_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_sid      (in_sid),
    .in_cfg      (in_cfg),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  vac_port_monitor #(
    .RESET_CYCLES (RESET_CYCLES),
    .INIT_CYCLES  (INIT_CYCLES)
  ) u_port_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_sid      (in_sid),
    .in_cfg      (in_cfg),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .mbist_mode  (mbist_mode),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   keep;
    logic [7:0]   sid;
    logic         cfg;
    logic [15:0]  gap;
  } beat_t;

  typedef struct packed {
    logic [159:0] words;
    logic [2:0]   length;
    logic         is_record;
    logic [31:0]  accept_edge;
    logic [31:0]  entry;
    logic [31:0]  free_write_edge;
  } token_t;

  typedef struct {
    int entry;
    int lane;
    int accept_edge;
    int free_write_edge;
    int write_edge;
    int previous_write;
  } written_record_t;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string           test_name;
  real             period_ns;
  int              seed;
  longint unsigned random_state;
  longint unsigned noise_state;

  int           edge_count  = 0;
  int           edge_limit  = 40000;
  int           low_run     = 0;
  logic         armed       = 1'b0;
  int           error_count = 0;

  // requests from the test sequence, applied at the next falling edge
  logic         reset_request       = 1'b1;
  logic         mbist_mode_request  = 1'b0;
  logic         mbist_start_request = 1'b0;
  logic         out_ready_request   = 1'b0;
  logic         stall_generator     = 1'b0;
  int           stall_left          = 0;
  int           run_left            = 0;
  int           stall_lengths [$];

  beat_t        beat_queue [$];
  logic         in_fire  = 1'b0;
  logic         out_fire = 1'b0;

  // observations
  logic         in_ready_seen     = 1'b0;
  logic         out_valid_seen    = 1'b0;
  logic         mbist_done_seen   = 1'b0;
  logic [9:0]   mbist_fail_seen   = '0;
  int           ready_low_run     = 0;
  int           ready_low_longest = 0;
  int           mbist_start_edge  = -1;
  int           mbist_done_edge   = -1;

  // memory BIST plan
  logic         flag_watch        = 1'b0;
  logic [9:0]   flag_reported     = '0;
  int           first_faulty_read [10];
  int           flag_rise         [10];

  // lane model
  logic [31:0]  head_table   [4][WINDOW_DEPTH];
  logic [127:0] window       [4][WINDOW_DEPTH];
  logic [7:0]   write_position [4];
  int           fill_count     [4];
  logic [1:0]   width_code     [4];
  logic [3:0]   enables        [4];
  logic         hash_off       [4];
  token_t       expected       [4][$];
  int           next_dispatch  [4];
  int           lane_write_edge [4];
  written_record_t written_records [$];

  // measurements
  logic         measure_latency   = 1'b0;
  int           latency_max       = 0;
  int           latency_records   = 0;
  int           output_limited    = 0;
  int           limited_by_lane   = 0;
  int           entry_count       = 0;
  int           late_entry        = -1;
  int           records_accepted  = 0;
  int           first_record_edge = -1;
  int           tokens_checked    = 0;
  int           beats_checked     = 0;
  int           oldest_entry_at [MAX_EDGES];
  byte          records_at  [MAX_EDGES];

  // reference cases
  localparam int CASE_BEATS  = 4096;
  localparam int CASE_TOKENS = 8192;
  localparam int CASE_COUNT  = 8;
  logic [271:0] case_beats  [CASE_BEATS];
  logic [167:0] case_tokens [CASE_TOKENS];

  // stimulus memory
  logic [127:0] last_record  [4];
  logic [127:0] pool         [4][16];
  logic [1:0]   stimulus_width_code = 2'd0;
  logic [3:0]   stimulus_enables    = 4'hf;

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------
  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_count + 1, message);
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A private xorshift generator keeps the stimulus the same in every
  // simulator and in gate-level runs that reseed $urandom.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // Idle payload and output stalls draw from their own stream, whose use
  // depends on the DUT's timing, so the stimulus stays the same.
  function automatic logic [31:0] noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random_word();
    return int'(value % 32'(limit));
  endfunction

  // Random calls stay in separate statements, because the order in which a
  // simulator evaluates the operands of one expression is not defined.
  function automatic logic [127:0] random_record();
    logic [127:0] record;
    for (int i = 0; i < 4; i++)
      record[32*i +: 32] = random_word();
    return record;
  endfunction

  // ---------------------------------------------------------------------------
  // Compression model
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic int delta_width(input logic [1:0] code);
    case (code)
      2'd0:    return 0;
      2'd1:    return 4;
      2'd2:    return 8;
      default: return 16;
    endcase
  endfunction

  function automatic logic [31:0] record_hash(input logic [127:0] record,
                                              input logic [1:0] code,
                                              input logic [3:0] enable);
    int          width;
    logic [31:0] mask;
    logic [31:0] masked [4];
    width = delta_width(code);
    mask  = ~((32'd1 << width) - 32'd1);
    for (int i = 0; i < 4; i++)
      masked[i] = enable[i] ? (record[32*i +: 32] & mask) : record[32*i +: 32];
    return masked[0] ^ rotate_left(masked[1], 5) ^ rotate_left(masked[2], 11) ^ rotate_left(masked[3], 17);
  endfunction

  function automatic logic [7:0] hash_bucket(input logic [31:0] hash);
    return hash[7:0] ^ hash[15:8] ^ hash[23:16] ^ hash[31:24];
  endfunction

  function automatic logic near_match(input logic [127:0] record,
                                      input logic [127:0] reference,
                                      input int width,
                                      input logic [3:0] enable);
    logic [31:0] delta;
    if (width == 0)
      return 1'b0;
    for (int i = 0; i < 4; i++) begin
      delta = record[32*i +: 32] - reference[32*i +: 32];
      if (enable[i]) begin
        if (delta + (32'd1 << (width - 1)) >= (32'd1 << width))
          return 1'b0;
      end else if (delta != 32'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic model_reset();
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++)
        head_table[lane][entry] = 32'd0;
      write_position[lane] = 8'd0;
      fill_count[lane]     = 0;
      width_code[lane]     = 2'd0;
      enables[lane]        = 4'hf;
      hash_off[lane]       = 1'b0;
      expected[lane].delete();
      next_dispatch[lane]  = 0;
      lane_write_edge[lane] = -MAX_EDGES;
    end
  endtask

  task automatic model_record(input int lane, input logic [3:0] sid,
                              input logic [127:0] record, input int accept_edge,
                              input int free_write_edge);
    int          width;
    logic [31:0] hash;
    logic [7:0]  bucket;
    logic [22:0] tag;
    logic [31:0] head;
    logic [7:0]  position;
    logic [7:0]  age;
    logic [7:0]  previous_position;
    logic        candidate_valid;
    logic        previous_valid;
    logic [127:0] candidate;
    logic [127:0] previous;
    logic [127:0] reference;
    logic [7:0]  reference_position;
    logic [2:0]  kind;
    logic [63:0] field;
    logic [31:0] delta;
    logic [31:0] low_mask;
    token_t      token;

    width    = delta_width(width_code[lane]);
    hash     = record_hash(record, width_code[lane], enables[lane]);
    bucket   = hash_bucket(hash);
    tag      = hash[31:9];
    head     = head_table[lane][bucket];
    position = head[30:23];
    age      = write_position[lane] - 8'd1 - position;

    candidate_valid   = head[31] && head[22:0] == tag && int'(age) < fill_count[lane] && !hash_off[lane];
    candidate         = window[lane][position];
    previous_valid    = fill_count[lane] > 0;
    previous_position = write_position[lane] - 8'd1;
    previous          = window[lane][previous_position];

    if (candidate_valid && record == candidate) begin
      kind = KIND_EXACT;
      reference_position = position;
    end else if (previous_valid && record == previous) begin
      kind = KIND_EXACT;
      reference_position = previous_position;
    end else if (candidate_valid && near_match(record, candidate, width, enables[lane])) begin
      kind = KIND_NEAR;
      reference_position = position;
    end else if (previous_valid && near_match(record, previous, width, enables[lane])) begin
      kind = KIND_NEAR;
      reference_position = previous_position;
    end else begin
      kind = KIND_LITERAL;
      reference_position = 8'd0;
    end
    reference = window[lane][reference_position];

    token.words           = '0;
    token.is_record       = 1'b1;
    token.accept_edge     = accept_edge;
    token.entry           = entry_count;
    token.free_write_edge = free_write_edge;
    case (kind)
      KIND_EXACT: begin
        token.words[31:0] = {KIND_EXACT, 2'(lane), sid, reference_position, 2'd0, 4'd0, 1'b0, 8'd0};
        token.length      = 3'd1;
      end
      KIND_NEAR: begin
        field    = '0;
        low_mask = (32'd1 << width) - 32'd1;
        for (int i = 0; i < 4; i++) begin
          delta = record[32*i +: 32] - reference[32*i +: 32];
          if (enables[lane][i])
            field = field | (64'(delta & low_mask) << (i * width));
        end
        token.words[31:0]  = {KIND_NEAR, 2'(lane), sid, reference_position, width_code[lane], 4'd0, 1'b0, 8'd0};
        token.words[95:32] = field;
        token.length       = (width == 16) ? 3'd3 : 3'd2;
      end
      default: begin
        token.words[31:0]   = {KIND_LITERAL, 2'(lane), sid, 8'd0, 2'd0, 4'd0, 1'b0, 8'd0};
        token.words[159:32] = record;
        token.length        = 3'd5;
      end
    endcase
    expected[lane].push_back(token);

    // insert
    head_table[lane][bucket]     = {1'b1, write_position[lane], tag};
    window[lane][write_position[lane]] = record;
    write_position[lane]         = write_position[lane] + 8'd1;
    if (fill_count[lane] < WINDOW_DEPTH)
      fill_count[lane] = fill_count[lane] + 1;
  endtask

  task automatic model_config(input int lane, input logic [9:0] fields, input int accept_edge,
                              input int free_write_edge);
    token_t token;
    width_code[lane] = fields[1:0];
    enables[lane]    = fields[7:4];
    hash_off[lane]   = fields[9];
    if (fields[8]) begin
      write_position[lane] = 8'd0;
      fill_count[lane]     = 0;
    end
    token.words       = '0;
    token.words[31:0] = {KIND_CONFIG, 2'(lane), 4'd0, 8'd0, fields[1:0], fields[7:4], fields[8], fields[9], 7'd0};
    token.length          = 3'd1;
    token.is_record       = 1'b0;
    token.accept_edge     = accept_edge;
    token.entry           = entry_count;
    token.free_write_edge = free_write_edge;
    expected[lane].push_back(token);
  endtask

  // ---------------------------------------------------------------------------
  // Admission check
  // ---------------------------------------------------------------------------
  // Dispatch times ignore credits. Credits only delay dispatch, so a beat
  // that this schedule already forbids must also be refused by the DUT.
  function automatic int dispatch_entry(input int lane, input int accept_edge);
    int dispatch_edge;
    dispatch_edge = (next_dispatch[lane] > accept_edge + 1) ? next_dispatch[lane] : accept_edge + 1;
    next_dispatch[lane] = dispatch_edge + 2;
    return dispatch_edge;
  endfunction

  task automatic check_admission(input int transfer_edge);
    for (int lane = 0; lane < 4; lane++)
      if (next_dispatch[lane] > transfer_edge + 2)
        report_error($sformatf("in_ready high although lane %0d cannot dispatch a two-record beat in time (next dispatch edge %0d)",
                               lane, next_dispatch[lane]));
  endtask

  // ---------------------------------------------------------------------------
  // Input transfers
  // ---------------------------------------------------------------------------
  // Every entry is numbered in acceptance order, slot 0 first, and gets the
  // staging write edge that a free output would give it.
  task automatic model_beat(input beat_t beat, input int transfer_edge);
    int lane;
    int free_write_edge;
    if (beat.cfg) begin
      for (lane = 0; lane < 4; lane++) begin
        free_write_edge = dispatch_entry(lane, transfer_edge) + DISPATCH_TO_WRITE;
        model_config(lane, beat.data[9:0], transfer_edge, free_write_edge);
        entry_count = entry_count + 1;
      end
      return;
    end
    for (int slot = 0; slot < 2; slot++)
      if (beat.keep[slot]) begin
        lane = int'(beat.sid[4*slot +: 2]);
        free_write_edge = dispatch_entry(lane, transfer_edge) + DISPATCH_TO_WRITE;
        model_record(lane, beat.sid[4*slot +: 4], beat.data[128*slot +: 128], transfer_edge, free_write_edge);
        entry_count = entry_count + 1;
      end
  endtask

  task automatic accept_beat(input beat_t beat, input int transfer_edge);
    model_beat(beat, transfer_edge);
    if (beat.cfg)
      return;
    for (int slot = 0; slot < 2; slot++) begin
      if (beat.keep[slot]) begin
        records_accepted = records_accepted + 1;
        if (first_record_edge < 0)
          first_record_edge = transfer_edge;
        if (transfer_edge < MAX_EDGES)
          records_at[transfer_edge] = records_at[transfer_edge] + 8'sd1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency
  // ---------------------------------------------------------------------------
  // Records are judged after the drain, when every beat of the run is known.
  task automatic note_written(input token_t token, input int lane, input int write_edge, input int previous_write);
    written_record_t record;
    record.entry           = int'(token.entry);
    record.lane            = lane;
    record.accept_edge     = int'(token.accept_edge);
    record.free_write_edge = int'(token.free_write_edge);
    record.write_edge      = write_edge;
    record.previous_write  = previous_write;
    if (record.entry == late_entry)
      record.write_edge = record.write_edge + LATE_EDGES;
    written_records.push_back(record);
  endtask

  // A record over the unsaturated worst case is output-limited when every
  // edge from its free-output write edge to the edge before its own write
  // is covered: the beat written there holds a token of an earlier entry,
  // or the edge lies within one round-robin turn after the lane's next token
  // can first be placed, which is up to two edges after the placement of the
  // lane's previous entry. Every other record must meet the latency limit.
  task automatic judge_latency();
    written_record_t record;
    int    latency;
    int    uncovered_edge;
    logic  by_lane;
    string uncovered;
    foreach (written_records[i]) begin
      record  = written_records[i];
      latency = record.write_edge - record.accept_edge;

      if (latency > UNSATURATED_WORST) begin
        uncovered_edge = -1;
        by_lane        = 1'b0;
        for (int e = record.free_write_edge; e < record.write_edge && uncovered_edge < 0; e++) begin
          if (e >= 0 && e < MAX_EDGES && oldest_entry_at[e] < record.entry)
            continue;
          if (e <= record.previous_write + ROUND_ROBIN_TURN)
            by_lane = 1'b1;
          else
            uncovered_edge = e;
        end
        if (uncovered_edge < 0) begin
          output_limited = output_limited + 1;
          if (by_lane)
            limited_by_lane = limited_by_lane + 1;
          continue;
        end
        if (latency > LATENCY_LIMIT) begin
          uncovered = "no beat";
          if (uncovered_edge < MAX_EDGES && oldest_entry_at[uncovered_edge] != ENTRY_NONE)
            uncovered = "a beat of later entries only";
          report_error($sformatf("record %0d (lane %0d, accepted at edge %0d) has latency %0d: free-output write edge %0d, %s at edge %0d, previous entry of the lane written at edge %0d",
                                 record.entry, record.lane, record.accept_edge, latency,
                                 record.free_write_edge, uncovered, uncovered_edge, record.previous_write));
        end
      end

      latency_records = latency_records + 1;
      if (latency > latency_max)
        latency_max = latency;
    end
    written_records.delete();
  endtask

  task automatic check_beat(input logic [255:0] beat, input int transfer_edge);
    int          index;
    int          lane;
    logic [31:0] header;
    logic [159:0] received;
    token_t      token;
    int          write_edge;
    index = 0;
    beats_checked = beats_checked + 1;
    while (index < 8) begin
      header = beat[32*index +: 32];
      if (header == 32'd0) begin
        index = index + 1;
        continue;
      end
      lane = int'(header[28:27]);
      if (expected[lane].size() == 0) begin
        report_error($sformatf("unexpected token %h in word %0d for lane %0d", header, index, lane));
        return;
      end
      token = expected[lane].pop_front();
      if (index + int'(token.length) > 8) begin
        report_error($sformatf("lane %0d token %h expected with %0d words at word %0d", lane,
                               token.words[31:0], token.length, index));
        return;
      end
      received = '0;
      for (int w = 0; w < int'(token.length); w++)
        received[32*w +: 32] = beat[32*(index + w) +: 32];
      if (received != token.words) begin
        report_error($sformatf("lane %0d token mismatch at word %0d: expected %h got %h (accepted at edge %0d)",
                               lane, index, token.words, received, token.accept_edge));
        return;
      end
      tokens_checked = tokens_checked + 1;
      write_edge = transfer_edge - STAGING_DELAY;
      if (token.is_record && measure_latency)
        note_written(token, lane, write_edge, lane_write_edge[lane]);
      lane_write_edge[lane] = write_edge;
      if (write_edge >= 0 && write_edge < MAX_EDGES && int'(token.entry) < oldest_entry_at[write_edge])
        oldest_entry_at[write_edge] = int'(token.entry);
      index = index + int'(token.length);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock and edge count
  // ---------------------------------------------------------------------------
  // clk starts at 0 from its declaration, so no simulator sees a falling
  // edge at time 0
  initial begin
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      low_run <= low_run + 1;
      if (low_run + 1 >= RESET_CYCLES)
        armed <= 1'b1;
    end else begin
      low_run <= 0;
    end
    if (edge_count >= edge_limit) begin
      $display("ERROR watchdog: run %s exceeded %0d edges", test_name, edge_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Port driver and transfer capture
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge and the DUT's outputs are read there,
  // so the transfer at the next rising edge is known before it happens and
  // no ordering between the bench and gated clocks in the DUT matters.
  always @(negedge clk) begin : driver
    int    next_edge;
    beat_t beat;
    next_edge = edge_count + 1;

    // inputs for the next edge
    mbist_mode  = mbist_mode_request;
    mbist_start = mbist_start_request;
    if (reset_request) begin
      rst_n    = 1'b0;
      in_valid = 1'b0;
    end else begin
      rst_n = 1'b1;
      if (!(in_valid && !in_fire)) begin
        in_valid = 1'b0;
        if (beat_queue.size() > 0) begin
          if (beat_queue[0].gap != 16'd0) begin
            beat_queue[0].gap = beat_queue[0].gap - 16'd1;
          end else begin
            beat     = beat_queue.pop_front();
            in_valid = 1'b1;
            in_data  = beat.data;
            in_keep  = beat.keep;
            in_sid   = beat.sid;
            in_cfg   = beat.cfg;
          end
        end
      end
    end
    if (!in_valid) begin
      for (int i = 0; i < 8; i++)
        in_data[32*i +: 32] = noise_word();
      in_keep = 2'(noise_word());
      in_sid  = 8'(noise_word());
      in_cfg  = noise_word() >= 32'h8000_0000;
    end

    if (stall_generator) begin
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        out_ready  = 1'b0;
      end else if (run_left > 0) begin
        run_left  = run_left - 1;
        out_ready = 1'b1;
      end else begin
        if (stall_lengths.size() > 0)
          stall_left = stall_lengths.pop_front();
        else
          stall_left = 1 + int'(noise_word() % 32'd9);
        run_left  = int'(noise_word() % 32'd12);
        stall_left = stall_left - 1;
        out_ready = 1'b0;
      end
    end else begin
      out_ready = out_ready_request;
    end

    // outputs seen by the next edge
    in_ready_seen   = in_ready;
    out_valid_seen  = out_valid;
    mbist_done_seen = mbist_done;
    mbist_fail_seen = mbist_fail;
    in_fire  = in_valid && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready;
    if (in_valid && in_ready === 1'b0) begin
      ready_low_run = ready_low_run + 1;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end else begin
      ready_low_run = 0;
    end

    if (mbist_start && mbist_start_edge < 0)
      mbist_start_edge = next_edge;
    // From a random start the flag can be high before the reset acts, so the
    // edge is taken only once a start has been given.
    if (mbist_done === 1'b1 && mbist_done_edge < 0 && mbist_start_edge >= 0)
      mbist_done_edge = next_edge;
    if (flag_watch)
      check_fail_flags(next_edge);

    // A beat that leaves at the first edge of a reset stands, and everything
    // inside the block, including a beat accepted at that edge, is dropped.
    if (!rst_n) begin
      if (armed && out_fire)
        check_beat(out_data, next_edge);
      model_reset();
      in_fire = 1'b0;
    end else if (armed) begin
      if (in_ready === 1'b1)
        check_admission(next_edge);
      if (in_fire)
        accept_beat('{data: in_data, keep: in_keep, sid: in_sid, cfg: in_cfg, gap: 16'd0}, next_edge);
      if (out_fire)
        check_beat(out_data, next_edge);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] random_delta(input int width);
    logic [31:0] low_mask;
    logic [31:0] delta;
    low_mask = (32'd1 << width) - 32'd1;
    delta    = random_word() & low_mask;
    if ((delta & (32'd1 << (width - 1))) != 32'd0)
      delta = delta | ~low_mask;
    return delta;
  endfunction

  // Each enabled attribute moves by a delta that fits the width, and at
  // least one moves, so the record is a near-match of its base.
  function automatic logic [127:0] near_record(input logic [127:0] base, input int width,
                                               input logic [3:0] enable);
    logic [127:0] record;
    logic         moved;
    record = base;
    moved  = 1'b0;
    if (width == 0)
      return base;
    for (int i = 0; i < 4; i++) begin
      if (enable[i]) begin
        record[32*i +: 32] = base[32*i +: 32] + random_delta(width);
        if (record[32*i +: 32] != base[32*i +: 32])
          moved = 1'b1;
      end
    end
    if (!moved) begin
      for (int i = 0; i < 4; i++)
        if (enable[i] && !moved) begin
          record[32*i +: 32] = base[32*i +: 32] + 32'd1;
          moved = 1'b1;
        end
    end
    return record;
  endfunction

  function automatic beat_t record_beat(input int lane0, input logic [127:0] record0,
                                        input int lane1, input logic [127:0] record1,
                                        input logic [1:0] keep, input int gap);
    beat_t beat;
    beat.data     = {record1, record0};
    beat.sid[3:0] = lane_sid(lane0);
    beat.sid[7:4] = lane_sid(lane1);
    beat.keep     = keep;
    beat.cfg      = 1'b0;
    beat.gap      = 16'(gap);
    if (!keep[0]) begin
      beat.data[127:0] = random_record();
      beat.sid[3:0]    = 4'(random_word());
    end
    if (!keep[1]) begin
      beat.data[255:128] = random_record();
      beat.sid[7:4]      = 4'(random_word());
    end
    return beat;
  endfunction

  // Bits outside the configuration fields, in_keep and in_sid carry noise.
  function automatic beat_t config_beat(input logic [1:0] code, input logic [3:0] enable,
                                        input logic flush, input logic hash_off, input int gap);
    beat_t beat;
    beat.data[127:0]   = random_record();
    beat.data[255:128] = random_record();
    beat.data[1:0]     = code;
    beat.data[7:4]     = enable;
    beat.data[8]       = flush;
    beat.data[9]       = hash_off;
    beat.keep          = 2'(random_word());
    beat.sid           = 8'(random_word());
    beat.cfg           = 1'b1;
    beat.gap           = 16'(gap);
    return beat;
  endfunction

  function automatic logic [3:0] lane_sid(input int lane);
    return {2'(random_word()), 2'(lane)};
  endfunction

  task automatic send_hash_config(input logic [1:0] code, input logic [3:0] enable,
                                  input logic flush, input logic hash_off, input int gap);
    beat_queue.push_back(config_beat(code, enable, flush, hash_off, gap));
    stimulus_width_code = code;
    stimulus_enables    = enable;
  endtask

  task automatic send_config(input logic [1:0] code, input logic [3:0] enable,
                             input logic flush, input int gap);
    send_hash_config(code, enable, flush, 1'b0, gap);
  endtask

  // Random width code, enables at 4'b1111 or random, flush once in flush_odds.
  task automatic send_random_config(input int random_enables, input int flush_odds, input int gap);
    logic [1:0] code;
    logic [3:0] enable;
    logic       flush;
    code   = 2'(random_below(4));
    enable = 4'hf;
    if (random_enables > 0 && random_below(random_enables) == 0)
      enable = 4'(random_word());
    flush = flush_odds > 0 && random_below(flush_odds) == 0;
    send_config(code, enable, flush, gap);
  endtask

  task automatic send_random_hash_config(input int flush_odds, input int gap);
    logic [1:0] code;
    logic       flush;
    logic       hash_off;
    code     = 2'(random_below(4));
    flush    = random_below(flush_odds) == 0;
    hash_off = random_below(2) == 0;
    send_hash_config(code, 4'hf, flush, hash_off, gap);
  endtask

  // Picks the next record of a lane: 0 literal, 1 repeat of the last,
  // 2 repeat from the pool, 3 near-match of the last, 4 near-match of a pool
  // entry, and -1 one of these by the mixed weights.
  function automatic logic [127:0] next_record(input int lane, input int style);
    logic [127:0] record;
    int           width;
    width = delta_width(stimulus_width_code);
    if (style < 0)
      style = mixed_style();
    case (style)
      1:       record = last_record[lane];
      2:       record = pool[lane][random_below(16)];
      3:       record = near_record(last_record[lane], width, stimulus_enables);
      4:       record = near_record(pool[lane][random_below(16)], width, stimulus_enables);
      default: record = random_record();
    endcase
    last_record[lane] = record;
    if (random_below(4) == 0)
      pool[lane][random_below(16)] = record;
    return record;
  endfunction

  function automatic int mixed_style();
    int pick;
    pick = random_below(100);
    if (pick < 15) return 0;
    if (pick < 35) return 1;
    if (pick < 50) return 2;
    if (pick < 85) return 3;
    return 4;
  endfunction

  // Evenly spread pair of lanes: beat n uses lanes 0 and 1, beat n+1 lanes 2 and 3.
  task automatic send_spread(input int beat_index, input int style0, input int style1, input int gap);
    int lane0;
    int lane1;
    logic [127:0] record0;
    logic [127:0] record1;
    lane0   = (beat_index % 2 == 0) ? 0 : 2;
    lane1   = lane0 + 1;
    record0 = next_record(lane0, style0);
    record1 = next_record(lane1, style1);
    beat_queue.push_back(record_beat(lane0, record0, lane1, record1, 2'b11, gap));
  endtask

  task automatic send_lane(input int lane, input int style, input int gap);
    beat_queue.push_back(record_beat(lane, next_record(lane, style), 4'd0, '0, 2'b01, gap));
  endtask

  task automatic send_two_in_lane(input int lane, input int style0, input int style1, input int gap);
    logic [127:0] record0;
    logic [127:0] record1;
    record0 = next_record(lane, style0);
    record1 = next_record(lane, style1);
    beat_queue.push_back(record_beat(lane, record0, lane, record1, 2'b11, gap));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    reset_request = 1'b1;
    beat_queue.delete();
    wait_edges(cycles);
    reset_request = 1'b0;
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (in_ready_seen !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (in_ready_seen !== 1'b1)
      report_error($sformatf("in_ready still low %0d edges after reset", limit));
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || in_valid) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (beat_queue.size() > 0 || in_valid)
      report_error($sformatf("%0d beats still unsent after %0d edges", beat_queue.size(), limit));
  endtask

  function automatic int pending_tokens();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic drain(input int limit);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (pending_tokens() > 0 && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (pending_tokens() > 0)
      report_error($sformatf("tokens never arrived: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
                             expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size()));
    // quiet tail catches extra beats
    wait_edges(32);
    if (out_valid_seen === 1'b1)
      report_error("out_valid high after every expected token arrived");
  endtask

  task automatic start_run();
    apply_reset(RESET_CYCLES);
    out_ready_request = 1'b1;
    wait_ready(2000);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    int window_start;
    int window_end;
    int window_records;
    start_run();
    measure_latency = 1'b1;
    send_config(2'd3, 4'hf, 1'b0, 0);
    for (int lane = 0; lane < 4; lane++)
      last_record[lane] = random_record();
    for (int b = 0; b < 2600; b++)
      send_spread(b, 3, 3, 0);
    drain(4000);

    // near tokens pair up in every beat, so no record may be output-limited
    judge_latency();
    if (output_limited != 0)
      report_error($sformatf("%0d records output-limited in a run of three-word tokens", output_limited));

    window_start   = first_record_edge + 100;
    window_end     = window_start + 2400;
    window_records = 0;
    for (int e = window_start; e < window_end; e++)
      window_records = window_records + int'(records_at[e]);
    $display("FIGURE records_per_cycle %0.4f", real'(window_records) / real'(window_end - window_start));
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_end) * period_ns);
  endtask

  // Pool records get distinct buckets, so every repeat finds itself
  // through the head table.
  task automatic fill_pools();
    logic [255:0] used;
    logic [127:0] record;
    for (int lane = 0; lane < 4; lane++) begin
      used = '0;
      for (int i = 0; i < 16; i++) begin
        do
          record = random_record();
        while (used[hash_bucket(record_hash(record, stimulus_width_code, stimulus_enables))]);
        used[hash_bucket(record_hash(record, stimulus_width_code, stimulus_enables))] = 1'b1;
        pool[lane][i] = record;
      end
    end
  endtask

  task automatic run_exact_stream();
    logic [127:0] record0;
    logic [127:0] record1;
    int lane0;
    start_run();
    measure_latency = 1'b1;
    stimulus_width_code = 2'd0;
    stimulus_enables    = 4'hf;
    fill_pools();

    // literals fill every window, the pool last
    for (int b = 0; b < 2 * (WINDOW_DEPTH - 16); b++)
      send_spread(b, 0, 0, 0);
    for (int b = 0; b < 32; b++) begin
      lane0 = (b % 2 == 0) ? 0 : 2;
      record0 = pool[lane0][b / 2];
      record1 = pool[lane0 + 1][b / 2];
      last_record[lane0]     = record0;
      last_record[lane0 + 1] = record1;
      beat_queue.push_back(record_beat(lane0, record0, lane0 + 1, record1, 2'b11, 0));
    end

    // The literals saturate the output, and one-word tokens at full rate
    // would never work off that backlog, so the pipeline empties first.
    drain(4000);

    // one-word tokens at full rate
    for (int b = 0; b < 1600; b++) begin
      lane0 = (b % 2 == 0) ? 0 : 2;
      record0 = (random_below(4) == 0) ? last_record[lane0]     : pool[lane0][random_below(16)];
      record1 = (random_below(4) == 0) ? last_record[lane0 + 1] : pool[lane0 + 1][random_below(16)];
      last_record[lane0]     = record0;
      last_record[lane0 + 1] = record1;
      beat_queue.push_back(record_beat(lane0, record0, lane0 + 1, record1, 2'b11, 0));
    end
    drain(6000);
  endtask

  // Exact, near and configuration tokens of one to three words, which
  // always pair up in a beat. Literals come only first, then the pipeline
  // empties, so no record may be output-limited.
  task automatic run_mixed_sizes();
    int style0;
    int style1;
    start_run();
    measure_latency = 1'b1;
    send_config(2'd2, 4'hf, 1'b0, 0);
    for (int lane = 0; lane < 4; lane++)
      last_record[lane] = random_record();
    for (int b = 0; b < 2; b++)
      send_spread(b, 0, 0, 0);
    drain(1000);

    for (int b = 0; b < 1800; b++) begin
      if (random_below(12) == 0) begin
        send_random_config(3, 0, 0);
      end else begin
        style0 = (random_below(3) == 0) ? 1 : 3;
        style1 = (random_below(3) == 0) ? 1 : 3;
        send_spread(b, style0, style1, 0);
      end
    end
    drain(6000);
    judge_latency();
    if (output_limited != 0)
      report_error($sformatf("%0d records output-limited in a run of tokens that pair up", output_limited));
  endtask

  task automatic run_lane_burst();
    int lane;
    start_run();
    measure_latency = 1'b1;
    send_config(2'd3, 4'hf, 1'b0, 0);
    for (lane = 0; lane < 4; lane++) begin
      last_record[lane] = random_record();
      for (int i = 0; i < 16; i++)
        pool[lane][i] = random_record();
    end

    // slot 0 of many beats in a row to one lane
    for (int b = 0; b < 12; b++)
      send_lane(0, -1, 0);
    wait_sent(200);

    // two records for one lane, beat after beat
    for (lane = 0; lane < 4; lane++) begin
      send_two_in_lane(0, -1, -1, 0);
      send_two_in_lane(0, -1, -1, 0);
      for (int b = 0; b < 6; b++)
        send_two_in_lane(lane, -1, -1, 0);
      wait_sent(200);
    end

    // bursts mixed into spread traffic
    for (int b = 0; b < 1200; b++) begin
      case (random_below(6))
        0:       send_lane(random_below(4), -1, 0);
        1:       send_two_in_lane(random_below(4), -1, -1, 0);
        default: send_spread(b, -1, -1, 0);
      endcase
    end
    drain(6000);
  endtask

  // A record whose token depends on the configuration, followed at once by a
  // configuration beat that would change it.
  task automatic run_config_order();
    logic [127:0] base;
    logic [127:0] moved;
    int lane;
    start_run();
    measure_latency = 1'b1;
    for (lane = 0; lane < 4; lane++) begin
      last_record[lane] = random_record();
      for (int i = 0; i < 16; i++)
        pool[lane][i] = random_record();
    end

    for (int round = 0; round < 24; round++) begin
      lane = round % 4;

      // raised from 4 to 16 bits behind a record that needs 16
      send_config(2'd1, 4'hf, 1'b0, 0);
      base  = random_record();
      moved = base;
      moved[31:0] = base[31:0] + 32'd1000;
      beat_queue.push_back(record_beat(lane, base, lane, moved, 2'b11, 0));
      send_config(2'd3, 4'hf, 1'b0, 0);
      moved[63:32] = moved[63:32] - 32'd2000;
      beat_queue.push_back(record_beat(lane, moved, lane ^ 1, random_record(), 2'b11, 0));

      // lowered from 16 to 4 bits behind a record that needs 16
      moved[95:64] = moved[95:64] + 32'd3000;
      beat_queue.push_back(record_beat(lane, moved, lane ^ 2, random_record(), 2'b11, 0));
      send_config(2'd1, 4'hf, 1'b0, 0);
      moved[95:64] = moved[95:64] + 32'd3;
      beat_queue.push_back(record_beat(lane, moved, 4'd0, '0, 2'b01, 0));

      // enables changed behind a record that relies on them
      send_config(2'd2, 4'hf, 1'b0, 0);
      moved[127:96] = moved[127:96] + 32'd100;
      beat_queue.push_back(record_beat(lane, moved, 4'd0, '0, 2'b01, 0));
      send_config(2'd2, 4'b0111, 1'b0, 0);
      moved[127:96] = moved[127:96] + 32'd5;
      beat_queue.push_back(record_beat(lane, moved, 4'd0, '0, 2'b01, 0));

      // flush behind a repeat, then the same record again
      beat_queue.push_back(record_beat(lane, moved, lane, moved, 2'b11, 0));
      send_config(2'd2, 4'hf, 1'b1, 0);
      beat_queue.push_back(record_beat(lane, moved, lane ^ 3, moved, 2'b11, 0));
      beat_queue.push_back(record_beat(lane, moved, 4'd0, '0, 2'b01, 0));

      // flush and width in one packet, between beats of two records
      send_two_in_lane(lane, 3, 1, 0);
      send_random_config(1, 1, 0);
      send_two_in_lane(lane, 1, 3, 0);

      // a beat without records
      beat_queue.push_back(record_beat(4'd0, '0, 4'd0, '0, 2'b00, 0));
    end

    // random packets between records
    stimulus_width_code = 2'd2;
    stimulus_enables    = 4'hf;
    for (int b = 0; b < 600; b++) begin
      if (random_below(4) == 0)
        send_random_config(1, 6, 0);
      else
        send_spread(b, -1, -1, 0);
    end
    drain(6000);

    hash_off_rounds();
  endtask

  // Records that would take the hash candidate, with hash off set and
  // cleared around them.
  task automatic hash_off_rounds();
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] moved;
    int beat_count;
    int token_count;
    int lane;

    for (int round = 0; round < 8; round++) begin
      lane   = round % 4;
      first  = random_record();
      second = random_record();
      moved  = first;
      moved[31:0] = first[31:0] ^ 32'd1;

      // packet directly behind a record that finds its candidate
      send_config(2'd3, 4'hf, 1'b0, 0);
      beat_queue.push_back(record_beat(lane, first, lane, second, 2'b11, 0));
      beat_queue.push_back(record_beat(lane, random_record(), 4'd0, '0, 2'b01, 0));
      beat_queue.push_back(record_beat(lane, first, 4'd0, '0, 2'b01, 0));
      send_hash_config(2'd3, 4'hf, 1'b0, 1'b1, 0);

      // exact and near with the candidate are not taken, the previous record is
      beat_queue.push_back(record_beat(lane, second, 4'd0, '0, 2'b01, 0));
      beat_queue.push_back(record_beat(lane, moved, lane, moved, 2'b11, 0));
      beat_queue.push_back(record_beat(lane, first, 4'd0, '0, 2'b01, 0));

      // flush with hash off, so no previous record either
      send_hash_config(2'd2, 4'hf, 1'b1, 1'b1, 0);
      beat_queue.push_back(record_beat(lane, first, lane ^ 1, second, 2'b11, 0));
      beat_queue.push_back(record_beat(lane, moved, 4'd0, '0, 2'b01, 0));

      // hash on again, the table kept what was inserted meanwhile
      send_config(2'd2, 4'hf, 1'b0, 0);
      beat_queue.push_back(record_beat(lane, random_record(), 4'd0, '0, 2'b01, 0));
      beat_queue.push_back(record_beat(lane, first, lane ^ 1, second, 2'b11, 0));
      beat_queue.push_back(record_beat(lane ^ 1, random_record(), 4'd0, '0, 2'b01, 0));
      beat_queue.push_back(record_beat(lane ^ 1, second, 4'd0, '0, 2'b01, 0));
    end
    drain(6000);

    // the reference case of hash off, from the model
    load_case("hash_off", beat_count, token_count);
    for (int i = 0; i < beat_count; i++)
      beat_queue.push_back(case_beat(i, 0));
    drain(6000);

    // a reset clears hash off, and the next records find their candidates
    send_hash_config(2'd0, 4'hf, 1'b0, 1'b1, 0);
    drain(1000);
    apply_reset(RESET_CYCLES);
    wait_ready(2000);
    stimulus_width_code = 2'd0;
    stimulus_enables    = 4'hf;
    fill_pools();
    for (int b = 0; b < 32; b++)
      send_spread(b, 0, 0, 0);
    for (lane = 0; lane < 4; lane++)
      for (int i = 0; i < 16; i++)
        beat_queue.push_back(record_beat(lane, pool[lane][i], 4'd0, '0, 2'b01, 0));
    for (int b = 0; b < 200; b++)
      send_spread(b, 2, 2, 0);
    drain(6000);
  endtask

  task automatic run_stalls();
    start_run();
    send_config(2'd3, 4'hf, 1'b0, 0);
    for (int lane = 0; lane < 4; lane++) begin
      last_record[lane] = random_record();
      for (int i = 0; i < 16; i++)
        pool[lane][i] = random_record();
    end
    for (int length = 1; length <= 12; length++)
      stall_lengths.push_back(length);
    stall_lengths.push_back(31);
    stall_lengths.push_back(32);
    stall_lengths.push_back(63);
    stall_lengths.push_back(64);
    stall_generator = 1'b1;
    for (int b = 0; b < 1800; b++)
      send_spread(b, (b < 900) ? 3 : -1, (b < 900) ? 3 : -1, 0);
    drain(8000);
    stall_generator = 1'b0;

    out_ready_request = 1'b1;
    exhaust_credits();
  endtask

  // Each round ends in a stall long enough to use up every credit.
  task automatic exhaust_credits();
    int longest;
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < 700; b++)
        send_spread(b, (round == 1) ? 0 : -1, (round == 2) ? 1 : -1, 0);
      wait_edges(40);
      out_ready_request = 1'b0;
      ready_low_longest = 0;
      wait_edges(500);
      longest = ready_low_longest;
      if (longest < 200)
        report_error($sformatf("stall of 500 edges held in_ready low for only %0d edges", longest));
      out_ready_request = 1'b1;
      drain(6000);
    end
  endtask

  task automatic run_reset();
    int lane;
    start_run();
    measure_latency = 1'b1;
    send_config(2'd3, 4'hf, 1'b0, 0);
    for (lane = 0; lane < 4; lane++) begin
      last_record[lane] = random_record();
      for (int i = 0; i < 16; i++)
        pool[lane][i] = random_record();
    end

    // reset alone in mid-traffic, access in the first cycle after it
    for (int round = 0; round < 6; round++) begin
      for (int b = 0; b < 400; b++)
        send_spread(b, -1, -1, random_below(8) == 0);
      wait_edges(20 + random_below(200));
      apply_reset(RESET_CYCLES);
      stimulus_width_code = 2'd0;
      stimulus_enables    = 4'hf;
      send_spread(round, -1, -1, 0);
      wait_edges(1);
      if (in_ready_seen !== 1'b0)
        report_error("in_ready high in the first cycle after reset");
      wait_ready(2000);
      for (int b = 0; b < 100; b++)
        send_spread(b, -1, -1, 0);
      drain(4000);
    end

    // back-to-back resets of minimum length, each followed by an access
    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < 200; b++)
        send_spread(b, -1, -1, 0);
      wait_edges(100 + random_below(50));
      for (int pulse = 0; pulse < 3; pulse++) begin
        apply_reset(RESET_CYCLES);
        stimulus_width_code = 2'd0;
        stimulus_enables    = 4'hf;
        send_spread(pulse, -1, -1, 0);
        wait_edges(round);
      end
      wait_ready(2000);
      for (int b = 0; b < 100; b++)
        send_spread(b, -1, -1, 0);
      drain(4000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST expectations
  // ---------------------------------------------------------------------------
  // Flag bit of each macro, its path below the bench and its size
  function automatic string macro_path(input int flag);
    if (flag == 8)
      return "vac_tb.dut.u_staging.u_bank0";
    if (flag == 9)
      return "vac_tb.dut.u_staging.u_bank1";
    if (flag % 2 == 0)
      return $sformatf("vac_tb.dut.u_lane%0d.u_history", flag / 2);
    return $sformatf("vac_tb.dut.u_lane%0d.u_head", flag / 2);
  endfunction

  function automatic int macro_depth(input int flag);
    return (flag >= 8) ? 64 : 256;
  endfunction

  function automatic int macro_width(input int flag);
    if (flag >= 8)
      return 256;
    return (flag % 2 == 0) ? 128 : 32;
  endfunction

  // Separators are compared as the SRAM models compare them.
  function automatic string clean_path(input string text);
    string clean;
    byte   character;
    clean = "";
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (character == "/")
        character = ".";
      if (character != "\\" && character != " ")
        clean = {clean, string'(character)};
    end
    return clean;
  endfunction

  function automatic logic pieces_in_order(input string pattern, input string path);
    int    position;
    int    piece_start;
    int    piece_end;
    logic  found;
    string piece;
    position    = 0;
    piece_start = 0;
    while (piece_start < pattern.len()) begin
      piece_end = piece_start;
      while (piece_end < pattern.len() && pattern.getc(piece_end) != ".")
        piece_end = piece_end + 1;
      piece = (piece_end > piece_start) ? pattern.substr(piece_start, piece_end - 1) : "";
      found = 1'b0;
      for (int start = position; !found && start + piece.len() <= path.len(); start++)
        if (piece.len() == 0 || path.substr(start, start + piece.len() - 1) == piece) begin
          found    = 1'b1;
          position = start + piece.len();
        end
      if (!found)
        return 1'b0;
      piece_start = piece_end + 1;
    end
    return 1'b1;
  endfunction

  // An entry hits a macro when its pieces lie in order in the macro's path,
  // or the other way round for a longer path into the wrapper.
  function automatic logic entry_hits(input string entry_path, input int flag);
    string pattern;
    string path;
    pattern = clean_path(entry_path);
    path    = macro_path(flag);
    return pattern.len() > 0 && (pieces_in_order(pattern, path) || pieces_in_order(path, pattern));
  endfunction

  function automatic logic decimal_field(input string text, input int default_value, output int value);
    value = default_value;
    if (text.len() == 0)
      return 1'b1;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9" || i >= 6)
        return 1'b0;
    value = text.atoi();
    return 1'b1;
  endfunction

  // March C- reads the stuck word first in element 1 (r0) for a bit stuck
  // at 1 and in element 2 (r1) for a bit stuck at 0, both ascending, and
  // each macro keeps the earliest of its faults.
  task automatic plan_faults(input string text);
    string fields [$];
    string entry;
    int    entry_start;
    int    field_start;
    int    word;
    int    bit_index;
    int    value;
    int    operation;
    logic  readable;
    logic  hit;

    for (int flag = 0; flag < 10; flag++)
      first_faulty_read[flag] = -1;

    entry_start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != ",")
        continue;
      entry = (i > entry_start) ? text.substr(entry_start, i - 1) : "";
      entry_start = i + 1;
      if (entry.len() == 0)
        continue;

      fields.delete();
      field_start = 0;
      for (int j = 0; j <= entry.len(); j++)
        if (j == entry.len() || entry.getc(j) == ":") begin
          fields.push_back((j > field_start) ? entry.substr(field_start, j - 1) : "");
          field_start = j + 1;
        end
      while (fields.size() < 4)
        fields.push_back("");
      readable = fields.size() == 4 && fields[0].len() > 0 &&
                 decimal_field(fields[1], 5, word) && decimal_field(fields[2], 0, bit_index) &&
                 decimal_field(fields[3], 1, value) && value <= 1;
      if (!readable) begin
        report_error($sformatf("cannot read +sram_fault entry %s", entry));
        continue;
      end

      hit = 1'b0;
      for (int flag = 0; flag < 10; flag++) begin
        if (!entry_hits(fields[0], flag))
          continue;
        hit = 1'b1;
        if (word >= macro_depth(flag) || bit_index >= macro_width(flag)) begin
          report_error($sformatf("+sram_fault entry %s lies outside %s", entry, macro_path(flag)));
          continue;
        end
        operation = (value == 1) ? macro_depth(flag) + 2 * word : 3 * macro_depth(flag) + 2 * word;
        if (first_faulty_read[flag] < 0 || operation < first_faulty_read[flag])
          first_faulty_read[flag] = operation;
      end
      if (!hit)
        report_error($sformatf("+sram_fault entry %s hits no macro", entry));
    end
  endtask

  // A flag must be low up to the edge of its first faulty read, counted from
  // the edge that takes mbist_start, and high from the allowance of
  // mbist_done after it. A clean macro's flag stays low, also before the start.
  task automatic check_fail_flags(input int sample_edge);
    int   since_start;
    logic expect_low;
    logic expect_high;
    since_start = (mbist_start_edge < 0) ? -1 : sample_edge - mbist_start_edge;
    for (int flag = 0; flag < 10; flag++) begin
      if (mbist_fail[flag] === 1'b1 && flag_rise[flag] < 0)
        flag_rise[flag] = since_start;
      expect_low  = first_faulty_read[flag] < 0 || since_start <= first_faulty_read[flag];
      expect_high = first_faulty_read[flag] >= 0 && since_start >= first_faulty_read[flag] + FLAG_ALLOWANCE;
      if (!flag_reported[flag] && ((expect_low && mbist_fail[flag] !== 1'b0) ||
                                   (expect_high && mbist_fail[flag] !== 1'b1))) begin
        flag_reported[flag] = 1'b1;
        report_error($sformatf("mbist_fail[%0d] (%s) is %b %0d edges after mbist_start, first faulty read %0d",
                               flag, macro_path(flag), mbist_fail[flag], since_start, first_faulty_read[flag]));
      end
    end
  endtask

  // The clean run pulses mbist_start for one cycle in the first cycle after
  // the release. A fault run holds it for three cycles after a wait, so an
  // engine that starts by itself raises its flag early.
  task automatic run_mbist(input logic planted);
    int         waited;
    logic [9:0] expected_fail;
    start_run();

    // memory BIST owns every SRAM port, the mode changes inside the reset
    reset_request = 1'b1;
    wait_edges(2);
    mbist_mode_request = 1'b1;
    if (planted) begin
      apply_reset(RESET_CYCLES);
      flag_watch = 1'b1;
      wait_edges(START_WAIT);
      if (mbist_done_seen !== 1'b0)
        report_error("mbist_done high before mbist_start");
      mbist_start_request = 1'b1;
      wait_edges(3);
    end else begin
      wait_edges(RESET_CYCLES - 1);
      mbist_start_request = 1'b1;
      reset_request = 1'b0;
      flag_watch = 1'b1;
      wait_edges(1);
    end
    mbist_start_request = 1'b0;

    waited = 0;
    while (mbist_done_seen !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (mbist_done_seen !== 1'b1)
      report_error("mbist_done never rose");
    else if (mbist_done_edge - mbist_start_edge > MBIST_CYCLES ||
             mbist_done_edge - mbist_start_edge < MBIST_MIN_CYCLES)
      report_error($sformatf("mbist_done rose %0d edges after mbist_start, expected %0d to %0d",
                             mbist_done_edge - mbist_start_edge, MBIST_MIN_CYCLES, MBIST_CYCLES));
    wait_edges(8);
    flag_watch = 1'b0;

    // final flags, each against its own plan
    for (int flag = 0; flag < 10; flag++) begin
      expected_fail[flag] = first_faulty_read[flag] >= 0;
      if (expected_fail[flag])
        $display("mbist_fail[%0d] %s: first faulty read %0d, high %0d edges after mbist_start", flag,
                 macro_path(flag), first_faulty_read[flag], flag_rise[flag]);
    end
    $display("mbist_done %0d edges after mbist_start, mbist_fail %b",
             mbist_done_edge - mbist_start_edge, mbist_fail_seen);
    if (mbist_fail_seen !== expected_fail)
      report_error($sformatf("mbist_fail %b, expected %b", mbist_fail_seen, expected_fail));

    // A planted fault stays in the functional path, so only a clean run
    // goes back to traffic.
    if (planted)
      return;

    // back to function
    reset_request = 1'b1;
    wait_edges(2);
    mbist_mode_request = 1'b0;
    apply_reset(RESET_CYCLES);
    wait_ready(2000);
    stimulus_width_code = 2'd0;
    stimulus_enables    = 4'hf;
    for (int lane = 0; lane < 4; lane++)
      last_record[lane] = random_record();
    send_config(2'd2, 4'hf, 1'b0, 0);
    for (int b = 0; b < 100; b++)
      send_spread(b, -1, -1, 0);
    drain(4000);
  endtask

  task automatic run_literals();
    start_run();
    measure_latency = 1'b1;
    for (int b = 0; b < 1500; b++)
      send_spread(b, 0, 0, 0);
    drain(8000);
  endtask

  // ---------------------------------------------------------------------------
  // Reference cases
  // ---------------------------------------------------------------------------
  // The cases in tests/cases carry input beats and the tokens that the
  // reference model wrote for them. Lines that the file does not fill keep
  // all ones, which no line can hold because in_cfg is 0 or 1.
  task automatic load_case(input string name, output int beat_count, output int token_count);
    for (int i = 0; i < CASE_BEATS; i++)
      case_beats[i] = '1;
    for (int i = 0; i < CASE_TOKENS; i++)
      case_tokens[i] = '1;
    $readmemh({`VAC_CASE_FOLDER, name, ".vec"}, case_beats);
    $readmemh({`VAC_CASE_FOLDER, name, ".tok"}, case_tokens);
    beat_count = 0;
    while (beat_count < CASE_BEATS && case_beats[beat_count] !== '1)
      beat_count = beat_count + 1;
    token_count = 0;
    while (token_count < CASE_TOKENS && case_tokens[token_count] !== '1)
      token_count = token_count + 1;
    if (beat_count == 0 || token_count == 0)
      report_error($sformatf("case %s has %0d beats and %0d tokens", name, beat_count, token_count));
  endtask

  function automatic string case_name(input int index);
    case (index)
      0:       return "config_order";
      1:       return "exact_stream";
      2:       return "lane_burst";
      3:       return "literals";
      4:       return "mixed_sizes";
      5:       return "random";
      6:       return "workload";
      default: return "hash_off";
    endcase
  endfunction

  function automatic beat_t case_beat(input int index, input int gap);
    beat_t beat;
    beat.cfg  = case_beats[index][268];
    beat.keep = case_beats[index][265:264];
    beat.sid  = case_beats[index][263:256];
    beat.data = case_beats[index][255:0];
    beat.gap  = 16'(gap);
    return beat;
  endfunction

  // The bench's model and the reference model must give the same tokens.
  task automatic compare_case(input string name);
    int     beat_count;
    int     token_count;
    int     line;
    int     mismatches;
    token_t token;
    load_case(name, beat_count, token_count);
    model_reset();
    for (int i = 0; i < beat_count; i++)
      model_beat(case_beat(i, 0), 0);
    line       = 0;
    mismatches = 0;
    for (int lane = 0; lane < 4; lane++) begin
      while (expected[lane].size() > 0) begin
        token = expected[lane].pop_front();
        if (line >= token_count || case_tokens[line][167:164] != 4'(lane) ||
            case_tokens[line][163:160] != 4'(token.length) || case_tokens[line][159:0] != token.words) begin
          if (mismatches == 0)
            report_error($sformatf("case %s, token line %0d: bench model gives lane %0d %h", name, line, lane, token.words));
          mismatches = mismatches + 1;
        end
        line = line + 1;
      end
    end
    if (line != token_count)
      report_error($sformatf("case %s: bench model gives %0d tokens, the case %0d", name, line, token_count));
    $display("case %s: %0d beats, %0d tokens, %0d differ from the reference model", name, beat_count,
             token_count, mismatches);
    model_reset();
  endtask

  task automatic run_random();
    int beat_count;
    int token_count;
    int choice;
    int lane;
    int gap;

    for (int i = 0; i < CASE_COUNT; i++)
      compare_case(case_name(i));

    start_run();
    for (lane = 0; lane < 4; lane++) begin
      last_record[lane] = random_record();
      for (int i = 0; i < 16; i++)
        pool[lane][i] = random_record();
    end
    stall_generator = 1'b1;

    // the reference random case under output stalls
    load_case("random", beat_count, token_count);
    for (int i = 0; i < beat_count; i++)
      beat_queue.push_back(case_beat(i, 0));
    drain(8000);
    stimulus_width_code = 2'd0;
    stimulus_enables    = 4'hf;

    // constrained random beats with input gaps
    for (int b = 0; b < 1200; b++) begin
      choice = random_below(20);
      gap    = (random_below(4) == 0) ? random_below(4) : 0;
      if (choice == 0) begin
        send_random_config(1, 5, gap);
      end else if (choice == 1) begin
        beat_queue.push_back(record_beat(0, '0, 0, '0, 2'b00, gap));
      end else if (choice < 4) begin
        send_two_in_lane(random_below(4), -1, -1, gap);
      end else if (choice < 6) begin
        lane = random_below(4);
        beat_queue.push_back(record_beat(0, '0, lane, next_record(lane, -1), 2'b10, gap));
      end else begin
        send_spread(b, -1, -1, gap);
      end
    end
    drain(8000);

    // the same mix with hash off in half the packets
    for (int b = 0; b < 600; b++) begin
      choice = random_below(20);
      gap    = (random_below(4) == 0) ? random_below(4) : 0;
      if (choice == 0)
        send_random_hash_config(5, gap);
      else if (choice < 3)
        send_two_in_lane(random_below(4), -1, -1, gap);
      else
        send_spread(b, -1, -1, gap);
    end
    drain(8000);
    stall_generator = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    string fault_text;
    logic  planted;

    for (int e = 0; e < MAX_EDGES; e++) begin
      oldest_entry_at[e] = ENTRY_NONE;
      records_at[e]      = 8'sd0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      last_record[lane] = '0;
      for (int i = 0; i < 16; i++)
        pool[lane][i] = '0;
      for (int i = 0; i < WINDOW_DEPTH; i++)
        window[lane][i] = '0;
    end
    for (int flag = 0; flag < 10; flag++) begin
      first_faulty_read[flag] = -1;
      flag_rise[flag]         = -1;
    end
    model_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("late_record=%d", late_entry))
      $display("entry %0d is counted %0d edges late", late_entry, LATE_EDGES);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    foreach (test_name[i])
      random_state = random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    if (random_state == 64'd0)
      random_state = 64'd1;
    noise_state = random_state ^ 64'h5851_f42d_4c95_7f2d;
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload":     run_workload();
      "exact_stream": run_exact_stream();
      "mixed_sizes":  run_mixed_sizes();
      "lane_burst":   run_lane_burst();
      "config_order": run_config_order();
      "stalls":       run_stalls();
      "reset":        run_reset();
      "mbist":        run_mbist(1'b0);
      "mbist_fault": begin
        fault_text = "";
        if (!$value$plusargs("sram_fault=%s", fault_text))
          report_error("mbist_fault needs +sram_fault=LIST");
        plan_faults(fault_text);
        planted = 1'b0;
        for (int flag = 0; flag < 10; flag++)
          if (first_faulty_read[flag] >= 0)
            planted = 1'b1;
        if (!planted)
          report_error($sformatf("no macro is hit by +sram_fault=%s", fault_text));
        run_mbist(1'b1);
      end
      "literals":     run_literals();
      "random":       run_random();
      default:        report_error($sformatf("unknown run %s", test_name));
    endcase

    // results
    if (measure_latency)
      judge_latency();
    $display("records %0d, tokens %0d, beats %0d, edges %0d, latency counted on %0d records",
             records_accepted, tokens_checked, beats_checked, edge_count, latency_records);
    if (measure_latency) begin
      $display("latency: %0d records held to %0d cycles, %0d output-limited, %0d of these also waiting on the lane's previous entry",
               latency_records, LATENCY_LIMIT, output_limited, limited_by_lane);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE output_limited_records %0d", output_limited);
    end
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
