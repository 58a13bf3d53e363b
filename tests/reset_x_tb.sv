// Reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PIX_HALF_NS  = 0.5;
  localparam real FAB_HALF_NS  = 0.625;
  localparam real FAB_PHASE_NS = 0.37;
  localparam real RESET_NS     = 10.0;
  localparam int  SETTLE       = 6;
  localparam int  WATCH        = 16;

  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic [63:0]  s_left_tdata = '0;
  logic         s_left_tvalid = 1'b0;
  logic         s_left_tlast = 1'b0;
  logic         s_left_tuser = 1'b0;
  wire          s_left_tready;
  logic [15:0]  s_right_tdata = '0;
  logic         s_right_tvalid = 1'b0;
  logic         s_right_tlast = 1'b0;
  wire          s_right_tready;
  wire  [31:0]  m_pix_tdata;
  wire          m_pix_tvalid;
  logic         m_pix_tready = 1'b1;
  wire          m_pix_tlast;
  wire          m_pix_tuser;
  wire  [127:0] m_desc_tdata;
  wire          m_desc_tvalid;
  logic         m_desc_tready = 1'b1;
  wire          m_desc_tlast;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  dru dut (
    .clk_pix        (clk_pix),
    .clk_fab        (clk_fab),
    .rst_pix_n      (rst_pix_n),
    .rst_fab_n      (rst_fab_n),
    .s_left_tdata   (s_left_tdata),
    .s_left_tvalid  (s_left_tvalid),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (s_left_tlast),
    .s_left_tuser   (s_left_tuser),
    .s_right_tdata  (s_right_tdata),
    .s_right_tvalid (s_right_tvalid),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (s_right_tlast),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (m_pix_tready),
    .m_pix_tlast    (m_pix_tlast),
    .m_pix_tuser    (m_pix_tuser),
    .m_desc_tdata   (m_desc_tdata),
    .m_desc_tvalid  (m_desc_tvalid),
    .m_desc_tready  (m_desc_tready),
    .m_desc_tlast   (m_desc_tlast),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(PIX_HALF_NS) clk_pix = ~clk_pix;
  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_HALF_NS) clk_fab = ~clk_fab;
  end

  // Outputs, pixel side first
  localparam int OUTPUTS = 7;
  localparam int PIX_OUTPUTS = 5;
  string names [OUTPUTS] = '{"s_left_tready", "s_right_tready", "m_pix_tvalid", "m_pix_tlast",
                             "m_pix_tuser", "m_desc_tvalid", "m_desc_tlast"};
  wire [OUTPUTS-1:0] outputs = {m_desc_tlast, m_desc_tvalid, m_pix_tuser, m_pix_tlast,
                                m_pix_tvalid, s_right_tready, s_left_tready};
  int unknown_samples [OUTPUTS];
  int unknown_at_start = 0;
  int failures = 0;

  // Sample the outputs of a domain at the falling edges of its clock
  task automatic watch(input string step, input int count, input bit pix_side, input bit fab_side);
    int seen [OUTPUTS];
    for (int i = 0; i < OUTPUTS; i++) seen[i] = 0;
    fork
      if (pix_side) begin
        repeat (count) begin
          @(negedge clk_pix);
          for (int i = 0; i < PIX_OUTPUTS; i++) if ($isunknown(outputs[i])) seen[i]++;
        end
      end
      if (fab_side) begin
        repeat (count) begin
          @(negedge clk_fab);
          for (int i = PIX_OUTPUTS; i < OUTPUTS; i++) if ($isunknown(outputs[i])) seen[i]++;
        end
      end
    join
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((i < PIX_OUTPUTS && pix_side) || (i >= PIX_OUTPUTS && fab_side)) begin
        $display("reset_x: %s: %s %s", step, names[i], seen[i] ? $sformatf("UNKNOWN in %0d of %0d samples", seen[i], count) : "known");
        unknown_samples[i] += seen[i];
      end
    end
  endtask

  initial begin
    $display("reset_x: every flop starts unknown, sources idle, sinks ready, test controls low");
    repeat (4) @(posedge clk_fab);
    for (int i = 0; i < OUTPUTS; i++) if ($isunknown(outputs[i])) unknown_at_start++;
    $display("reset_x: before any reset, %0d of %0d control outputs unknown", unknown_at_start, OUTPUTS);

    // Pixel reset alone
    // The fabric outputs are judged only after rst_fab_n, because a beat
    // offered on m_desc_* is held through the pixel reset (Llanes-DRU
    // specification, Clocks and resets), and from an unknown state that beat
    // is unknown.
    $display("reset_x: rst_pix_n low for %0.1f ns", RESET_NS);
    @(negedge clk_pix) rst_pix_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_pix) rst_pix_n = 1'b1;
    repeat (SETTLE) @(posedge clk_pix);
    watch("after rst_pix_n", WATCH, 1'b1, 1'b0);

    // Fabric reset alone
    $display("reset_x: rst_fab_n low for %0.1f ns", RESET_NS);
    @(negedge clk_fab) rst_fab_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_fab) rst_fab_n = 1'b1;
    repeat (SETTLE) @(posedge clk_fab);
    watch("after rst_fab_n", WATCH, 1'b1, 1'b1);

    for (int i = 0; i < OUTPUTS; i++) if (unknown_samples[i]) failures++;
    if (failures == 0) begin
      $display("reset_x: PASS unknown control outputs after reset: 0 of %0d", OUTPUTS);
    end else begin
      $display("reset_x: FAIL unknown control outputs after reset: %0d of %0d", failures, OUTPUTS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
