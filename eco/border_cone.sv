// Border term of the speckle bit
module border_cone (
  input  logic [11:0] x_min_n,
  input  logic [11:0] x_max_n,
  input  logic [11:0] y_min_n,
  input  logic [11:0] y_max_n,
  input  logic [11:0] context_width_n,
  input  logic [11:0] config_width_n,
  input  logic [11:0] context_height_n,
  input  logic [11:0] config_height_n,
  input  logic        use_context,
  input  logic        use_config,
  input  logic        speckle_term,
  output logic        speckle_kept
);

  logic [11:0] frame_width_n;
  logic [11:0] frame_height_n;
  logic [11:0] last_column;
  logic [11:0] last_row;
  logic        on_border;

  // select the oldest frame without a trailer
  // The selects are the layout's own nets of the speckle size's select, and
  // each bit takes the spares' AND-OR cell.
  for (genvar bit = 0; bit < 12; bit++) begin : g_select
    AO22x1_ASAP7_75t_R u_width (
      .A1(use_context),
      .A2(context_width_n[bit]),
      .B1(use_config),
      .B2(config_width_n[bit]),
      .Y (frame_width_n[bit])
    );
    AO22x1_ASAP7_75t_R u_height (
      .A1(use_context),
      .A2(context_height_n[bit]),
      .B1(use_config),
      .B2(config_height_n[bit]),
      .Y (frame_height_n[bit])
    );
  end

  // The last column is x_max = W - 1, that is W + ~x_max = 0 in 12 bits. A sum
  // is zero when bit 0 of the operands is equal and every higher bit's
  // difference equals the OR of the two bits below it, which is its carry, so
  // every bit is tested at once without a carry chain.
  for (genvar bit = 0; bit < 12; bit++) begin : g_last
    if (bit == 0) begin : g_first
      assign last_column[bit] = frame_width_n[bit] ^ x_max_n[bit];
      assign last_row[bit] = frame_height_n[bit] ^ y_max_n[bit];
    end else begin : g_next
      assign last_column[bit] = (~frame_width_n[bit] ^ x_max_n[bit]) == (~frame_width_n[bit-1] | x_max_n[bit-1]);
      assign last_row[bit] = (~frame_height_n[bit] ^ y_max_n[bit]) == (~frame_height_n[bit-1] | y_max_n[bit-1]);
    end
  end

  assign on_border = &x_min_n || &last_column || &y_min_n || &last_row;
  assign speckle_kept = speckle_term && !on_border;

endmodule
