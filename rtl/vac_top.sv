// =============================================================================
// vac_top.sv : vertex attribute compressor top level
// =============================================================================

module vac_top (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [255:0]  in_data,
  input  logic [1:0]    in_keep,
  input  logic [7:0]    in_sid,
  input  logic          in_cfg,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [255:0]  out_data,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out,

  input  logic          mbist_mode,
  input  logic          mbist_start,
  output logic          mbist_done,
  output logic [9:0]    mbist_fail
);

  localparam int LANES       = vac_pkg::LANES;
  localparam int RECORD_BITS = vac_pkg::RECORD_BITS;
  localparam int SID_BITS    = vac_pkg::SID_BITS;
  localparam int TOKEN_BITS  = vac_pkg::TOKEN_BITS;
  localparam int BEAT_BITS   = vac_pkg::BEAT_BITS;

  // ===========================================================================
  // Reset and test access
  // ===========================================================================
  logic                 rst_sync_n;
  logic                 mbist_mode_reg;
  logic                 mbist_start_reg;
  logic [LANES-1:0]     lane_mbist_done;
  logic [2*LANES-1:0]   lane_mbist_fail;
  logic                 staging_mbist_done;
  logic [1:0]           staging_mbist_fail;

  vac_reset_reg u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  vac_test_access u_test_access (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .mbist_mode_in  (mbist_mode),
    .mbist_start_in (mbist_start),
    .mbist_mode     (mbist_mode_reg),
    .mbist_start    (mbist_start_reg),
    .lane_done      (lane_mbist_done),
    .lane_fail      (lane_mbist_fail),
    .top_done       (staging_mbist_done),
    .top_fail       (staging_mbist_fail),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains 2L and 2L+1 run through lane L and chains 8 and 9 through the top.
  // The chains are stitched after placement, so the top chains end tied low.
  //
  // The lane chains end up to 300 um from their west pins, further than an
  // output budget allows at 1 GHz. Their ends are held low while scan_en is
  // low, so that they reach the port in scan shift alone.
  logic [LANES-1:0][1:0] lane_scan_out;
  logic                  unused_scan_in;

  assign scan_out       = {2'b00, lane_scan_out & {LANES{{2{scan_en}}}}};
  assign unused_scan_in = ^scan_in[9:8];

  // ===========================================================================
  // Ingress and distributor
  // ===========================================================================
  logic [LANES-1:0]                  rec_valid;
  logic [LANES-1:0][RECORD_BITS-1:0] rec_data;
  logic [LANES-1:0][SID_BITS-1:0]    rec_sid;
  logic [LANES-1:0]                  rec_cfg;
  logic [LANES-1:0]                  rec_credit;

  // in_ready and out_valid also fall at the first edge that samples rst_n low,
  // so that no transfer is taken while the registered reset is on its way.
  vac_top_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .mbist_mode (mbist_mode_reg),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_sid     (in_sid),
    .in_cfg     (in_cfg),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_sid    (rec_sid),
    .rec_cfg    (rec_cfg),
    .rec_credit (rec_credit)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================
  logic [LANES-1:0]                 tok_valid;
  logic [LANES-1:0][TOKEN_BITS-1:0] tok_data;
  logic [LANES-1:0][2:0]            tok_words;
  logic [LANES-1:0]                 tok_credit;

  vac_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[0]),
    .rec_data    (rec_data[0]),
    .rec_sid     (rec_sid[0]),
    .rec_cfg     (rec_cfg[0]),
    .rec_credit  (rec_credit[0]),
    .tok_valid   (tok_valid[0]),
    .tok_data    (tok_data[0]),
    .tok_words   (tok_words[0]),
    .tok_credit  (tok_credit[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (lane_scan_out[0]),
    .mbist_mode  (mbist_mode_reg),
    .mbist_start (mbist_start_reg),
    .mbist_done  (lane_mbist_done[0]),
    .mbist_fail  (lane_mbist_fail[1:0])
  );

  vac_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[1]),
    .rec_data    (rec_data[1]),
    .rec_sid     (rec_sid[1]),
    .rec_cfg     (rec_cfg[1]),
    .rec_credit  (rec_credit[1]),
    .tok_valid   (tok_valid[1]),
    .tok_data    (tok_data[1]),
    .tok_words   (tok_words[1]),
    .tok_credit  (tok_credit[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (lane_scan_out[1]),
    .mbist_mode  (mbist_mode_reg),
    .mbist_start (mbist_start_reg),
    .mbist_done  (lane_mbist_done[1]),
    .mbist_fail  (lane_mbist_fail[3:2])
  );

  vac_lane u_lane2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[2]),
    .rec_data    (rec_data[2]),
    .rec_sid     (rec_sid[2]),
    .rec_cfg     (rec_cfg[2]),
    .rec_credit  (rec_credit[2]),
    .tok_valid   (tok_valid[2]),
    .tok_data    (tok_data[2]),
    .tok_words   (tok_words[2]),
    .tok_credit  (tok_credit[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (lane_scan_out[2]),
    .mbist_mode  (mbist_mode_reg),
    .mbist_start (mbist_start_reg),
    .mbist_done  (lane_mbist_done[2]),
    .mbist_fail  (lane_mbist_fail[5:4])
  );

  vac_lane u_lane3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[3]),
    .rec_data    (rec_data[3]),
    .rec_sid     (rec_sid[3]),
    .rec_cfg     (rec_cfg[3]),
    .rec_credit  (rec_credit[3]),
    .tok_valid   (tok_valid[3]),
    .tok_data    (tok_data[3]),
    .tok_words   (tok_words[3]),
    .tok_credit  (tok_credit[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (lane_scan_out[3]),
    .mbist_mode  (mbist_mode_reg),
    .mbist_start (mbist_start_reg),
    .mbist_done  (lane_mbist_done[3]),
    .mbist_fail  (lane_mbist_fail[7:6])
  );

  // ===========================================================================
  // Packer
  // ===========================================================================
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_written;

  vac_top_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .port_rst_n   (rst_n),
    .test_mode    (test_mode),
    .tok_valid    (tok_valid),
    .tok_data     (tok_data),
    .tok_words    (tok_words),
    .tok_credit   (tok_credit),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_written (beat_written)
  );

  // ===========================================================================
  // Staging store
  // ===========================================================================
  logic                 read_space;
  logic                 read_valid;
  logic [BEAT_BITS-1:0] read_data;

  vac_top_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .mbist_mode   (mbist_mode_reg),
    .mbist_start  (mbist_start_reg),
    .mbist_done   (staging_mbist_done),
    .mbist_fail   (staging_mbist_fail),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_written (beat_written),
    .read_space   (read_space),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // ===========================================================================
  // Egress
  // ===========================================================================
  vac_top_egress u_egress (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .read_valid (read_valid),
    .read_data  (read_data),
    .read_space (read_space),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // The flow mode drops the paths to scan_out[7:0], which hold only while
  // the lane chain ends stay off these ports outside scan shift.
  lane_scan_out_held : assert property (@(posedge clk) !scan_en |-> scan_out[2*LANES-1:0] == '0);

endmodule
