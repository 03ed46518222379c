// =============================================================================
// vac_scan_tb.sv : scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module vac_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif

  // Random bits compared at the end of the run. A chain of the wrong length
  // or polarity matches them by chance with odds of 2^-256.
  localparam int WINDOW = 256;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic              clk         = 1'b0;
  logic              rst_n       = 1'b1;
  logic              test_mode   = 1'b1;
  logic              scan_en     = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              mbist_mode  = 1'b0;
  logic              mbist_start = 1'b0;

`ifdef SCAN_TOP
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
    .out_ready   (1'b0),
    .out_data    (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (),
    .mbist_fail  ()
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (),
    .mbist_fail  ()
  );
`endif

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  int                cycles;
  int                seed;
  logic [CHAINS-1:0] sent     [];
  logic [CHAINS-1:0] received [];

  // The input changes at the falling edge and the output is sampled just
  // before the rising one, so a chain of N flops returns bit t at sample t+N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 8192;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    sent     = new[cycles];
    received = new[cycles];

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      sent[t] = scan_in;
      #4.9;
      received[t] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Length and polarity of one chain
  // ---------------------------------------------------------------------------
  task automatic report_chain(int chain);
    int found;
    logic inverted;
    bit agree;

    found = -1;
    for (int length = 0; length + WINDOW <= cycles && found < 0; length++) begin
      inverted = received[cycles - WINDOW][chain] ^ sent[cycles - WINDOW - length][chain];
      agree = 1'b1;
      for (int t = cycles - WINDOW; t < cycles && agree; t++)
        agree = (received[t][chain] === (sent[t - length][chain] ^ inverted));
      if (agree)
        found = length;
    end

    if (found < 0)
      $display("CHAIN %0d none", chain);
    else
      $display("CHAIN %0d length %0d inverted %0d", chain, found, inverted);
  endtask

endmodule
