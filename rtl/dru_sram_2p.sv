// Two-port register file
module dru_sram_2p #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  parameter bit BYPASS = 1'b0
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic [BITS-1:0]          wmask
);

  logic [BITS-1:0] macro_rdata;
  logic            read_clk;
  logic            write_clk;

  // Clock each port only in cycles that use it
  // The port clocks draw their energy on every edge, whatever the enables.
  dru_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (ren),
    .test_enable(test_enable),
    .gclk       (read_clk)
  );

  dru_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (wen),
    .test_enable(test_enable),
    .gclk       (write_clk)
  );

  // pick the kit macro of this size
  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (macro_rdata),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (macro_rdata),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end

  if (BYPASS) begin : g_bypass
    logic [BITS-1:0] pass_mask;
    logic [BITS-1:0] pass_data;
    logic            same_word;

    // The macro returns the old word when a read meets a write of the same
    // word, so the written lanes are kept here and laid over its output.
    assign same_word = wen & (raddr == waddr);

    always_ff @(posedge clk) begin
      if (ren) begin
        pass_mask <= same_word ? wmask : '0;
        pass_data <= wdata;
      end
    end

    assign rdata = (macro_rdata & ~pass_mask) | (pass_data & pass_mask);
  end else begin : g_direct
    assign rdata = macro_rdata;
  end

endmodule
