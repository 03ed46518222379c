// =============================================================================
// vac_lane_token_fifo.sv : lane token FIFO
// =============================================================================

module vac_lane_token_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 163
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // ===========================================================================
  // Pointers
  // ===========================================================================
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  assign empty = count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // ===========================================================================
  // Storage
  // ===========================================================================
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] value;
    logic             entry_clk;

    vac_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(k)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entry[k] = value;
  end

  // AND-OR read, so that a depth other than a power of two needs no index guard
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++)
      head_data = head_data | (entry[k] & {WIDTH{read_pointer == POINTER_BITS'(k)}});
  end

endmodule
