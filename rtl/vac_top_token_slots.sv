// =============================================================================
// vac_top_token_slots.sv : packer token slots of one lane
// =============================================================================

module vac_top_token_slots #(
  parameter int LANE = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              test_mode,

  input  logic                              tok_valid,
  input  logic [vac_pkg::TOKEN_BITS-1:0]    tok_data,
  input  logic [2:0]                        tok_words,
  output logic                              tok_credit,

  output logic                              head_valid,
  output logic [vac_pkg::TOKEN_BITS-1:0]    head_data,
  output logic [2:0]                        head_words,
  input  logic                              consume
);

  localparam int SLOTS       = vac_pkg::PACKER_SLOTS;
  localparam int INDEX_BITS  = $clog2(SLOTS);
  localparam int ENTRY_BITS  = vac_pkg::TOKEN_BITS + 3;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  // ===========================================================================
  // Slot pointers
  // ===========================================================================
  // The token port is captured without any gate in front of the flops, so
  // every edge writes the lane's token bus into the free slot that the write
  // pointer names. The capture of tok_valid tells one edge later whether that
  // slot received a token, and the pointer moves on only then. The slot named
  // by write_target is free whenever the lane has a packer credit.
  logic                    arrival;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   write_target;
  logic [INDEX_BITS-1:0]   read_index;
  logic [SLOTS-1:0]        slot_full;
  logic [SLOTS-1:0]        occupied;

  always_ff @(posedge clk)
    arrival <= tok_valid;

  assign write_target = arrival ? next_index(write_index) : write_index;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      occupied[slot] = slot_full[slot] || (arrival && write_index == INDEX_BITS'(slot));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      slot_full   <= '0;
      tok_credit  <= 1'b0;
    end else begin
      write_index <= write_target;
      tok_credit  <= consume;
      if (consume)
        read_index <= next_index(read_index);
      for (int slot = 0; slot < SLOTS; slot++)
        slot_full[slot] <= occupied[slot] && !(consume && read_index == INDEX_BITS'(slot));
    end
  end

  // ===========================================================================
  // Slot storage
  // ===========================================================================
  logic [SLOTS-1:0][ENTRY_BITS-1:0] entry;
  logic [1:0]                        unused_lane_field;

  assign unused_lane_field = tok_data[28:27];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] stored;

    vac_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_target == INDEX_BITS'(slot) && !slot_full[slot]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    // the lane leaves the lane field of the header to the top
    always_ff @(posedge slot_clk)
      stored <= {tok_words, tok_data[vac_pkg::TOKEN_BITS-1:29], 2'(LANE), tok_data[26:0]};

    assign entry[slot] = stored;
  end

  // ===========================================================================
  // Oldest token
  // ===========================================================================
  assign head_valid = occupied[read_index];
  assign head_data  = entry[read_index][vac_pkg::TOKEN_BITS-1:0];
  assign head_words = entry[read_index][vac_pkg::TOKEN_BITS +: 3];

  // ===========================================================================
  // Assertions
  // ===========================================================================
  token_has_slot : assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    tok_valid |-> !slot_full[write_target]);

endmodule
