// Input unit

module dru_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_left_tdata,
  input  logic        s_left_tvalid,
  output logic        s_left_tready,
  input  logic        s_left_tlast,
  input  logic        s_left_tuser,

  input  logic [15:0] s_right_tdata,
  input  logic        s_right_tvalid,
  output logic        s_right_tready,
  input  logic        s_right_tlast,

  output logic        iss_valid,
  output logic        iss_pad,
  output logic        iss_flush,
  output logic [11:0] iss_row,
  output logic [11:0] iss_col,
  output logic [63:0] iss_left,
  output logic        iss_left_miss,
  output logic [15:0] iss_right,
  output logic        iss_right_miss,
  output logic        iss_reserve,
  output logic        phase,

  output logic [11:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [15:0] cfg_frame,
  output logic [7:0]  cfg_uniq,
  output logic [3:0]  cfg_lrtol,
  output logic [3:0]  cfg_binw,
  output logic [22:0] cfg_speckle,
  output logic        cfg_bypass,

  output logic        err_pulse,
  output logic [15:0] frame_errors,
  output logic        frame_errors_valid,

  input  logic        lab_row_credit,
  input  logic [7:0]  pix_credit,
  input  logic        hold_issue
);

  // Skid buffers
  logic        left_ready;
  logic        left_push;
  logic        left_pop;
  logic [65:0] left_head;
  logic [1:0]  left_count;
  logic        left_head_valid;
  logic        left_head_user;
  logic        left_head_last;

  logic        right_ready;
  logic        right_push;
  logic        right_pop;
  logic [16:0] right_head;
  logic [1:0]  right_count;
  logic        right_head_valid;
  logic        right_head_last;
  logic        right_head_start;
  logic [5:0]  right_head_tag;

  assign s_left_tready = left_ready && rst_n;
  assign s_right_tready = right_ready && rst_n;
  assign left_push = s_left_tvalid && s_left_tready;
  assign right_push = s_right_tvalid && s_right_tready;

  dru_reg_fifo #(.WIDTH(66), .DEPTH(2), .GATED(1'b1)) u_left_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (left_push),
    .push_data({s_left_tuser, s_left_tlast, s_left_tdata}),
    .pop      (left_pop),
    .head     (left_head),
    .count    (left_count)
  );

  assign left_head_valid = left_count != 2'd0;
  assign left_head_user = left_head[65];
  assign left_head_last = left_head[64];

  // Right skid buffer
  logic [1:0] left_level;
  logic       header_load;

  assign left_level = left_count + 2'(left_push) - 2'(left_pop);

  dru_reg_fifo #(.WIDTH(17), .DEPTH(2), .GATED(1'b0)) u_right_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (right_push),
    .push_data({s_right_tlast, s_right_tdata}),
    .pop      (right_pop),
    .head     (right_head),
    .count    (right_count)
  );

  assign right_head_valid = right_count != 2'd0;
  assign right_head_last = right_head[16];
  assign right_head_start = right_head[9];
  assign right_head_tag = right_head[15:10];

  // Keep tready registered: it stays high while one entry is free after this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_ready <= 1'b0;
      right_ready <= 1'b0;
    end else begin
      left_ready <= left_level <= 2'd1;
      right_ready <= (right_count + 2'(right_push) - 2'(right_pop)) <= 2'd1;
    end
  end

  // Element buffers, one entry per pixel slot of the frame
  logic        left_elem_push;
  logic        left_elem_pop;
  logic [64:0] left_elem_head;
  logic [2:0]  left_elem_count;
  logic        right_elem_push;
  logic        right_elem_pop;
  logic [9:0]  right_elem_head;
  logic [2:0]  right_elem_count;
  logic        left_miss_elem;
  logic        right_miss_elem;

  dru_reg_fifo #(.WIDTH(65), .DEPTH(4), .GATED(1'b1)) u_left_elem (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (left_elem_push),
    .push_data({left_miss_elem, left_head[63:0]}),
    .pop      (left_elem_pop),
    .head     (left_elem_head),
    .count    (left_elem_count)
  );

  dru_reg_fifo #(.WIDTH(10), .DEPTH(4), .GATED(1'b0)) u_right_elem (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (right_elem_push),
    .push_data({right_miss_elem, right_head[8:0]}),
    .pop      (right_elem_pop),
    .head     (right_elem_head),
    .count    (right_elem_count)
  );

  // Frame state
  logic        run;
  logic        credit;
  logic        header_beat1;
  logic        short_header;
  logic        parser_enable;

  logic        left_open;
  logic        left_discard;
  logic        left_miss;
  logic        left_abort;
  logic [11:0] left_col;
  logic        left_last_col;
  logic [11:0] left_row;
  logic        left_last_row;

  logic        right_open;
  logic        right_hunt;
  logic        right_abort;
  logic        right_discard;
  logic        right_miss;
  logic [11:0] right_col;
  logic        right_last_col;
  logic [11:0] right_row;
  logic        right_last_row;

  logic [10:0] width_half_m1;
  logic [11:0] height_m2;

  assign parser_enable = !run;

  // Left lane and header parser
  logic left_advance;
  logic left_set_discard;
  logic left_clear_discard;
  logic left_set_miss;
  logic left_set_abort;
  logic left_error;
  logic header_accept;
  logic header_beat1_next;
  logic short_header_next;

  logic        stage_range_ok;
  logic        beat0_range_ok;
  logic [11:0] head_width;
  logic [11:0] head_height;

  // Count the frames that the left side discards, for the right lane
  // Every tuser beat that the parser takes opens a count, and the next line
  // that the left side discards while its lane is closed (a beat without tuser
  // and with tlast) closes it as the frame after the last number known: the
  // last counted frame's since the last accepted header, else the accepted
  // header's, and none before the first accepted header (cfg_width is zero
  // until then). A stray beat brings no line of its own, and no bit of a
  // rejected beat is read. After a left header ends an open frame at row r,
  // the next H - r discarded lines are that frame's and close no count.
  logic        user_taken;
  logic        line_discarded;
  logic        count_open;
  logic        count_valid;
  logic [5:0]  count_tag;
  logic        cut_open;
  logic [11:0] cut_row;
  logic        cut_last_row;
  logic        number_known;
  logic [5:0]  number_last;

  assign number_known = count_valid || (cfg_width != 12'd0);
  assign number_last = count_valid ? count_tag : cfg_frame[5:0];

  assign head_width = left_head[11:0];
  assign head_height = left_head[23:12];
  assign beat0_range_ok = !head_width[0] && (head_width >= 12'd16) && (head_width <= 12'd3840)
                          && (head_height >= 12'd2) && (head_height <= 12'd2160);

  always_comb begin
    left_pop = 1'b0;
    left_elem_push = 1'b0;
    left_miss_elem = 1'b0;
    left_advance = 1'b0;
    left_set_discard = 1'b0;
    left_clear_discard = 1'b0;
    left_set_miss = 1'b0;
    left_set_abort = 1'b0;
    left_error = 1'b0;
    header_load = 1'b0;
    header_accept = 1'b0;
    header_beat1_next = header_beat1;
    short_header_next = 1'b0;

    if (left_discard) begin
      if (left_head_valid) begin
        left_pop = !left_head_user;
        left_clear_discard = left_head_last || left_head_user;
      end
    end else if (left_open) begin
      if (left_miss || left_abort) begin
        if (!left_elem_count[2]) begin
          left_elem_push = 1'b1;
          left_miss_elem = 1'b1;
          left_advance = 1'b1;
        end
      end else if (left_head_valid) begin
        if (left_head_user) begin
          left_set_abort = 1'b1;
          left_error = 1'b1;
        end else if (!left_elem_count[2]) begin
          left_pop = 1'b1;
          left_elem_push = 1'b1;
          left_advance = 1'b1;
          if (left_last_col && !left_head_last) begin
            left_set_discard = 1'b1;
            left_error = 1'b1;
          end
          if (!left_last_col && left_head_last) begin
            left_set_miss = 1'b1;
            left_error = 1'b1;
          end
        end
      end
    end else if (parser_enable && left_head_valid) begin
      left_pop = 1'b1;
      // Take a tuser beat with tlast right after a lone one as its beat 1,
      // with no error
      if (!header_beat1) begin
        if (!left_head_user) begin
          left_error = 1'b1;
        end else if (left_head_last && !short_header) begin
          left_error = 1'b1;
          short_header_next = 1'b1;
        end else if (!left_head_last) begin
          header_load = 1'b1;
          header_beat1_next = 1'b1;
        end
      end else begin
        header_beat1_next = 1'b0;
        if (!left_head_user) begin
          left_error = 1'b1;
        end else if (!left_head_last) begin
          left_error = 1'b1;
          left_set_discard = 1'b1;
        end else if (!stage_range_ok) begin
          left_error = 1'b1;
        end else begin
          header_accept = 1'b1;
        end
      end
    end
  end

  // A beat 1 without tuser is the header's, so only the pixel beats that the
  // parser or a discard drops are lines
  assign user_taken = parser_enable && left_head_valid && !left_discard && !left_open
                      && left_head_user;
  assign line_discarded = left_pop && !left_open && !left_head_user && left_head_last
                          && (left_discard || !header_beat1);

  // Right lane
  // The lane opens hunting for the start-of-frame beat whose tag matches the
  // header's frame number. A beat up to 31 frames later means this input lost
  // the frame's start: the frame's right pixels are all missing, and a
  // start-of-frame beat waits for the next header while any other beat is
  // discarded once the parser runs. Any other start-of-frame beat is from an
  // earlier frame and is discarded, so the inputs find one frame again
  // whichever of them lost or gained a frame start. While the parser runs
  // after a counted frame, the lane also drops the start of that frame and of
  // up to 32 frames before it, so that a run of rejected headers cannot leave
  // the right input a whole tag period behind.
  logic [5:0] tag_distance;
  logic       tag_match;
  logic       tag_later;
  logic [5:0] count_distance;
  logic       count_covers;

  assign tag_distance = right_head_tag - cfg_frame[5:0];
  assign tag_match = tag_distance == 6'd0;
  assign tag_later = !tag_distance[5] && !tag_match;
  assign count_distance = right_head_tag - count_tag;
  assign count_covers = count_distance[5] || (count_distance == 6'd0);

  logic right_advance;
  logic right_set_discard;
  logic right_clear_discard;
  logic right_set_miss;
  logic right_set_abort;
  logic right_clear_hunt;
  logic right_error;
  logic right_take;

  always_comb begin
    right_pop = 1'b0;
    right_elem_push = 1'b0;
    right_miss_elem = 1'b0;
    right_advance = 1'b0;
    right_set_discard = 1'b0;
    right_clear_discard = 1'b0;
    right_set_miss = 1'b0;
    right_set_abort = 1'b0;
    right_clear_hunt = 1'b0;
    right_error = 1'b0;
    right_take = 1'b0;

    if (right_discard) begin
      if (right_head_valid) begin
        if (right_head_start) begin
          right_clear_discard = 1'b1;
        end else begin
          right_pop = 1'b1;
          right_clear_discard = right_head_last;
        end
      end
    end else if (right_open && (right_miss || right_abort)) begin
      if (!right_elem_count[2]) begin
        right_elem_push = 1'b1;
        right_miss_elem = 1'b1;
        right_advance = 1'b1;
      end
    end else if (right_head_valid) begin
      if (right_open && right_hunt && (right_head_start || tag_later)) begin
        if (right_head_start && tag_match) begin
          right_take = !right_elem_count[2];
          right_clear_hunt = right_take;
        end else if (tag_later) begin
          right_set_abort = 1'b1;
          right_error = 1'b1;
        end else begin
          right_pop = 1'b1;
          right_error = 1'b1;
        end
      end else if (right_open && !right_hunt && !right_head_start) begin
        right_take = !right_elem_count[2];
      end else if (right_open && right_head_start) begin
        right_set_abort = 1'b1;
        right_error = 1'b1;
      end else if ((right_open || parser_enable) && !right_head_start) begin
        right_pop = 1'b1;
        right_error = 1'b1;
      end else if (parser_enable && count_valid && count_covers) begin
        right_pop = 1'b1;
        right_error = 1'b1;
      end
    end

    // Take the head beat as the lane's next element
    if (right_take) begin
      right_pop = 1'b1;
      right_elem_push = 1'b1;
      right_advance = 1'b1;
      if (right_last_col && !right_head_last) begin
        right_set_discard = 1'b1;
        right_error = 1'b1;
      end
      if (!right_last_col && right_head_last) begin
        right_set_miss = 1'b1;
        right_error = 1'b1;
      end
    end
  end

  // Header staging and frame configuration
  logic        stage_clk;
  logic        config_clk;
  logic        config_load;
  logic [55:0] stage;

  dru_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (header_load),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= left_head[55:0];
    stage_range_ok <= beat0_range_ok;
  end

  assign config_load = header_accept || !rst_n;

  dru_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_load),
    .test_enable(scan_en),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_width <= '0;
      cfg_height <= '0;
      cfg_frame <= '0;
      cfg_uniq <= '0;
      cfg_lrtol <= '0;
      cfg_binw <= '0;
      cfg_speckle <= '0;
      cfg_bypass <= 1'b0;
      width_half_m1 <= '0;
      height_m2 <= '0;
    end else begin
      cfg_width <= stage[11:0];
      cfg_height <= stage[23:12];
      cfg_frame <= stage[39:24];
      cfg_uniq <= stage[47:40];
      cfg_lrtol <= stage[51:48];
      cfg_binw <= (stage[55:52] > 4'd11) ? 4'd11 : stage[55:52];
      cfg_speckle <= left_head[22:0];
      cfg_bypass <= left_head[23];
      width_half_m1 <= stage[11:1] - 11'd1;
      height_m2 <= stage[23:12] - 12'd2;
    end
  end

  // Lane counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_beat1 <= 1'b0;
      short_header <= 1'b0;
      count_open <= 1'b0;
      count_valid <= 1'b0;
      count_tag <= '0;
      cut_open <= 1'b0;
      cut_row <= '0;
      cut_last_row <= 1'b0;
      left_open <= 1'b0;
      left_discard <= 1'b0;
      left_miss <= 1'b0;
      left_abort <= 1'b0;
      left_col <= '0;
      left_last_col <= 1'b0;
      left_row <= '0;
      left_last_row <= 1'b0;
      right_open <= 1'b0;
      right_hunt <= 1'b0;
      right_abort <= 1'b0;
      right_discard <= 1'b0;
      right_miss <= 1'b0;
      right_col <= '0;
      right_last_col <= 1'b0;
      right_row <= '0;
      right_last_row <= 1'b0;
    end else begin
      header_beat1 <= header_beat1_next;
      if (left_pop && parser_enable && !left_discard && !left_open) begin
        short_header <= short_header_next;
      end

      if (header_accept) begin
        count_open <= 1'b0;
        count_valid <= 1'b0;
        cut_open <= 1'b0;
      end else begin
        if (left_set_abort) begin
          cut_open <= 1'b1;
          cut_row <= left_row;
          cut_last_row <= left_last_row;
        end
        if (user_taken) begin
          count_open <= 1'b1;
        end
        if (line_discarded) begin
          if (cut_open) begin
            cut_row <= cut_row + 12'd1;
            cut_last_row <= cut_row == height_m2;
            if (cut_last_row) begin
              cut_open <= 1'b0;
            end
          end else if (count_open) begin
            count_open <= 1'b0;
            count_valid <= number_known;
            count_tag <= number_last + 6'd1;
          end
        end
      end

      if (left_set_discard) begin
        left_discard <= 1'b1;
      end else if (left_clear_discard) begin
        left_discard <= 1'b0;
      end
      if (right_set_discard) begin
        right_discard <= 1'b1;
      end else if (right_clear_discard) begin
        right_discard <= 1'b0;
      end

      if (header_accept) begin
        left_open <= 1'b1;
        left_miss <= 1'b0;
        left_abort <= 1'b0;
        left_col <= '0;
        left_last_col <= 1'b0;
        left_row <= '0;
        left_last_row <= 1'b0;
        right_open <= 1'b1;
        right_hunt <= 1'b1;
        right_abort <= 1'b0;
        right_miss <= 1'b0;
        right_col <= '0;
        right_last_col <= 1'b0;
        right_row <= '0;
        right_last_row <= 1'b0;
      end else begin
        if (left_advance) begin
          if (left_last_col) begin
            left_col <= '0;
            left_last_col <= 1'b0;
            left_miss <= 1'b0;
            left_row <= left_row + 12'd1;
            left_last_row <= left_row == height_m2;
            if (left_last_row) begin
              left_open <= 1'b0;
              left_abort <= 1'b0;
            end
          end else begin
            left_col <= left_col + 12'd1;
            left_last_col <= (left_col[11:1] == width_half_m1) && !left_col[0];
          end
        end
        if (left_set_miss) begin
          left_miss <= 1'b1;
        end
        if (left_set_abort) begin
          left_abort <= 1'b1;
        end

        if (right_advance) begin
          if (right_last_col) begin
            right_col <= '0;
            right_last_col <= 1'b0;
            right_miss <= 1'b0;
            right_row <= right_row + 12'd1;
            right_last_row <= right_row == height_m2;
            if (right_last_row) begin
              right_open <= 1'b0;
              right_abort <= 1'b0;
            end
          end else begin
            right_col <= right_col + 12'd1;
            right_last_col <= (right_col[11:1] == width_half_m1) && !right_col[0];
          end
        end
        if (right_set_miss) begin
          right_miss <= 1'b1;
        end
        if (right_set_abort) begin
          right_abort <= 1'b1;
        end
        if (right_clear_hunt) begin
          right_hunt <= 1'b0;
        end
      end
    end
  end

  // Issue control
  logic [11:0] row;
  logic [11:0] col;
  logic        row_first;
  logic        row_last;
  logic        row_flush;
  logic        col_first;
  logic        pad_pair;
  logic        second;
  logic        second_input;
  logic        second_reserve;

  logic need_input;
  logic need_pixels;
  logic need_credit;
  logic inputs_ready;
  logic pixels_ready;
  logic go;
  logic credit_take;

  assign need_input = !pad_pair && !row_flush;
  assign need_pixels = !pad_pair && !row_first;
  assign need_credit = need_pixels && col_first;
  assign inputs_ready = (left_elem_count >= 3'd2) && (right_elem_count >= 3'd2);

  // Count the reservation of the slot now on iss_reserve, which pix_credit
  // does not show until the next cycle.
  assign pixels_ready = (pix_credit >= 8'd3) || ((pix_credit == 8'd2) && !iss_reserve);

  // Decide on phase 1 so that the even slot of a pair is issued on phase 0
  assign go = run && phase && !hold_issue
              && (!need_input || inputs_ready)
              && (!need_pixels || pixels_ready)
              && (!need_credit || credit);

  assign credit_take = go && need_credit;
  assign left_elem_pop = (go && need_input) || (second && second_input);
  assign right_elem_pop = left_elem_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      run <= 1'b0;
      credit <= 1'b1;
      row <= '0;
      col <= '0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_flush <= 1'b0;
      col_first <= 1'b0;
      pad_pair <= 1'b0;
      second <= 1'b0;
      second_input <= 1'b0;
      second_reserve <= 1'b0;
      iss_valid <= 1'b0;
      iss_pad <= 1'b0;
      iss_flush <= 1'b0;
      iss_row <= '0;
      iss_col <= '0;
      iss_reserve <= 1'b0;
    end else begin
      phase <= !phase;
      credit <= (credit && !credit_take) || lab_row_credit;
      second <= go;

      if (header_accept) begin
        run <= 1'b1;
        row <= '0;
        col <= '0;
        row_first <= 1'b1;
        row_last <= 1'b0;
        row_flush <= 1'b0;
        col_first <= 1'b1;
        pad_pair <= 1'b0;
      end else if (go) begin
        if (pad_pair) begin
          row <= row + 12'd1;
          col <= '0;
          row_first <= 1'b0;
          row_last <= row == height_m2;
          row_flush <= row_last;
          col_first <= 1'b1;
          pad_pair <= 1'b0;
          if (row_flush) begin
            run <= 1'b0;
          end
        end else begin
          col <= col + 12'd2;
          col_first <= 1'b0;
          pad_pair <= col[11:1] == width_half_m1;
        end
      end

      // Present the even slot after a decision and the odd slot one cycle later
      if (go) begin
        iss_valid <= 1'b1;
        iss_pad <= pad_pair;
        iss_flush <= row_flush;
        iss_row <= row;
        iss_col <= col;
        iss_reserve <= need_pixels;
        second_input <= need_input;
        second_reserve <= need_pixels;
      end else if (second) begin
        iss_valid <= 1'b1;
        iss_col[0] <= 1'b1;
        iss_reserve <= second_reserve;
      end else begin
        iss_valid <= 1'b0;
        iss_reserve <= 1'b0;
      end
    end
  end

  // Load the slot data only for pixel slots of input rows
  always_ff @(posedge clk) begin
    if (left_elem_pop) begin
      iss_left <= left_elem_head[63:0];
      iss_left_miss <= left_elem_head[64];
      iss_right <= {7'd0, right_elem_head[8:0]};
      iss_right_miss <= right_elem_head[9];
    end
  end

  // Error count and its value per frame
  logic [1:0]  error_step;
  logic [15:0] error_count;
  logic [16:0] error_sum;
  logic        error_latch;

  assign error_latch = go && row_flush && col_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_step <= '0;
      error_count <= '0;
      err_pulse <= 1'b0;
      frame_errors <= '0;
      frame_errors_valid <= 1'b0;
    end else begin
      error_step <= 2'(left_error) + 2'(right_error);
      err_pulse <= left_error || right_error;
      frame_errors_valid <= error_latch;
      if (error_latch) begin
        frame_errors <= error_count;
        error_count <= 16'(error_step);
      end else begin
        error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
      end
    end
  end

  assign error_sum = {1'b0, error_count} + 17'(error_step);

endmodule
