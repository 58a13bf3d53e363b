// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PIX_HALF_NS  = 5.0;
  localparam real FAB_HALF_NS  = 6.25;
  localparam real FAB_PHASE_NS = 1.3;
  localparam int  MAX_CYCLES   = 65536;

  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          s_left_tready;
  wire          s_right_tready;
  wire  [31:0]  m_pix_tdata;
  wire          m_pix_tvalid;
  wire          m_pix_tlast;
  wire          m_pix_tuser;
  wire  [127:0] m_desc_tdata;
  wire          m_desc_tvalid;
  wire          m_desc_tlast;

  // Shift mode: test_mode and scan_en high, resets released, streams idle
  dru dut (
    .clk_pix        (clk_pix),
    .clk_fab        (clk_fab),
    .rst_pix_n      (1'b1),
    .rst_fab_n      (1'b1),
    .s_left_tdata   (64'd0),
    .s_left_tvalid  (1'b0),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (1'b0),
    .s_left_tuser   (1'b0),
    .s_right_tdata  (16'd0),
    .s_right_tvalid (1'b0),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (1'b0),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (1'b1),
    .m_pix_tlast    (m_pix_tlast),
    .m_pix_tuser    (m_pix_tuser),
    .m_desc_tdata   (m_desc_tdata),
    .m_desc_tvalid  (m_desc_tvalid),
    .m_desc_tready  (1'b1),
    .m_desc_tlast   (m_desc_tlast),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Settings from the check script
  logic [15:0] pix_stimulus [MAX_CYCLES];
  logic [15:0] fab_stimulus [MAX_CYCLES];
  logic [15:0] pix_mask;
  logic [15:0] fab_mask;
  int pix_cycles;
  int fab_cycles;
  int trace;
  string path;
  bit pix_done = 1'b0;
  bit fab_done = 1'b0;

  initial begin
    if (!$value$plusargs("pix_cycles=%d", pix_cycles) || !$value$plusargs("fab_cycles=%d", fab_cycles)
        || !$value$plusargs("pix_mask=%h", pix_mask) || !$value$plusargs("fab_mask=%h", fab_mask))
      $fatal(1, "scan_shift: missing +pix_cycles, +fab_cycles, +pix_mask or +fab_mask");
    if (pix_cycles >= MAX_CYCLES || fab_cycles >= MAX_CYCLES)
      $fatal(1, "scan_shift: at most %0d cycles", MAX_CYCLES - 1);
    if (!$value$plusargs("pix_stimulus=%s", path)) $fatal(1, "scan_shift: missing +pix_stimulus");
    $readmemb(path, pix_stimulus);
    if (!$value$plusargs("fab_stimulus=%s", path)) $fatal(1, "scan_shift: missing +fab_stimulus");
    $readmemb(path, fab_stimulus);
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "scan_shift: missing +trace");
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "scan_shift: cannot write %s", path);
    scan_in = (pix_stimulus[0] & pix_mask) | (fab_stimulus[0] & fab_mask);
    $display("scan_shift: %0d clk_pix and %0d clk_fab cycles, chains %h on clk_pix and %h on clk_fab",
             pix_cycles, fab_cycles, pix_mask, fab_mask);
  end

  // Clocks
  always #(PIX_HALF_NS) clk_pix = ~clk_pix;
  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_HALF_NS) clk_fab = ~clk_fab;
  end

  // Record the scan outputs and apply the next bit at each falling edge
  int pix_count = 0;
  always @(negedge clk_pix) begin
    if (!pix_done) begin
      pix_count++;
      $fdisplay(trace, "P %0d %b", pix_count, scan_out);
      scan_in = (scan_in & ~pix_mask) | (pix_stimulus[pix_count] & pix_mask);
      if (pix_count == pix_cycles) pix_done = 1'b1;
      if (pix_count % 256 == 0) $display("scan_shift: %0d clk_pix cycles", pix_count);
    end
  end

  int fab_count = 0;
  always @(negedge clk_fab) begin
    if (!fab_done) begin
      fab_count++;
      $fdisplay(trace, "F %0d %b", fab_count, scan_out);
      scan_in = (scan_in & ~fab_mask) | (fab_stimulus[fab_count] & fab_mask);
      if (fab_count == fab_cycles) fab_done = 1'b1;
    end
  end

  initial begin
    wait (pix_done && fab_done);
    $fclose(trace);
    $display("scan_shift: done after %0d clk_pix and %0d clk_fab cycles", pix_count, fab_count);
    $finish;
  end

endmodule
