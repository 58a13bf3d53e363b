// Llanes-DRU top
module dru #(
  parameter int LIVE_REGIONS = 512
) (
  input  logic         clk_pix,
  input  logic         clk_fab,
  input  logic         rst_pix_n,
  input  logic         rst_fab_n,

  input  logic [63:0]  s_left_tdata,
  input  logic         s_left_tvalid,
  output logic         s_left_tready,
  input  logic         s_left_tlast,
  input  logic         s_left_tuser,

  input  logic [15:0]  s_right_tdata,
  input  logic         s_right_tvalid,
  output logic         s_right_tready,
  input  logic         s_right_tlast,

  output logic [31:0]  m_pix_tdata,
  output logic         m_pix_tvalid,
  input  logic         m_pix_tready,
  output logic         m_pix_tlast,
  output logic         m_pix_tuser,

  output logic [127:0] m_desc_tdata,
  output logic         m_desc_tvalid,
  input  logic         m_desc_tready,
  output logic         m_desc_tlast,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets

  logic rst_n;
  logic rst_out_n;
  logic fab_released;
  logic pix_released;
  logic rst_wr_n;
  logic rst_rd_n;

  dru_reset_sync u_rst_pix (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  dru_reset_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  // Each side of the descriptor FIFO sees the other domain's reset pin only
  // through a plain synchronizer, so that both edges arrive on its own clock.
  // An asynchronous assertion there would reach logic that keeps running.
  dru_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fab_reset_seen (
    .clk   (clk_pix),
    .rst_n (rst_n),
    .d     (rst_fab_n | test_mode),
    .q     (fab_released)
  );

  dru_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_pix_reset_seen (
    .clk   (clk_fab),
    .rst_n (rst_out_n),
    .d     (rst_pix_n | test_mode),
    .q     (pix_released)
  );

  assign rst_wr_n = rst_n & fab_released;
  assign rst_rd_n = rst_out_n & pix_released;

  // Input

  logic        iss_valid;
  logic        iss_pad;
  logic        iss_flush;
  logic [11:0] iss_row;
  logic [11:0] iss_col;
  logic [63:0] iss_left;
  logic        iss_left_miss;
  logic [15:0] iss_right;
  logic        iss_right_miss;
  logic        iss_reserve;
  logic        phase;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic [15:0] cfg_frame;
  logic [7:0]  cfg_uniq;
  logic [3:0]  cfg_lrtol;
  logic [3:0]  cfg_binw;
  logic [22:0] cfg_speckle;
  logic        cfg_bypass;
  logic        err_pulse;
  logic [15:0] frame_errors;
  logic        frame_errors_valid;
  logic        lab_row_credit;
  logic [7:0]  pix_credit;
  logic        hold_issue;
  logic        output_hold;

  dru_input u_input (
    .clk                (clk_pix),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_left_tdata       (s_left_tdata),
    .s_left_tvalid      (s_left_tvalid),
    .s_left_tready      (s_left_tready),
    .s_left_tlast       (s_left_tlast),
    .s_left_tuser       (s_left_tuser),
    .s_right_tdata      (s_right_tdata),
    .s_right_tvalid     (s_right_tvalid),
    .s_right_tready     (s_right_tready),
    .s_right_tlast      (s_right_tlast),
    .iss_valid          (iss_valid),
    .iss_pad            (iss_pad),
    .iss_flush          (iss_flush),
    .iss_row            (iss_row),
    .iss_col            (iss_col),
    .iss_left           (iss_left),
    .iss_left_miss      (iss_left_miss),
    .iss_right          (iss_right),
    .iss_right_miss     (iss_right_miss),
    .iss_reserve        (iss_reserve),
    .phase              (phase),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_frame          (cfg_frame),
    .cfg_uniq           (cfg_uniq),
    .cfg_lrtol          (cfg_lrtol),
    .cfg_binw           (cfg_binw),
    .cfg_speckle        (cfg_speckle),
    .cfg_bypass         (cfg_bypass),
    .err_pulse          (err_pulse),
    .frame_errors       (frame_errors),
    .frame_errors_valid (frame_errors_valid),
    .lab_row_credit     (lab_row_credit),
    .pix_credit         (pix_credit),
    .hold_issue         (hold_issue)
  );

  // Datapath

  logic [11:0] fit_disp;
  logic        fit_uniq_fail;
  logic        lr_fail;

  dru_subpixel u_subpixel (
    .clk           (clk_pix),
    .iss_left      (iss_left),
    .iss_left_miss (iss_left_miss),
    .cfg_uniq      (cfg_uniq),
    .fit_disp      (fit_disp),
    .fit_uniq_fail (fit_uniq_fail)
  );

  dru_lrcheck u_lrcheck (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .iss_valid      (iss_valid),
    .iss_pad        (iss_pad),
    .iss_flush      (iss_flush),
    .iss_col        (iss_col),
    .left_disp      (iss_left[7:0]),
    .iss_left_miss  (iss_left_miss),
    .right_pixel    (iss_right[8:0]),
    .iss_right_miss (iss_right_miss),
    .cfg_lrtol      (cfg_lrtol),
    .lr_fail        (lr_fail)
  );

  logic        wb_valid;
  logic [11:0] wb_col;
  logic [38:0] wb_data;
  logic        ab_valid;
  logic [11:0] ab_col;
  logic [9:0]  ab_label;
  logic        ab_lvalid;
  logic [12:0] ab_key;
  logic        col_valid;
  logic        col_first;
  logic        col_last;
  logic        col_out;
  logic        col_out_first;
  logic        col_out_first_row;
  logic        col_out_last_row;
  logic [12:0] col_top;
  logic [14:0] col_mid;
  logic [14:0] col_bot;
  logic        med_valid;
  logic [11:0] med_row;
  logic [11:0] med_col;
  logic        med_first_row;
  logic        med_last_row;
  logic        med_last_col;
  logic [12:0] med_key;
  logic [1:0]  med_flags;
  logic [14:0] med_below;

  dru_linebuf u_linebuf (
    .clk               (clk_pix),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .iss_valid         (iss_valid),
    .iss_pad           (iss_pad),
    .iss_flush         (iss_flush),
    .iss_row           (iss_row),
    .iss_col           (iss_col),
    .fit_disp          (fit_disp),
    .fit_uniq_fail     (fit_uniq_fail),
    .lr_fail           (lr_fail),
    .wb_valid          (wb_valid),
    .wb_col            (wb_col),
    .wb_data           (wb_data),
    .ab_valid          (ab_valid),
    .ab_col            (ab_col),
    .ab_label          (ab_label),
    .ab_lvalid         (ab_lvalid),
    .ab_key            (ab_key),
    .col_valid         (col_valid),
    .col_first         (col_first),
    .col_last          (col_last),
    .col_out           (col_out),
    .col_out_first     (col_out_first),
    .col_out_first_row (col_out_first_row),
    .col_out_last_row  (col_out_last_row),
    .col_top           (col_top),
    .col_mid           (col_mid),
    .col_bot           (col_bot)
  );

  dru_median u_median (
    .clk               (clk_pix),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_bypass        (cfg_bypass),
    .col_valid         (col_valid),
    .col_first         (col_first),
    .col_last          (col_last),
    .col_out           (col_out),
    .col_out_first     (col_out_first),
    .col_out_first_row (col_out_first_row),
    .col_out_last_row  (col_out_last_row),
    .col_top           (col_top),
    .col_mid           (col_mid),
    .col_bot           (col_bot),
    .med_valid         (med_valid),
    .med_row           (med_row),
    .med_col           (med_col),
    .med_first_row     (med_first_row),
    .med_last_row      (med_last_row),
    .med_last_col      (med_last_col),
    .med_key           (med_key),
    .med_flags         (med_flags),
    .med_below         (med_below)
  );

  // Labeler

  logic        pix_valid;
  logic [31:0] pix_data;
  logic        pix_first;
  logic        pix_last;
  logic        rec_valid;
  logic [9:0]  rec_merged;
  logic [9:0]  rec_kept;
  logic [11:0] rec_row;
  logic        desc_valid;
  logic        desc_ready;
  logic [9:0]  desc_label;
  logic [22:0] desc_count;
  logic [11:0] desc_xmin;
  logic [11:0] desc_xmax;
  logic [11:0] desc_ymin;
  logic [11:0] desc_ymax;
  logic [34:0] desc_sum;
  logic        fend_valid;
  logic        fend_ready;
  logic        lab_hold;

  dru_labeler #(
    .LIVE_REGIONS (LIVE_REGIONS)
  ) u_labeler (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_binw       (cfg_binw),
    .ab_valid       (ab_valid),
    .ab_col         (ab_col),
    .ab_label       (ab_label),
    .ab_lvalid      (ab_lvalid),
    .ab_key         (ab_key),
    .med_valid      (med_valid),
    .med_row        (med_row),
    .med_col        (med_col),
    .med_first_row  (med_first_row),
    .med_last_row   (med_last_row),
    .med_last_col   (med_last_col),
    .med_key        (med_key),
    .med_flags      (med_flags),
    .med_below      (med_below),
    .wb_valid       (wb_valid),
    .wb_col         (wb_col),
    .wb_data        (wb_data),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_first      (pix_first),
    .pix_last       (pix_last),
    .rec_valid      (rec_valid),
    .rec_merged     (rec_merged),
    .rec_kept       (rec_kept),
    .rec_row        (rec_row),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_label     (desc_label),
    .desc_count     (desc_count),
    .desc_xmin      (desc_xmin),
    .desc_xmax      (desc_xmax),
    .desc_ymin      (desc_ymin),
    .desc_ymax      (desc_ymax),
    .desc_sum       (desc_sum),
    .fend_valid     (fend_valid),
    .fend_ready     (fend_ready),
    .lab_row_credit (lab_row_credit),
    .lab_hold       (lab_hold)
  );

  // stop issue for the record queue or for the labeler's queues
  assign hold_issue = output_hold | lab_hold;

  // Output

  logic         desc_wr_valid;
  logic [127:0] desc_wr_data;
  logic         desc_wr_last;
  logic         desc_wr_ready;

  dru_output u_output (
    .clk                (clk_pix),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_frame          (cfg_frame),
    .cfg_speckle        (cfg_speckle),
    .frame_errors       (frame_errors),
    .frame_errors_valid (frame_errors_valid),
    .iss_reserve        (iss_reserve),
    .pix_credit         (pix_credit),
    .hold_issue         (output_hold),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_first          (pix_first),
    .pix_last           (pix_last),
    .rec_valid          (rec_valid),
    .rec_merged         (rec_merged),
    .rec_kept           (rec_kept),
    .rec_row            (rec_row),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_label         (desc_label),
    .desc_count         (desc_count),
    .desc_xmin          (desc_xmin),
    .desc_xmax          (desc_xmax),
    .desc_ymin          (desc_ymin),
    .desc_ymax          (desc_ymax),
    .desc_sum           (desc_sum),
    .fend_valid         (fend_valid),
    .fend_ready         (fend_ready),
    .m_pix_tdata        (m_pix_tdata),
    .m_pix_tvalid       (m_pix_tvalid),
    .m_pix_tready       (m_pix_tready),
    .m_pix_tlast        (m_pix_tlast),
    .m_pix_tuser        (m_pix_tuser),
    .desc_wr_valid      (desc_wr_valid),
    .desc_wr_data       (desc_wr_data),
    .desc_wr_last       (desc_wr_last),
    .desc_wr_ready      (desc_wr_ready)
  );

  dru_desc_cdc u_desc_cdc (
    .clk_pix       (clk_pix),
    .rst_wr_n      (rst_wr_n),
    .scan_en       (scan_en),
    .wr_valid      (desc_wr_valid),
    .wr_data       (desc_wr_data),
    .wr_last       (desc_wr_last),
    .wr_ready      (desc_wr_ready),
    .clk_fab       (clk_fab),
    .rst_rd_n      (rst_rd_n),
    .rst_out_n     (rst_out_n),
    .m_desc_tdata  (m_desc_tdata),
    .m_desc_tvalid (m_desc_tvalid),
    .m_desc_tready (m_desc_tready),
    .m_desc_tlast  (m_desc_tlast)
  );

  // tie the chains off until they are stitched
  assign scan_out = 16'h0000;

endmodule
