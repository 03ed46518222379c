// =============================================================================
// vac_bist_gate_tb.sv : memory BIST on a routed netlist
// =============================================================================

`timescale 1ns/1ps

module vac_bist_gate_tb;

`ifdef BIST_TOP
  localparam int FLAGS   = 10;
  localparam int ENGINES = 5;
`else
  localparam int FLAGS   = 2;
  localparam int ENGINES = 1;
`endif

  localparam int RESET_CYCLES = 8;
  localparam int START_DELAY  = 4;
  localparam int LIMIT        = 4000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic             clk         = 1'b0;
  logic             rst_n       = 1'b0;
  logic             mbist_mode  = 1'b1;
  logic             mbist_start = 1'b0;
  wire              mbist_done;
  wire  [FLAGS-1:0] mbist_fail;

`ifdef BIST_TOP
  vac_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_ready    (),
    .in_data     (256'd0),
    .in_keep     (2'b00),
    .in_sid      (8'd0),
    .in_cfg      (1'b0),
    .out_valid   (),
    .out_ready   (1'b1),
    .out_data    (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );
`else
  vac_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_valid   (1'b0),
    .rec_data    (128'd0),
    .rec_sid     (4'd0),
    .rec_cfg     (1'b0),
    .rec_credit  (),
    .tok_valid   (),
    .tok_data    (),
    .tok_words   (),
    .tok_credit  (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'd0),
    .scan_out    (),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );
`endif

  always #0.588 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Engine done probes
  // ---------------------------------------------------------------------------
  // Only the cycle counts per engine read these nets. Start, done and the
  // flags are judged at the ports. The staging engine sits inside the top
  // netlist, so its done register is reached through vac_bist_probe, which
  // the runner writes with the register's name in that netlist.
  wire [ENGINES-1:0] engine_done;
  string             engine_name [ENGINES];

`ifdef BIST_TOP
  assign engine_done[0] = dut.u_lane0.mbist_done;
  assign engine_done[1] = dut.u_lane1.mbist_done;
  assign engine_done[2] = dut.u_lane2.mbist_done;
  assign engine_done[3] = dut.u_lane3.mbist_done;

  vac_bist_probe u_probe (.done (engine_done[4]));

  initial begin
    engine_name[0] = "u_lane0.u_mbist";
    engine_name[1] = "u_lane1.u_mbist";
    engine_name[2] = "u_lane2.u_mbist";
    engine_name[3] = "u_lane3.u_mbist";
    engine_name[4] = "u_staging.u_mbist";
  end
`else
  assign engine_done[0] = mbist_done;

  initial engine_name[0] = "u_mbist";
`endif

  // ---------------------------------------------------------------------------
  // Observation
  // ---------------------------------------------------------------------------
  // Outputs are read at the falling edge, and must be known from the release
  // of reset on. Cycles count rising edges from the one that samples
  // mbist_start high.
  bit checking    = 1'b0;
  bit watching    = 1'b0;
  int cycle       = 0;
  int unknown     = 0;
  int done_cycle  = -1;
  int engine_cycle [ENGINES];

  initial
    foreach (engine_cycle[engine])
      engine_cycle[engine] = -1;

  always @(negedge clk) begin
    if (checking && $isunknown({mbist_done, mbist_fail, engine_done})) begin
      if (unknown < 10)
        $display("BIST UNKNOWN cycle %0d done %b fail %b engines %b", cycle, mbist_done, mbist_fail, engine_done);
      unknown++;
    end
    if (watching) begin
      cycle++;
      if (mbist_done === 1'b1 && done_cycle < 0)
        done_cycle = cycle;
      for (int engine = 0; engine < ENGINES; engine++)
        if (engine_done[engine] === 1'b1 && engine_cycle[engine] < 0)
          engine_cycle[engine] = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (START_DELAY) @(negedge clk);
    $display("BIST RESET done %b fail %b", mbist_done, mbist_fail);
    mbist_start = 1'b1;
    watching    = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;

    while (done_cycle < 0 && cycle < LIMIT)
      @(negedge clk);
    repeat (16) @(negedge clk);

    for (int engine = 0; engine < ENGINES; engine++)
      $display("BIST ENGINE %s cycles %0d", engine_name[engine], engine_cycle[engine]);
    if (done_cycle < 0)
      $display("BIST TIMEOUT no mbist_done after %0d cycles", LIMIT);
    else
      $display("BIST DONE cycles %0d", done_cycle);
    $display("BIST FLAGS %b", mbist_fail);
    $display("BIST UNKNOWNS %0d", unknown);
    $display("BIST END");
    $finish;
  end

endmodule
