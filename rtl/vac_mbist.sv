// =============================================================================
// vac_mbist.sv : March C- engine for two equal-depth SRAMs
// =============================================================================

module vac_mbist #(
  parameter int ADDR_WIDTH = 8,
  parameter int WIDTH_A    = 128,
  parameter int WIDTH_B    = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  enable,
  input  logic                  start,
  output logic                  done,
  output logic [1:0]            fail,

  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  bist_wdata,

  input  logic [WIDTH_A-1:0]    rdata_a,
  input  logic [WIDTH_B-1:0]    rdata_b
);

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  // March elements, one operation per cycle:
  //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)
  //   3 down (r0,w1)   4 down (r1,w0)   5 up (r0)
  // bist_wdata is the background of the current operation, so on a read it is
  // the value expected back.
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;

  logic       started;
  logic [2:0] element;
  logic       descending;
  logic       element_end;
  logic       final_read;

  assign element_end = descending ? bist_addr == '0 : bist_addr == LAST_ADDR;
  assign final_read  = bist_ce && element == 3'd5 && element_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started    <= 1'b0;
      element    <= 3'd0;
      descending <= 1'b0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_addr  <= '0;
      bist_wdata <= 1'b0;
    end else if (!started) begin
      if (enable && start) begin
        started <= 1'b1;
        bist_ce <= 1'b1;
        bist_we <= 1'b1;
      end
    end else if (bist_ce) begin
      case (element)
        3'd0: begin
          bist_addr <= bist_addr + 1'b1;
          if (element_end) begin
            element <= 3'd1;
            bist_we <= 1'b0;
          end
        end

        3'd1, 3'd2, 3'd3, 3'd4: begin
          bist_we <= !bist_we;
          if (!bist_we) begin
            bist_wdata <= !bist_wdata;
          end else if (!element_end) begin
            bist_addr  <= descending ? bist_addr - 1'b1 : bist_addr + 1'b1;
            bist_wdata <= !bist_wdata;
          end else begin
            element    <= element + 1'b1;
            descending <= element == 3'd2 || element == 3'd3;
            bist_addr  <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
          end
        end

        default: begin
          bist_addr <= bist_addr + 1'b1;
          if (element_end)
            bist_ce <= 1'b0;
        end
      endcase
    end
  end

  // ===========================================================================
  // Compare pipeline
  // ===========================================================================
  // Read data is folded into 8-bit groups before it is registered, and the
  // groups are ORed into the sticky flags one cycle later. Both steps are kept
  // short because rd_out arrives late in the cycle at the slow corner.
  localparam int GROUP    = 8;
  localparam int GROUPS_A = (WIDTH_A + GROUP - 1) / GROUP;
  localparam int GROUPS_B = (WIDTH_B + GROUP - 1) / GROUP;

  logic                check;
  logic                expected;
  logic                last_check;
  logic                last_fold;
  logic [WIDTH_A-1:0]  error_a;
  logic [WIDTH_B-1:0]  error_b;
  logic [GROUPS_A-1:0] fold_a_next;
  logic [GROUPS_B-1:0] fold_b_next;
  logic [GROUPS_A-1:0] fold_a;
  logic [GROUPS_B-1:0] fold_b;

  assign error_a = rdata_a ^ {WIDTH_A{expected}};
  assign error_b = rdata_b ^ {WIDTH_B{expected}};

  always_comb begin
    for (int g = 0; g < GROUPS_A; g++) begin
      fold_a_next[g] = 1'b0;
      for (int i = g * GROUP; i < (g + 1) * GROUP && i < WIDTH_A; i++)
        fold_a_next[g] = fold_a_next[g] | error_a[i];
    end
    for (int g = 0; g < GROUPS_B; g++) begin
      fold_b_next[g] = 1'b0;
      for (int i = g * GROUP; i < (g + 1) * GROUP && i < WIDTH_B; i++)
        fold_b_next[g] = fold_b_next[g] | error_b[i];
    end
  end

  // read issued, data on rdata
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      last_check <= 1'b0;
    end else begin
      check      <= bist_ce && !bist_we;
      last_check <= final_read;
    end
  end

  always_ff @(posedge clk)
    expected <= bist_wdata;

  // folded mismatches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_a    <= '0;
      fold_b    <= '0;
      last_fold <= 1'b0;
    end else begin
      fold_a    <= check ? fold_a_next : '0;
      fold_b    <= check ? fold_b_next : '0;
      last_fold <= last_check;
    end
  end

  // sticky result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 2'b00;
      done <= 1'b0;
    end else begin
      fail <= fail | {|fold_b, |fold_a};
      done <= done | last_fold;
    end
  end

endmodule
