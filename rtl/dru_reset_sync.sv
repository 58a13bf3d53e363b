// Reset synchronizer
module dru_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic [1:0] stage;

  // These two flops are the only ones with an asynchronous clear, which maps to
  // DFFASRHQNx1_ASAP7_75t_R. They are not scan flops, so test_mode holds both the
  // clear and the output released.
  assign clear_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_out_n = stage[1] | test_mode;

endmodule
