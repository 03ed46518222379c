// =============================================================================
// vac_known_tb.sv : control outputs known after reset, four states
// =============================================================================

`timescale 1ns/1ps

module vac_known_tb;

  localparam int RESET_CYCLES  = 4;
  localparam int IDLE_CYCLES   = 400;
  localparam int TRAFFIC_BEATS = 200;
  localparam int DRAIN_CYCLES  = 200;
  localparam int MBIST_CYCLES  = 2700;
  localparam int READY_LIMIT   = 1000;
  localparam int LANES         = 4;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         in_valid    = 1'b0;
  wire          in_ready;
  logic [255:0] in_data     = '0;
  logic [1:0]   in_keep     = 2'b00;
  logic [7:0]   in_sid      = 8'd0;
  logic         in_cfg      = 1'b0;
  wire          out_valid;
  logic         out_ready   = 1'b1;
  wire  [255:0] out_data;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [9:0]   scan_in     = '0;
  wire  [9:0]   scan_out;
  logic         mbist_mode  = 1'b0;
  logic         mbist_start = 1'b0;
  wire          mbist_done;
  wire  [9:0]   mbist_fail;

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

  always #0.588 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Control outputs, top and lane ports
  // ---------------------------------------------------------------------------
  wire [LANES-1:0]   rec_credit = {dut.u_lane3.rec_credit, dut.u_lane2.rec_credit,
                                   dut.u_lane1.rec_credit, dut.u_lane0.rec_credit};
  wire [LANES-1:0]   tok_valid  = {dut.u_lane3.tok_valid, dut.u_lane2.tok_valid,
                                   dut.u_lane1.tok_valid, dut.u_lane0.tok_valid};
  wire [3*LANES-1:0] tok_words  = {dut.u_lane3.tok_words, dut.u_lane2.tok_words,
                                   dut.u_lane1.tok_words, dut.u_lane0.tok_words};

  string phase    = "reset";
  bit    watching = 1'b0;
  int    unknown  = 0;
  int    edges    = 0;
  int    checked  = 0;

  task automatic flag(string name, string value);
    if (unknown < 20)
      $display("UNKNOWN %s = %s in %s, edge %0d after reset", name, value, phase, edges);
    unknown++;
  endtask

  always @(negedge clk) begin
    if (watching) begin
      edges++;
      checked++;
      if ($isunknown(in_ready))   flag("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid))  flag("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(mbist_done)) flag("mbist_done", $sformatf("%b", mbist_done));
      if ($isunknown(mbist_fail)) flag("mbist_fail", $sformatf("%b", mbist_fail));
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(rec_credit[lane]))
          flag($sformatf("u_lane%0d.rec_credit", lane), $sformatf("%b", rec_credit[lane]));
        if ($isunknown(tok_valid[lane]))
          flag($sformatf("u_lane%0d.tok_valid", lane), $sformatf("%b", tok_valid[lane]));
        if ($isunknown(tok_words[3*lane +: 3]))
          flag($sformatf("u_lane%0d.tok_words", lane), $sformatf("%b", tok_words[3*lane +: 3]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  task automatic reset_for(int cycles, logic bist);
    watching   = 1'b0;
    rst_n      = 1'b0;
    in_valid   = 1'b0;
    mbist_mode = bist;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    edges    = 0;
    watching = 1'b1;
  endtask

  // The beat is transferred at the first rising edge with in_ready high.
  task automatic offer();
    int waited = 0;
    while (in_ready !== 1'b1) begin
      if (waited++ == READY_LIMIT) begin
        $error("KNOWN FAIL in_ready stays %b for %0d cycles in %s", in_ready, READY_LIMIT, phase);
        $finish;
      end
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  // Two records a beat, to two lanes, so that streams spread evenly.
  task automatic send_records(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_cfg   = 1'b0;
      in_keep  = 2'b11;
      in_sid   = {4'(2 * (beat % 2) + 1), 4'(2 * (beat % 2))};
      for (int word = 0; word < 8; word++)
        in_data[32*word +: 32] = (beat % 3 == 0) ? $urandom : 32'(beat * 8 + word);
      offer();
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_config(logic [1:0] code, logic [3:0] enables);
    @(negedge clk);
    in_valid = 1'b1;
    in_cfg   = 1'b1;
    in_data  = {247'd0, 1'b0, enables, 2'b00, code};
    offer();
    @(negedge clk);
    in_valid = 1'b0;
    in_cfg   = 1'b0;
  endtask

  initial begin
    phase = "reset";
    reset_for(RESET_CYCLES, 1'b0);

    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(posedge clk);
    if (in_ready !== 1'b1)
      $display("NOTE in_ready is %b after %0d idle cycles", in_ready, IDLE_CYCLES);

    phase = "traffic";
    send_config(2'd3, 4'hf);
    send_records(TRAFFIC_BEATS);
    send_config(2'd1, 4'h5);
    send_records(TRAFFIC_BEATS / 2);
    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);

    phase = "memory BIST";
    reset_for(RESET_CYCLES, 1'b1);
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    repeat (MBIST_CYCLES) @(posedge clk);
    if (mbist_done !== 1'b1)
      $display("NOTE mbist_done is %b after %0d cycles", mbist_done, MBIST_CYCLES);

    if (unknown == 0)
      $display("KNOWN PASS %0d edges checked", checked);
    else
      $error("KNOWN FAIL %0d unknown control outputs", unknown);
    $finish;
  end

endmodule
