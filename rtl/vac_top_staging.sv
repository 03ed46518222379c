// =============================================================================
// vac_top_staging.sv : two-bank staging store and its BIST engine
// =============================================================================

module vac_top_staging (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           mbist_mode,
  input  logic                           mbist_start,
  output logic                           mbist_done,
  output logic [1:0]                     mbist_fail,

  input  logic                           beat_valid,
  input  logic [vac_pkg::BEAT_BITS-1:0]  beat_data,
  output logic                           beat_written,

  input  logic                           read_space,
  output logic                           read_valid,
  output logic [vac_pkg::BEAT_BITS-1:0]  read_data
);

  localparam int BEAT_BITS    = vac_pkg::BEAT_BITS;
  localparam int ADDR_BITS    = $clog2(vac_pkg::BANK_DEPTH);
  localparam int COUNT_BITS   = $clog2(vac_pkg::STAGING_BEATS) + 1;

  // ===========================================================================
  // Beat counters
  // ===========================================================================
  // Beat k goes to bank k[0] at address k[ADDR_BITS:1]. The counters carry
  // one bit more than the store index, so their difference is the fill.
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS-1:0] fill;
  logic                  available;
  logic                  full;
  logic                  read_issue;
  logic                  conflict;

  assign fill      = write_count - read_count;
  assign available = fill != '0;
  assign full      = fill[COUNT_BITS-1];

  // The read wins a bank conflict, and the beat register holds for a cycle.
  assign read_issue   = available && read_space;
  assign conflict     = read_issue && read_count[0] == write_count[0];
  assign beat_written = beat_valid && !full && !conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count  <= '0;
      read_valid  <= 1'b0;
    end else begin
      read_valid <= read_issue;
      if (beat_written)
        write_count <= write_count + 1'b1;
      if (read_issue)
        read_count <= read_count + 1'b1;
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================
  logic [1:0]                 bank_ce;
  logic [1:0]                 bank_we;
  logic [1:0][ADDR_BITS-1:0]  bank_addr;
  logic [1:0][BEAT_BITS-1:0]  bank_rdata;
  logic                       bist_ce;
  logic                       bist_we;
  logic [ADDR_BITS-1:0]       bist_addr;
  logic                       bist_wdata;
  logic                       read_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_we[bank]   = beat_written && write_count[0] == 1'(bank);
      bank_ce[bank]   = bank_we[bank] || (read_issue && read_count[0] == 1'(bank));
      bank_addr[bank] = bank_we[bank] ? write_count[ADDR_BITS:1] : read_count[ADDR_BITS:1];
    end
  end

  vac_sram_64x256 u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (beat_data),
    .rdata      (bank_rdata[0]),
    .bist_sel   (mbist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  vac_sram_64x256 u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (beat_data),
    .rdata      (bank_rdata[1]),
    .bist_sel   (mbist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // read data of the previous edge
  always_ff @(posedge clk)
    read_bank <= read_count[0];

  assign read_data = bank_rdata[read_bank];

  // ===========================================================================
  // Memory BIST
  // ===========================================================================
  vac_mbist #(
    .ADDR_WIDTH (ADDR_BITS),
    .WIDTH_A    (BEAT_BITS),
    .WIDTH_B    (BEAT_BITS)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (mbist_mode),
    .start      (mbist_start),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata_a    (bank_rdata[0]),
    .rdata_b    (bank_rdata[1])
  );

endmodule
