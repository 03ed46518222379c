// =============================================================================
// vac_clock_gate_tb.sv : clock gate and reset register unit testbench
// =============================================================================

module vac_clock_gate_tb;

  localparam real HALF_PERIOD = 0.588;
  localparam int  CYCLES      = 400;

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = !clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic enable;
  logic test_enable;
  logic gated_clk;
  logic rst_n_in;
  logic rst_n_out;

  vac_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  vac_reset_reg u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  // ---------------------------------------------------------------------------
  // Registers on both clocks
  // ---------------------------------------------------------------------------
  // count runs on clk, captured is loaded from it on gated_clk. A gated edge
  // must see count as it was before the edge, as a real register would.
  logic [15:0] count = '0;
  logic [15:0] captured = '0;
  logic [15:0] captured_previous;

  always_ff @(posedge clk)
    count <= count + 1'b1;

  always_ff @(posedge gated_clk)
    captured <= count;

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  int  errors = 0;
  int  gated_edges = 0;
  int  expected_edges = 0;
  real last_clk_rise = 0.0;
  logic enable_value;
  logic open_at_edge;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  always @(posedge clk)
    last_clk_rise = $realtime;

  // gated edges only together with a clk edge
  always @(posedge gated_clk) begin
    gated_edges++;
    check($realtime == last_clk_rise, $sformatf("gated edge at %0.3f ns without clk", $realtime));
  end

  // gated clock pulses only while clk is high
  always @(gated_clk)
    check(!gated_clk || clk, "gated_clk high while clk is low");

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin : stimulus
    enable      = 1'b0;
    test_enable = 1'b0;
    rst_n_in    = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    check(rst_n_out === 1'b0, "reset register did not load low");

    for (int k = 0; k < CYCLES; k++) begin
      // enable changes after the edge as from a register
      enable_value      = ((k * 7) % 11) < 5;
      enable            = enable_value;
      test_enable       = (k >= CYCLES - 40) && (k % 3 == 0);
      rst_n_in          = k % 5 != 0;
      open_at_edge      = enable_value || test_enable;
      captured_previous = captured;

      // a pulse on enable while clk is high must not reach gated_clk
      #(HALF_PERIOD / 4.0);
      enable = !enable_value;
      #(HALF_PERIOD / 4.0);
      enable = enable_value;

      @(posedge clk);
      #0.1;
      if (open_at_edge) begin
        expected_edges++;
        check(captured == count - 1'b1,
              $sformatf("cycle %0d: captured %0d, count %0d", k, captured, count));
      end else begin
        check(captured == captured_previous, $sformatf("cycle %0d: register clocked while gated", k));
      end
      check(rst_n_out === rst_n_in, $sformatf("cycle %0d: reset register", k));
    end

    check(gated_edges == expected_edges,
          $sformatf("%0d gated edges, expected %0d", gated_edges, expected_edges));
    $display("%0d of %0d cycles passed the gate", gated_edges, CYCLES);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
