// Subpixel fitter

module dru_subpixel (
  input  logic        clk,
  input  logic [63:0] iss_left,
  input  logic        iss_left_miss,
  input  logic [7:0]  cfg_uniq,
  output logic [11:0] fit_disp,
  output logic        fit_uniq_fail
);

  logic [7:0]  disp_in;
  logic [13:0] cost_minus;
  logic [13:0] cost_zero;
  logic [13:0] cost_plus;
  logic [13:0] cost_second;

  assign disp_in = iss_left[7:0];
  assign cost_minus = iss_left[21:8];
  assign cost_zero = iss_left[35:22];
  assign cost_plus = iss_left[49:36];
  assign cost_second = iss_left[63:50];

  // Hold 256 - U, which changes only at a header
  logic [8:0] uniq_scale;

  always_ff @(posedge clk) begin
    uniq_scale <= 9'd256 - {1'b0, cfg_uniq};
  end

  // Stage 1: numerator, cost sum and partial products
  logic [14:0] s1_num;
  logic [14:0] s1_sum;
  logic [13:0] s1_cost_zero;
  logic [7:0]  s1_disp;
  logic        s1_miss;
  logic [16:0] s1_part0;
  logic [16:0] s1_part1;
  logic [16:0] s1_part2;

  always_ff @(posedge clk) begin
    s1_num <= {1'b0, cost_minus} - {1'b0, cost_plus};
    s1_sum <= {1'b0, cost_minus} + {1'b0, cost_plus};
    s1_cost_zero <= cost_zero;
    s1_disp <= disp_in;
    s1_miss <= iss_left_miss;
    s1_part0 <= {3'd0, cost_second} * {14'd0, uniq_scale[2:0]};
    s1_part1 <= {3'd0, cost_second} * {14'd0, uniq_scale[5:3]};
    s1_part2 <= {3'd0, cost_second} * {14'd0, uniq_scale[8:6]};
  end

  // Stage 2: denominator, magnitude and product
  logic [16:0] s2_den;
  logic [13:0] s2_mag;
  logic        s2_neg;
  logic [13:0] s2_cost_zero;
  logic [7:0]  s2_disp;
  logic        s2_miss;
  logic [22:0] s2_product;
  logic [14:0] num_negated;

  assign num_negated = 15'd0 - s1_num;

  always_ff @(posedge clk) begin
    s2_den <= {2'd0, s1_sum} - {2'd0, s1_cost_zero, 1'b0};
    s2_neg <= s1_num[14];
    s2_mag <= s1_num[14] ? num_negated[13:0] : s1_num[13:0];
    s2_cost_zero <= s1_cost_zero;
    s2_disp <= s1_disp;
    s2_miss <= s1_miss;
    s2_product <= {6'd0, s1_part0} + {3'd0, s1_part1, 3'd0} + {s1_part2, 6'd0};
  end

  // Stage 3: limit test, first quotient bit, uniqueness
  logic        s3_den_pos;
  logic        s3_limit;
  logic [14:0] s3_den;
  logic [15:0] s3_rem;
  logic        s3_q2;
  logic        s3_neg;
  logic [7:0]  s3_disp;
  logic        s3_miss;
  logic        s3_unique;
  logic [16:0] step1;

  assign step1 = {2'd0, s2_mag, 1'b0} - {2'd0, s2_den[14:0]};

  always_ff @(posedge clk) begin
    s3_den_pos <= !s2_den[16] && (s2_den != 17'd0);
    s3_limit <= {1'b0, s2_mag} >= s2_den[14:0];
    s3_den <= s2_den[14:0];
    s3_q2 <= !step1[16];
    s3_rem <= step1[16] ? {1'b0, s2_mag, 1'b0} : step1[15:0];
    s3_neg <= s2_neg;
    s3_disp <= s2_disp;
    s3_miss <= s2_miss;
    s3_unique <= {1'b0, s2_cost_zero, 8'd0} <= s2_product;
  end

  // Stage 4: second quotient bit
  logic [15:0] s4_rem;
  logic        s4_q1;
  logic        s4_q2;
  logic        s4_limit;
  logic        s4_den_pos;
  logic [14:0] s4_den;
  logic        s4_neg;
  logic [7:0]  s4_disp;
  logic        s4_miss;
  logic        s4_unique;
  logic [16:0] step2;

  assign step2 = {s3_rem, 1'b0} - {2'd0, s3_den};

  always_ff @(posedge clk) begin
    s4_q1 <= !step2[16];
    s4_rem <= step2[16] ? {s3_rem[14:0], 1'b0} : step2[15:0];
    s4_q2 <= s3_q2;
    s4_limit <= s3_limit;
    s4_den_pos <= s3_den_pos;
    s4_den <= s3_den;
    s4_neg <= s3_neg;
    s4_disp <= s3_disp;
    s4_miss <= s3_miss;
    s4_unique <= s3_unique;
  end

  // Stage 5: last quotient bit and the offset magnitude
  logic [3:0]  s5_mag;
  logic        s5_neg;
  logic [7:0]  s5_disp;
  logic        s5_miss;
  logic        s5_unique;
  logic [16:0] step3;
  logic [3:0]  quotient;

  assign step3 = {s4_rem, 1'b0} - {2'd0, s4_den};
  assign quotient = {1'b0, s4_q2, s4_q1, !step3[16]};

  always_ff @(posedge clk) begin
    if (!s4_den_pos) begin
      s5_mag <= 4'd0;
    end else if (s4_limit) begin
      s5_mag <= 4'd8;
    end else begin
      s5_mag <= quotient;
    end
    s5_neg <= s4_neg;
    s5_disp <= s4_disp;
    s5_miss <= s4_miss;
    s5_unique <= s4_unique;
  end

  // Stage 6: apply the offset and limit at zero
  logic [12:0] offset;
  logic [12:0] fitted;

  assign offset = s5_neg ? (13'd0 - {9'd0, s5_mag}) : {9'd0, s5_mag};
  assign fitted = {1'b0, s5_disp, 4'd0} + offset;

  // The sum never exceeds 16*255 + 8, so only the lower limit applies
  always_ff @(posedge clk) begin
    fit_disp <= (fitted[12] || s5_miss) ? 12'd0 : fitted[11:0];
    fit_uniq_fail <= !s5_unique || s5_miss;
  end

endmodule
