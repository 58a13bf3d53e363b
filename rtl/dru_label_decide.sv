// Label decision

module dru_label_decide (
  input  logic       pixel,
  input  logic       conn_left,
  input  logic       conn_above_left,
  input  logic       conn_above,
  input  logic       conn_above_right,
  input  logic [9:0] left_label,
  input  logic [9:0] value_above_left,
  input  logic [9:0] value_above,
  input  logic [9:0] value_above_right,
  input  logic       merge_valid,
  input  logic [9:0] merged_label,
  input  logic       pool_valid,
  input  logic [9:0] pool_label,
  output logic       take_new,
  output logic       overflow,
  output logic       labeled,
  output logic [9:0] label,
  output logic       merge,
  output logic [9:0] merged
);

  logic       patch_above_left;
  logic       patch_above;
  logic       patch_above_right;
  logic [9:0] current_above_left;
  logic [9:0] current_above;
  logic [9:0] current_above_right;
  logic       has_group;
  logic       join_right;
  logic [9:0] group;
  logic       eq_left;
  logic       lt_left;
  logic       eq_above;
  logic       lt_above;
  logic       eq_above_left;
  logic       lt_above_left;
  logic       group_eq;
  logic       group_lt;
  logic       take_group;

  // The previous pixel's merge has not reached the registered values yet.
  // Its kept label is the previous pixel's own, which is the left label, so
  // a value equal to the merged label becomes the left label.
  assign patch_above_left = merge_valid && (value_above_left == merged_label);
  assign patch_above = merge_valid && (value_above == merged_label);
  assign patch_above_right = merge_valid && (value_above_right == merged_label);

  assign current_above_left = patch_above_left ? left_label : value_above_left;
  assign current_above = patch_above ? left_label : value_above;
  assign current_above_right = patch_above_right ? left_label : value_above_right;

  // Compare each group candidate with the above-right value. The compares
  // use the values as read and the patch selects among them, so that they
  // run beside the patch compares.
  always_comb begin
    if (patch_above_right) begin
      eq_left = 1'b1;
      lt_left = 1'b0;
      eq_above = patch_above || (value_above == left_label);
      lt_above = !patch_above && (value_above < left_label);
      eq_above_left = patch_above_left || (value_above_left == left_label);
      lt_above_left = !patch_above_left && (value_above_left < left_label);
    end else begin
      eq_left = (left_label == value_above_right);
      lt_left = (left_label < value_above_right);
      eq_above = patch_above ? eq_left : (value_above == value_above_right);
      lt_above = patch_above ? lt_left : (value_above < value_above_right);
      eq_above_left = patch_above_left ? eq_left : (value_above_left == value_above_right);
      lt_above_left = patch_above_left ? lt_left : (value_above_left < value_above_right);
    end
  end

  // Take the group label from L, else A, else AL
  always_comb begin
    if (conn_left) begin
      group = left_label;
      group_eq = eq_left;
      group_lt = lt_left;
    end else if (conn_above) begin
      group = current_above;
      group_eq = eq_above;
      group_lt = lt_above;
    end else begin
      group = current_above_left;
      group_eq = eq_above_left;
      group_lt = lt_above_left;
    end
  end

  // Join AR only when A is not connected
  assign has_group = conn_left || conn_above || conn_above_left;
  assign join_right = conn_above_right && !conn_above;
  assign take_group = has_group && (!join_right || group_eq || group_lt);

  assign take_new = pixel && !has_group && !join_right;
  assign overflow = take_new && !pool_valid;
  assign labeled = pixel && (has_group || join_right || pool_valid);
  assign label = take_new ? pool_label : (take_group ? group : current_above_right);
  assign merge = pixel && has_group && join_right && !group_eq;
  assign merged = group_lt ? current_above_right : group;

endmodule
