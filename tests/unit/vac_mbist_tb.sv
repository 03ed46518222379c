// =============================================================================
// vac_mbist_tb.sv : SRAM wrapper and March C- engine unit testbench
// =============================================================================

module vac_mbist_tb;

  // STAGING = 0: lane pair (history window, hash-head table)
  // STAGING = 1: staging banks 0 and 1
  parameter bit STAGING = 0;

  localparam int  ADDR_WIDTH = STAGING ? 6 : 8;
  localparam int  WIDTH_A    = STAGING ? 256 : 128;
  localparam int  WIDTH_B    = STAGING ? 256 : 32;
  localparam int  DEPTH      = 1 << ADDR_WIDTH;
  localparam int  OPERATIONS = 10 * DEPTH;
  localparam int  BIST_CYCLES = OPERATIONS + 2;
  localparam real HALF_PERIOD = 0.588;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;

  always #(HALF_PERIOD) clk = !clk;

  // ---------------------------------------------------------------------------
  // Memories and engine
  // ---------------------------------------------------------------------------
  logic                  mbist_mode;
  logic                  mbist_start;
  logic                  mbist_done;
  logic [1:0]            mbist_fail;
  logic                  bist_ce;
  logic                  bist_we;
  logic [ADDR_WIDTH-1:0] bist_addr;
  logic                  bist_wdata;

  logic                  ce_a, we_a, ce_b, we_b;
  logic [ADDR_WIDTH-1:0] addr_a, addr_b;
  logic [WIDTH_A-1:0]    wdata_a, rdata_a;
  logic [WIDTH_B-1:0]    wdata_b, rdata_b;

  generate
    if (STAGING) begin : g_staging
      vac_sram_64x256 u_bank0 (
        .clk (clk), .ce (ce_a), .we (we_a), .addr (addr_a), .wdata (wdata_a), .rdata (rdata_a),
        .bist_sel (mbist_mode), .bist_ce (bist_ce), .bist_we (bist_we),
        .bist_addr (bist_addr), .bist_wdata (bist_wdata)
      );
      vac_sram_64x256 u_bank1 (
        .clk (clk), .ce (ce_b), .we (we_b), .addr (addr_b), .wdata (wdata_b), .rdata (rdata_b),
        .bist_sel (mbist_mode), .bist_ce (bist_ce), .bist_we (bist_we),
        .bist_addr (bist_addr), .bist_wdata (bist_wdata)
      );
    end else begin : g_lane
      vac_sram_256x128 u_history (
        .clk (clk), .ce (ce_a), .we (we_a), .addr (addr_a), .wdata (wdata_a), .rdata (rdata_a),
        .bist_sel (mbist_mode), .bist_ce (bist_ce), .bist_we (bist_we),
        .bist_addr (bist_addr), .bist_wdata (bist_wdata)
      );
      vac_sram_256x32 u_head (
        .clk (clk), .ce (ce_b), .we (we_b), .addr (addr_b), .wdata (wdata_b), .rdata (rdata_b),
        .bist_sel (mbist_mode), .bist_ce (bist_ce), .bist_we (bist_we),
        .bist_addr (bist_addr), .bist_wdata (bist_wdata)
      );
    end
  endgenerate

  vac_mbist #(
    .ADDR_WIDTH (ADDR_WIDTH),
    .WIDTH_A    (WIDTH_A),
    .WIDTH_B    (WIDTH_B)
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
    .rdata_a    (rdata_a),
    .rdata_b    (rdata_b)
  );

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  int errors = 0;
  int expected_fail = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic idle_ports;
    ce_a = 1'b0;  we_a = 1'b0;  addr_a = '0;  wdata_a = '0;
    ce_b = 1'b0;  we_b = 1'b0;  addr_b = '0;  wdata_b = '0;
  endtask

  task automatic write_both(input int address, input logic [WIDTH_A-1:0] data_a,
                            input logic [WIDTH_B-1:0] data_b);
    ce_a = 1'b1;  we_a = 1'b1;  addr_a = address[ADDR_WIDTH-1:0];  wdata_a = data_a;
    ce_b = 1'b1;  we_b = 1'b1;  addr_b = address[ADDR_WIDTH-1:0];  wdata_b = data_b;
    tick();
    idle_ports();
  endtask

  task automatic read_both(input int address);
    ce_a = 1'b1;  we_a = 1'b0;  addr_a = address[ADDR_WIDTH-1:0];
    ce_b = 1'b1;  we_b = 1'b0;  addr_b = address[ADDR_WIDTH-1:0];
    tick();
    idle_ports();
  endtask

  function automatic logic [WIDTH_A-1:0] pattern_a(input int seed);
    for (int i = 0; i < WIDTH_A; i++)
      pattern_a[i] = ((i * 7 + seed * 13) % 5) < 2;
  endfunction

  function automatic logic [WIDTH_B-1:0] pattern_b(input int seed);
    for (int i = 0; i < WIDTH_B; i++)
      pattern_b[i] = ((i * 3 + seed * 11) % 7) < 3;
  endfunction

  // ---------------------------------------------------------------------------
  // March C- reference sequence
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                  we;
    logic [ADDR_WIDTH-1:0] addr;
    logic                  data;
  } operation_t;

  operation_t march [$];

  task automatic build_march;
    march.delete();
    for (int a = 0; a < DEPTH; a++)
      march.push_back('{1'b1, a[ADDR_WIDTH-1:0], 1'b0});
    for (int e = 1; e <= 4; e++) begin
      bit read_value = (e == 2 || e == 4);
      for (int k = 0; k < DEPTH; k++) begin
        int a = (e >= 3) ? DEPTH - 1 - k : k;
        march.push_back('{1'b0, a[ADDR_WIDTH-1:0], read_value});
        march.push_back('{1'b1, a[ADDR_WIDTH-1:0], !read_value});
      end
    end
    for (int a = 0; a < DEPTH; a++)
      march.push_back('{1'b0, a[ADDR_WIDTH-1:0], 1'b0});
  endtask

  // operations on the macro pins, compared as they are issued
  int issued = 0;
  bit monitor_on = 1'b0;

  always @(posedge clk) begin
    if (monitor_on && bist_ce) begin
      if (issued >= march.size()) begin
        check(1'b0, $sformatf("operation %0d beyond the March sequence", issued));
      end else begin
        check(bist_we == march[issued].we && bist_addr == march[issued].addr &&
              bist_wdata == march[issued].data,
              $sformatf("operation %0d: we %b addr %0d data %b, expected we %b addr %0d data %b",
                        issued, bist_we, bist_addr, bist_wdata, march[issued].we,
                        march[issued].addr, march[issued].data));
      end
      issued++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [WIDTH_A-1:0] first_a, second_a, held_a;
  logic [WIDTH_B-1:0] first_b, second_b, held_b;
  int start_cycle;
  int done_cycle;
  int cycle = 0;

  always @(posedge clk)
    cycle++;

  initial begin : stimulus
    void'($value$plusargs("expect_fail=%d", expected_fail));
    idle_ports();
    mbist_mode  = 1'b0;
    mbist_start = 1'b0;
    rst_n       = 1'b0;
    build_march();
    tick(4);

    // The engine is out of reset and disabled during the functional accesses.
    rst_n = 1'b1;
    tick();

    // write replaces the word
    first_a  = pattern_a(1);
    first_b  = pattern_b(1);
    second_a = ~first_a & pattern_a(2);
    second_b = ~first_b & pattern_b(2);
    write_both(3, first_a, first_b);
    write_both(3, second_a, second_b);
    read_both(3);
    check(rdata_a === second_a && rdata_b === second_b, "second write did not replace the word");

    // rdata holds on a write and with ce low
    held_a = rdata_a;
    held_b = rdata_b;
    write_both(9, pattern_a(3), pattern_b(3));
    check(rdata_a === held_a && rdata_b === held_b, "rdata changed on a write");
    tick(3);
    check(rdata_a === held_a && rdata_b === held_b, "rdata changed with ce low");
    read_both(9);
    check(rdata_a === pattern_a(3) && rdata_b === pattern_b(3), "read after write");

    // planted fault on word 5
    write_both(5, '0, '0);
    read_both(5);
    check(rdata_a[0] === expected_fail[0] && rdata_b[0] === expected_fail[1],
          $sformatf("word 5 bit 0 reads %b%b, expected %b%b",
                    rdata_b[0], rdata_a[0], expected_fail[1], expected_fail[0]));
    check(rdata_a[WIDTH_A-1:1] === '0 && rdata_b[WIDTH_B-1:1] === '0, "word 5 upper bits");

    // start ignored outside BIST mode, and no flag from functional reads
    mbist_start = 1'b1;
    tick(2);
    check(!bist_ce && !mbist_done && mbist_fail == 2'b00, "engine started without enable");
    mbist_start = 1'b0;
    read_both(9);
    tick(3);
    check(!bist_ce && !mbist_done && mbist_fail == 2'b00, "engine busy without enable");

    // BIST run
    rst_n = 1'b0;
    mbist_mode = 1'b1;
    tick(4);
    rst_n = 1'b1;
    tick(3);
    check(!bist_ce && !mbist_done && mbist_fail == 2'b00, "engine busy before start");
    monitor_on  = 1'b1;
    mbist_start = 1'b1;
    tick();
    start_cycle = cycle;
    tick(5);
    mbist_start = 1'b0;

    fork
      begin
        wait (mbist_done);
        done_cycle = cycle;
      end
      begin
        tick(BIST_CYCLES + 50);
        check(1'b0, "BIST did not finish");
        done_cycle = -1;
      end
    join_any
    disable fork;
    tick();

    check(done_cycle - start_cycle == BIST_CYCLES,
          $sformatf("done %0d cycles after start, expected %0d", done_cycle - start_cycle,
                    BIST_CYCLES));
    check(issued == OPERATIONS, $sformatf("%0d operations, expected %0d", issued, OPERATIONS));
    check(mbist_fail == expected_fail[1:0],
          $sformatf("fail %b, expected %b", mbist_fail, expected_fail[1:0]));

    // sticky, and a second start does not rerun
    mbist_start = 1'b1;
    tick(20);
    check(!bist_ce && mbist_done && mbist_fail == expected_fail[1:0], "result not sticky");
    mbist_start = 1'b0;

    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    $display("fail %b after %0d operations", mbist_fail, issued);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
