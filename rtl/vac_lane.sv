// =============================================================================
// vac_lane.sv : compression lane with hash table and window
// =============================================================================

module vac_lane #(
  parameter int TOKEN_FIFO_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  input  logic [3:0]   rec_sid,
  input  logic         rec_cfg,
  output logic         rec_credit,

  output logic         tok_valid,
  output logic [159:0] tok_data,
  output logic [2:0]   tok_words,
  input  logic         tok_credit,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [1:0]   mbist_fail
);

  import vac_pkg::*;

  localparam int TOKEN_ENTRY_BITS = TOKEN_BITS + 3;
  localparam int RESERVE_BITS     = $clog2(TOKEN_FIFO_DEPTH + 1);
  localparam int CREDIT_BITS      = $clog2(PACKER_SLOTS + 1);
  localparam int BACKLOG_BITS     = $clog2(INPUT_QUEUE_DEPTH + 1);
  localparam int FILL_BITS        = POSITION_BITS + 1;

  // ===========================================================================
  // Reset and test ports
  // ===========================================================================
  logic lane_rst_n;

  vac_reset_reg u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (lane_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};

  // ===========================================================================
  // Head-table initialisation
  // ===========================================================================
  logic                     init_active;
  logic [BUCKET_BITS-1:0]   init_address;
  logic                     init_finish;

  assign init_finish = init_active && init_address == '1;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_finish)
        init_active <= 1'b0;
    end
  end

  // ===========================================================================
  // Input queue
  // ===========================================================================
  logic         start;
  logic         head_valid;
  logic [127:0] head_data;
  logic [3:0]   head_sid;
  logic         head_cfg;

  vac_lane_input_queue u_queue (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_sid    (rec_sid),
    .rec_cfg    (rec_cfg),
    .pop        (start),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_sid   (head_sid),
    .head_cfg   (head_cfg)
  );

  // ===========================================================================
  // Start control
  // ===========================================================================
  // Each start reserves a token place, which is released when the token
  // leaves on tok_valid. A finished token therefore always finds room.
  logic                    start_last;
  logic [RESERVE_BITS-1:0] token_reserved;
  logic                    token_send;

  assign start = head_valid
              && !init_active
              && !start_last
              && token_reserved < RESERVE_BITS'(TOKEN_FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      start_last     <= 1'b0;
      token_reserved <= '0;
    end else begin
      start_last <= start;
      if (start && !token_send)
        token_reserved <= token_reserved + 1'b1;
      else if (token_send && !start)
        token_reserved <= token_reserved - 1'b1;
    end
  end

  // ===========================================================================
  // Input credits
  // ===========================================================================
  // The initial credits go out one per edge after initialisation. A start
  // returns its credit at once and defers a pending initial credit by a cycle.
  logic [BACKLOG_BITS-1:0] credit_backlog;
  logic                    credit_due;

  assign credit_due = credit_backlog != '0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      credit_backlog <= '0;
      rec_credit     <= 1'b0;
    end else begin
      rec_credit <= start || credit_due;
      if (init_finish)
        credit_backlog <= BACKLOG_BITS'(INPUT_QUEUE_DEPTH);
      else if (credit_due && !start)
        credit_backlog <= credit_backlog - 1'b1;
    end
  end

  // ===========================================================================
  // Lane configuration and window state
  // ===========================================================================
  logic [1:0]           config_code;
  logic [3:0]           config_enables;
  logic [7:0]           write_position;
  logic [FILL_BITS-1:0] fill;
  logic                 start_record;
  logic                 start_config;

  assign start_record = start && !head_cfg;
  assign start_config = start && head_cfg;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      config_code    <= 2'd0;
      config_enables <= 4'b1111;
      write_position <= '0;
      fill           <= '0;
    end else begin
      if (start_config) begin
        config_code    <= head_data[CFG_WIDTH_LSB +: 2];
        config_enables <= head_data[CFG_ENABLE_LSB +: 4];
      end
      if (start_config && head_data[CFG_FLUSH_BIT]) begin
        write_position <= '0;
        fill           <= '0;
      end else if (start_record) begin
        write_position <= write_position + 1'b1;
        if (fill != FILL_BITS'(WINDOW_DEPTH))
          fill <= fill + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Hash
  // ===========================================================================
  logic [BUCKET_BITS-1:0] bucket;
  logic [TAG_BITS-1:0]    tag;

  vac_lane_hash u_hash (
    .record     (head_data),
    .width_code (config_code),
    .enables    (config_enables),
    .bucket     (bucket),
    .tag        (tag)
  );

  // ===========================================================================
  // Lookup stage (E0 to E1)
  // ===========================================================================
  // A configuration entry carries its own fields, a record the lane settings
  // in force when it starts.
  logic                   lookup_valid;
  logic                   lookup_read;
  logic [127:0]           lookup_record;
  logic [3:0]             lookup_sid;
  logic                   lookup_cfg;
  logic [1:0]             lookup_code;
  logic [3:0]             lookup_enables;
  logic                   lookup_flush;
  logic [BUCKET_BITS-1:0] lookup_bucket;
  logic [TAG_BITS-1:0]    lookup_tag;
  logic [7:0]             lookup_position;
  logic [FILL_BITS-1:0]   lookup_fill;
  logic                   lookup_clk;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      lookup_valid <= 1'b0;
      lookup_read  <= 1'b0;
    end else begin
      lookup_valid <= start;
      lookup_read  <= start_record;
    end
  end

  vac_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_record   <= head_data;
    lookup_sid      <= head_sid;
    lookup_cfg      <= head_cfg;
    lookup_code     <= head_cfg ? head_data[CFG_WIDTH_LSB +: 2] : config_code;
    lookup_enables  <= head_cfg ? head_data[CFG_ENABLE_LSB +: 4] : config_enables;
    lookup_flush    <= head_data[CFG_FLUSH_BIT];
    lookup_bucket   <= bucket;
    lookup_tag      <= tag;
    lookup_position <= write_position;
    lookup_fill     <= fill;
  end

  // Hash off is taken from a configuration entry in the lookup stage, one
  // edge after its start. Entries start at least two edges apart, so every
  // record still reads, at E2, the setting of the entries that started ahead
  // of it and of none behind it (starts_apart).
  logic config_hash_off;

  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      config_hash_off <= 1'b0;
    else if (lookup_valid && lookup_cfg)
      config_hash_off <= lookup_record[CFG_HASH_OFF_BIT];
  end

  // ===========================================================================
  // Hash-head table
  // ===========================================================================
  // Edge E0 reads the bucket, E1 writes it back with this record, and the
  // reset sequence writes every entry with the valid bit clear.
  logic        head_ce;
  logic        head_we;
  logic [7:0]  head_address;
  logic [31:0] head_wdata;
  logic [31:0] head_rdata;

  assign head_ce      = init_active || lookup_read || start_record;
  assign head_we      = init_active || lookup_read;
  assign head_address = init_active ? init_address
                      : lookup_read ? lookup_bucket
                      : bucket;
  assign head_wdata   = init_active ? 32'd0 : {1'b1, lookup_position, lookup_tag};

  // ===========================================================================
  // Candidate check
  // ===========================================================================
  // Only the position field feeds the window address in this cycle. The tag
  // and age checks are registered and used in the compare stage.
  logic [7:0] head_position;
  logic [7:0] head_age;
  logic       head_match;
  logic       head_recent;

  assign head_position = head_rdata[30:23];
  assign head_age      = lookup_position - 8'd1 - head_position;
  assign head_match    = head_rdata[31] && head_rdata[22:0] == lookup_tag;
  assign head_recent   = {1'b0, head_age} < lookup_fill;

  // ===========================================================================
  // Fetch stage (E1 to E2)
  // ===========================================================================
  logic         fetch_valid;
  logic         fetch_write;
  logic [127:0] fetch_record;
  logic [3:0]   fetch_sid;
  logic         fetch_cfg;
  logic [1:0]   fetch_code;
  logic [3:0]   fetch_enables;
  logic         fetch_flush;
  logic [7:0]   fetch_position;
  logic         fetch_previous_ok;
  logic         fetch_candidate_ok;
  logic [7:0]   fetch_candidate_position;
  logic         fetch_clk;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_write <= 1'b0;
    end else begin
      fetch_valid <= lookup_valid;
      fetch_write <= lookup_read;
    end
  end

  vac_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_record             <= lookup_record;
    fetch_sid                <= lookup_sid;
    fetch_cfg                <= lookup_cfg;
    fetch_code               <= lookup_code;
    fetch_enables            <= lookup_enables;
    fetch_flush              <= lookup_flush;
    fetch_position           <= lookup_position;
    fetch_previous_ok        <= lookup_fill != '0;
    fetch_candidate_ok       <= lookup_read && head_match && head_recent;
    fetch_candidate_position <= head_position;
  end

  // ===========================================================================
  // History window
  // ===========================================================================
  // Edge E1 reads the candidate, E2 writes this record at its write position.
  // The read address comes straight from the head table output because this
  // path is the lane loop.
  logic         window_ce;
  logic         window_we;
  logic [7:0]   window_address;
  logic [127:0] window_rdata;

  assign window_ce      = lookup_read || fetch_write;
  assign window_we      = fetch_write;
  assign window_address = lookup_read ? head_position : fetch_position;

  // ===========================================================================
  // Memory BIST and SRAMs
  // ===========================================================================
  logic       mbist_start_q;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_address;
  logic       bist_wdata;
  logic       bist_done;
  logic [1:0] bist_fail;

  always_ff @(posedge clk)
    mbist_start_q <= mbist_start;

  // mbist_mode is registered here as well, because it crosses the top on a
  // long wire and would otherwise reach the SRAM select of every address
  // and data pin in the same cycle. It changes only in reset.
  logic mbist_mode_q;

  always_ff @(posedge clk)
    mbist_mode_q <= mbist_mode;

  vac_mbist #(
    .ADDR_WIDTH (8),
    .WIDTH_A    (RECORD_BITS),
    .WIDTH_B    (32)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .enable     (mbist_mode_q),
    .start      (mbist_start_q),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata),
    .rdata_a    (window_rdata),
    .rdata_b    (head_rdata)
  );

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 2'b00;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  vac_sram_256x128 u_history (
    .clk        (clk),
    .ce         (window_ce),
    .we         (window_we),
    .addr       (window_address),
    .wdata      (fetch_record),
    .rdata      (window_rdata),
    .bist_sel   (mbist_mode_q),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata)
  );

  vac_sram_256x32 u_head (
    .clk        (clk),
    .ce         (head_ce),
    .we         (head_we),
    .addr       (head_address),
    .wdata      (head_wdata),
    .rdata      (head_rdata),
    .bist_sel   (mbist_mode_q),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata)
  );

  // ===========================================================================
  // Compare stage (E2 to E3)
  // ===========================================================================
  logic         compare_valid;
  logic         compare_insert;
  logic [127:0] compare_record;
  logic [3:0]   compare_sid;
  logic         compare_cfg;
  logic [1:0]   compare_code;
  logic [3:0]   compare_enables;
  logic         compare_flush;
  logic [7:0]   compare_position;
  logic         compare_previous_ok;
  logic         compare_candidate_ok;
  logic [7:0]   compare_candidate_position;
  logic [127:0] candidate;
  logic [127:0] previous;
  logic         compare_clk;
  logic         candidate_clk;
  logic         previous_clk;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      compare_valid  <= 1'b0;
      compare_insert <= 1'b0;
    end else begin
      compare_valid  <= fetch_valid;
      compare_insert <= fetch_write;
    end
  end

  vac_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_record             <= fetch_record;
    compare_sid                <= fetch_sid;
    compare_cfg                <= fetch_cfg;
    compare_code               <= fetch_code;
    compare_enables            <= fetch_enables;
    compare_flush              <= fetch_flush;
    compare_position           <= fetch_position;
    compare_previous_ok        <= fetch_previous_ok;
    compare_candidate_ok       <= fetch_candidate_ok && !config_hash_off;
    compare_candidate_position <= fetch_candidate_position;
  end

  vac_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (fetch_write),
    .test_enable (test_mode),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk)
    candidate <= window_rdata;

  // The previous record is replaced at E3, after this entry has been compared
  // with it. Its validity travels with each entry as fill > 0 at the start.
  vac_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (compare_insert),
    .test_enable (test_mode),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk)
    previous <= compare_record;

  // ===========================================================================
  // Compare
  // ===========================================================================
  logic        candidate_exact;
  logic        candidate_near;
  logic [63:0] candidate_deltas;
  logic        previous_exact;
  logic        previous_near;
  logic [63:0] previous_deltas;

  vac_lane_match u_match_candidate (
    .record     (compare_record),
    .reference  (candidate),
    .width_code (compare_code),
    .enables    (compare_enables),
    .exact      (candidate_exact),
    .near       (candidate_near),
    .deltas     (candidate_deltas)
  );

  vac_lane_match u_match_previous (
    .record     (compare_record),
    .reference  (previous),
    .width_code (compare_code),
    .enables    (compare_enables),
    .exact      (previous_exact),
    .near       (previous_near),
    .deltas     (previous_deltas)
  );

  // first hit in priority order
  logic       candidate_exact_hit;
  logic       previous_exact_hit;
  logic       candidate_near_hit;
  logic       previous_near_hit;
  logic [7:0] previous_position;
  logic [2:0] outcome_kind;
  logic [7:0] outcome_position;

  assign candidate_exact_hit = compare_candidate_ok && candidate_exact;
  assign previous_exact_hit  = compare_previous_ok && previous_exact;
  assign candidate_near_hit  = compare_candidate_ok && candidate_near;
  assign previous_near_hit   = compare_previous_ok && previous_near;
  assign previous_position   = compare_position - 8'd1;

  always_comb begin
    if (compare_cfg) begin
      outcome_kind     = KIND_CONFIG;
      outcome_position = 8'd0;
    end else if (candidate_exact_hit) begin
      outcome_kind     = KIND_EXACT;
      outcome_position = compare_candidate_position;
    end else if (previous_exact_hit) begin
      outcome_kind     = KIND_EXACT;
      outcome_position = previous_position;
    end else if (candidate_near_hit) begin
      outcome_kind     = KIND_NEAR;
      outcome_position = compare_candidate_position;
    end else if (previous_near_hit) begin
      outcome_kind     = KIND_NEAR;
      outcome_position = previous_position;
    end else begin
      outcome_kind     = KIND_LITERAL;
      outcome_position = 8'd0;
    end
  end

  // ===========================================================================
  // Result stage (E3 to E4)
  // ===========================================================================
  logic         result_valid;
  logic [2:0]   result_kind;
  logic [3:0]   result_sid;
  logic [7:0]   result_position;
  logic [1:0]   result_code;
  logic [3:0]   result_enables;
  logic         result_flush;
  logic [127:0] result_record;
  logic [63:0]  result_deltas;
  logic         result_clk;

  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= compare_valid;
  end

  vac_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_kind     <= outcome_kind;
    result_sid      <= compare_sid;
    result_position <= outcome_position;
    result_code     <= compare_code;
    result_enables  <= compare_enables;
    result_flush    <= compare_flush;
    result_record   <= compare_record;
    result_deltas   <= candidate_near_hit ? candidate_deltas : previous_deltas;
  end

  // ===========================================================================
  // Token build
  // ===========================================================================
  logic [TOKEN_BITS-1:0] token_data;
  logic [2:0]            token_words;

  vac_lane_token_build u_build (
    .kind       (result_kind),
    .sid        (result_sid),
    .position   (result_position),
    .width_code (result_code),
    .enables    (result_enables),
    .flush      (result_flush),
    .hash_off   (result_record[CFG_HASH_OFF_BIT]),
    .record     (result_record),
    .deltas     (result_deltas),
    .data       (token_data),
    .words      (token_words)
  );

  // ===========================================================================
  // Token FIFO
  // ===========================================================================
  // A token goes straight to the output register when the FIFO is empty and
  // a packer credit is available, otherwise it waits in the FIFO.
  logic                        fifo_empty;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic [TOKEN_ENTRY_BITS-1:0] fifo_head;
  logic [TOKEN_ENTRY_BITS-1:0] token_next;
  logic [CREDIT_BITS-1:0]      packer_credits;

  assign token_send = packer_credits != '0 && (!fifo_empty || result_valid);
  assign fifo_push  = result_valid && !(token_send && fifo_empty);
  assign fifo_pop   = token_send && !fifo_empty;
  assign token_next = fifo_empty ? {token_words, token_data} : fifo_head;

  vac_lane_token_fifo #(
    .DEPTH (TOKEN_FIFO_DEPTH),
    .WIDTH (TOKEN_ENTRY_BITS)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .push      (fifo_push),
    .push_data ({token_words, token_data}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head_data (fifo_head)
  );

  // ===========================================================================
  // Token output and packer credits
  // ===========================================================================
  logic tok_credit_q;
  logic output_clk;

  // tok_credit is captured without reset so the port reaches D directly
  always_ff @(posedge clk)
    tok_credit_q <= tok_credit;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      packer_credits <= CREDIT_BITS'(PACKER_SLOTS);
      tok_valid      <= 1'b0;
      tok_words      <= 3'd0;
    end else begin
      tok_valid <= token_send;
      if (token_send)
        tok_words <= token_next[TOKEN_BITS +: 3];
      if (token_send && !tok_credit_q)
        packer_credits <= packer_credits - 1'b1;
      else if (tok_credit_q && !token_send)
        packer_credits <= packer_credits + 1'b1;
    end
  end

  vac_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (token_send),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    tok_data <= token_next[TOKEN_BITS-1:0];

  // ===========================================================================
  // Assertions
  // ===========================================================================
  starts_apart : assert property (@(posedge clk) disable iff (!lane_rst_n)
    start_last |-> !start);

endmodule
