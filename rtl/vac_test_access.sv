// =============================================================================
// vac_test_access.sv : memory BIST control and result collection
// =============================================================================

module vac_test_access (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          mbist_mode_in,
  input  logic                          mbist_start_in,
  output logic                          mbist_mode,
  output logic                          mbist_start,

  input  logic [vac_pkg::LANES-1:0]     lane_done,
  input  logic [2*vac_pkg::LANES-1:0]   lane_fail,
  input  logic                          top_done,
  input  logic [1:0]                    top_fail,

  output logic                          mbist_done,
  output logic [2*vac_pkg::LANES+1:0]   mbist_fail
);

  // ===========================================================================
  // Mode and start
  // ===========================================================================
  // mbist_mode is static and changes only in reset, so its register has no
  // reset and is settled before any engine or lane leaves reset.
  always_ff @(posedge clk)
    mbist_mode <= mbist_mode_in;

  // The start request is captured without reset and then held, because a
  // pulse in the first cycle after reset arrives while the reset register
  // still clears this block and every engine behind it.
  logic start_capture;

  always_ff @(posedge clk)
    start_capture <= mbist_start_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_start <= 1'b0;
    else if (start_capture)
      mbist_start <= 1'b1;
  end

  // ===========================================================================
  // Results
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= &lane_done && top_done;
      mbist_fail <= {top_fail, lane_fail};
    end
  end

endmodule
