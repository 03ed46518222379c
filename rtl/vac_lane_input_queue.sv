// =============================================================================
// vac_lane_input_queue.sv : lane port capture and input queue
// =============================================================================

module vac_lane_input_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  input  logic [3:0]   rec_sid,
  input  logic         rec_cfg,

  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [3:0]   head_sid,
  output logic         head_cfg
);

  localparam int DEPTH         = vac_pkg::INPUT_QUEUE_DEPTH;
  localparam int ENTRY_BITS    = vac_pkg::RECORD_BITS + vac_pkg::SID_BITS + 1;
  localparam int POINTER_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS    = $clog2(DEPTH + 1);

  // ===========================================================================
  // Port capture
  // ===========================================================================
  // The capture flops take the ports without reset or enable, so no gate lies
  // between a port and its flop. The top holds rec_valid low until the lane
  // has returned its initial credits.
  logic                  arrival_valid;
  logic [ENTRY_BITS-1:0] arrival;

  always_ff @(posedge clk)
    arrival_valid <= rec_valid;

  always_ff @(posedge clk)
    arrival <= {rec_cfg, rec_sid, rec_data};

  // ===========================================================================
  // Queue control
  // ===========================================================================
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    push;
  logic                    drain;

  assign empty = count == '0;

  // an arrival that starts at once bypasses the storage
  assign push  = arrival_valid && !(pop && empty);
  assign drain = pop && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (drain)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !drain)
        count <= count + 1'b1;
      else if (drain && !push)
        count <= count - 1'b1;
    end
  end

  // ===========================================================================
  // Entry storage
  // ===========================================================================
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [ENTRY_BITS-1:0] value;
    logic                  entry_clk;

    vac_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(k)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= arrival;

    assign entry[k] = value;
  end

  // ===========================================================================
  // Queue head
  // ===========================================================================
  logic [ENTRY_BITS-1:0] head;

  assign head       = empty ? arrival : entry[read_pointer];
  assign head_valid = !empty || arrival_valid;
  assign head_data  = head[vac_pkg::RECORD_BITS-1:0];
  assign head_sid   = head[vac_pkg::RECORD_BITS +: vac_pkg::SID_BITS];
  assign head_cfg   = head[ENTRY_BITS-1];

endmodule
