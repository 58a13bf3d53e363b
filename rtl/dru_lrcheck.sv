// Left-right check

module dru_lrcheck (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        iss_valid,
  input  logic        iss_pad,
  input  logic        iss_flush,
  input  logic [11:0] iss_col,
  input  logic [7:0]  left_disp,
  input  logic        iss_left_miss,
  input  logic [8:0]  right_pixel,
  input  logic        iss_right_miss,
  input  logic [3:0]  cfg_lrtol,
  output logic        lr_fail
);

  localparam int HISTORY = 8;

  logic        pixel;
  logic [8:0]  right_entry;
  logic [12:0] target;
  logic        near;

  assign pixel = iss_valid && !iss_pad && !iss_flush;
  assign right_entry = {right_pixel[8] && !iss_right_miss, right_pixel[7:0]};
  assign target = {1'b0, iss_col} - {5'd0, left_disp};
  assign near = left_disp <= 8'(HISTORY);

  // Keep the last eight right pixels of the line in registers
  logic       history_clk;
  logic [8:0] history [HISTORY];

  dru_clock_gate u_history_gate (
    .clk        (clk),
    .enable     (pixel),
    .test_enable(scan_en),
    .gclk       (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= right_entry;
    for (int i = 1; i < HISTORY; i++) begin
      history[i] <= history[i - 1];
    end
  end

  // Select a recent entry for d up to 8
  logic [8:0] recent;

  always_comb begin
    recent = right_entry;
    for (int i = 1; i <= HISTORY; i++) begin
      if (left_disp == 8'(i)) begin
        recent = history[i - 1];
      end
    end
  end

  // Write each completed group of four columns as one word. A write per
  // pixel would replace column x - 255 before the read for pixel x, and the
  // eight newest columns come from the registers above, so every read is at
  // least two cycles after the write of its word and never meets a write.
  logic        window_wen;
  logic [5:0]  window_waddr;
  logic        window_ren;
  logic [5:0]  window_raddr;
  logic [63:0] window_wdata;
  logic [63:0] window_wmask;
  logic [63:0] window_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_wen <= 1'b0;
      window_ren <= 1'b0;
    end else begin
      window_wen <= pixel && (iss_col[1:0] == 2'd3);
      window_ren <= pixel && !near && !target[12];
    end
  end

  always_ff @(posedge clk) begin
    window_waddr <= iss_col[7:2];
    window_raddr <= target[7:2];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign window_wdata[16*lane +: 16] = {7'd0, history[3 - lane]};
    assign window_wmask[16*lane +: 16] = 16'h01ff;
  end

  dru_sram_2p #(.WORDS(64), .BITS(64), .BYPASS(0)) u_window (
    .clk  (clk),
    .test_enable(scan_en),
    .ren  (window_ren),
    .raddr(window_raddr),
    .rdata(window_rdata),
    .wen  (window_wen),
    .waddr(window_waddr),
    .wdata(window_wdata),
    .wmask(window_wmask)
  );

  // Carry the pixel through the window read
  logic [8:0]  s1_recent;
  logic        s1_near;
  logic        s1_before;
  logic [1:0]  s1_lane;
  logic [7:0]  s1_disp;
  logic        s1_miss;

  always_ff @(posedge clk) begin
    s1_recent <= recent;
    s1_miss <= iss_left_miss;
    s1_near <= near;
    s1_before <= target[12];
    s1_lane <= target[1:0];
    s1_disp <= left_disp;
  end

  // Form the tolerance bounds
  logic [8:0]  s2_recent;
  logic        s2_near;
  logic        s2_before;
  logic [1:0]  s2_lane;
  logic [8:0]  s2_upper;
  logic [9:0]  s2_lower;
  logic        s2_miss;

  always_ff @(posedge clk) begin
    s2_recent <= s1_recent;
    s2_miss <= s1_miss;
    s2_near <= s1_near;
    s2_before <= s1_before;
    s2_lane <= s1_lane;
    s2_upper <= {1'b0, s1_disp} + {5'd0, cfg_lrtol};
    s2_lower <= {2'd0, s1_disp} - {6'd0, cfg_lrtol};
  end

  // Select the right entry
  logic [8:0] s3_entry;
  logic       s3_before;
  logic [8:0] s3_upper;
  logic [9:0] s3_lower;
  logic       s3_miss;
  logic [8:0] stored;

  always_comb begin
    case (s2_lane)
      2'd0:    stored = window_rdata[8:0];
      2'd1:    stored = window_rdata[24:16];
      2'd2:    stored = window_rdata[40:32];
      default: stored = window_rdata[56:48];
    endcase
  end

  always_ff @(posedge clk) begin
    s3_entry <= s2_near ? s2_recent : stored;
    s3_before <= s2_before;
    s3_upper <= s2_upper;
    s3_lower <= s2_lower;
    s3_miss <= s2_miss;
  end

  // Compare, then align with the fitter. A missing left pixel is reported
  // as failing uniqueness only.
  logic pass;
  logic s4_fail;
  logic s5_fail;

  assign pass = s3_entry[8] && !s3_before
                && ({1'b0, s3_entry[7:0]} <= s3_upper)
                && (s3_lower[9] || ({1'b0, s3_entry[7:0]} >= s3_lower[8:0]));

  always_ff @(posedge clk) begin
    s4_fail <= !pass && !s3_miss;
    s5_fail <= s4_fail;
    lr_fail <= s5_fail;
  end

endmodule
