// Descriptor clock crossing
module dru_desc_cdc (
  input  logic         clk_pix,
  input  logic         rst_wr_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_last,
  output logic         wr_ready,

  input  logic         clk_fab,
  input  logic         rst_rd_n,
  input  logic         rst_out_n,
  output logic [127:0] m_desc_tdata,
  output logic         m_desc_tvalid,
  input  logic         m_desc_tready,
  output logic         m_desc_tlast
);

  localparam int DEPTH = 8;
  localparam int ADDR_BITS = 3;

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               wr_full;
  logic               wr_push;

  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               rd_empty;
  logic               rd_load;

  logic [128:0]       entry [DEPTH];
  logic [127:0]       out_word;
  logic               out_last;
  logic               out_valid;

  // Write side, clk_pix

  assign wr_ready = ~wr_full & rst_wr_n;
  assign wr_push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + {{ADDR_BITS{1'b0}}, wr_push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  // advance the write pointer
  always_ff @(posedge clk_pix) begin
    if (!rst_wr_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_gray_next == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]};
    end
  end

  // Three stages on each pointer, one more than on the other side's reset, so
  // that a side stops before it can see a pointer that the other side's reset
  // has moved.
  dru_sync #(
    .WIDTH  (ADDR_BITS + 1),
    .STAGES (3)
  ) u_rd_gray_sync (
    .clk   (clk_pix),
    .rst_n (rst_wr_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // store each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dru_clock_gate u_gate (
      .clk         (clk_pix),
      .enable      (wr_push && wr_bin[ADDR_BITS-1:0] == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [128:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {wr_last, wr_data};
    end

    assign entry[i] = word;
  end

  // Read side, clk_fab

  assign rd_empty = rd_gray == wr_gray_synced;
  assign rd_load = ~rd_empty & (~out_valid | m_desc_tready) & rst_rd_n;
  assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, rd_load};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  dru_sync #(
    .WIDTH  (ADDR_BITS + 1),
    .STAGES (3)
  ) u_wr_gray_sync (
    .clk   (clk_fab),
    .rst_n (rst_rd_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // advance the read pointer
  always_ff @(posedge clk_fab) begin
    if (!rst_rd_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  // Only rst_fab_n clears the output register. A beat already offered stays
  // until it is taken, also while rst_pix_n holds the pointers in reset.
  always_ff @(posedge clk_fab) begin
    if (!rst_out_n) begin
      out_valid <= 1'b0;
    end else if (rd_load) begin
      out_valid <= 1'b1;
    end else if (m_desc_tready) begin
      out_valid <= 1'b0;
    end
  end

  // load the oldest entry
  always_ff @(posedge clk_fab) begin
    if (rd_load) begin
      out_word <= entry[rd_bin[ADDR_BITS-1:0]][127:0];
    end
  end

  // Clear tlast with the output register, so that it is never unknown after
  // rst_fab_n.
  always_ff @(posedge clk_fab) begin
    if (!rst_out_n) begin
      out_last <= 1'b0;
    end else if (rd_load) begin
      out_last <= entry[rd_bin[ADDR_BITS-1:0]][128];
    end
  end

  assign m_desc_tvalid = out_valid & rst_out_n;
  assign m_desc_tdata = out_word;
  assign m_desc_tlast = out_last;

endmodule
