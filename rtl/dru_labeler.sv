// Connected-component labeler

module dru_labeler #(
  parameter int LIVE_REGIONS = 1024,
  parameter int HOLD_SLACK = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_binw,

  input  logic        ab_valid,
  input  logic [11:0] ab_col,
  input  logic [9:0]  ab_label,
  input  logic        ab_lvalid,
  input  logic [12:0] ab_key,

  input  logic        med_valid,
  input  logic [11:0] med_row,
  input  logic [11:0] med_col,
  input  logic        med_first_row,
  input  logic        med_last_row,
  input  logic        med_last_col,
  input  logic [12:0] med_key,
  input  logic [1:0]  med_flags,
  input  logic [14:0] med_below,

  output logic        wb_valid,
  output logic [11:0] wb_col,
  output logic [38:0] wb_data,

  output logic        pix_valid,
  output logic [31:0] pix_data,
  output logic        pix_first,
  output logic        pix_last,

  output logic        rec_valid,
  output logic [9:0]  rec_merged,
  output logic [9:0]  rec_kept,
  output logic [11:0] rec_row,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [9:0]  desc_label,
  output logic [22:0] desc_count,
  output logic [11:0] desc_xmin,
  output logic [11:0] desc_xmax,
  output logic [11:0] desc_ymin,
  output logic [11:0] desc_ymax,
  output logic [34:0] desc_sum,

  output logic        fend_valid,
  input  logic        fend_ready,

  output logic        lab_row_credit,
  output logic        lab_hold
);

  // Cycles from med_valid to wb_valid
  localparam int LAB_LATENCY = 3;

  typedef struct packed {
    logic        valid;
    logic        lvalid;
    logic [12:0] key;
    logic [9:0]  stored;
  } above_t;

  typedef struct packed {
    logic        valid;
    logic        lvalid;
    logic [12:0] key;
    logic [9:0]  stored;
    logic [9:0]  value;
  } looked_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] row;
    logic [11:0] col;
    logic        first_row;
    logic        last_row;
    logic        last_col;
    logic [12:0] key;
    logic [1:0]  flags;
    logic [14:0] below;
  } pixel_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] row;
    logic [11:0] col;
    logic        first_row;
    logic        last_row;
    logic        last_col;
    logic [12:0] key;
    logic [1:0]  flags;
    logic [14:0] below;
    logic        labeled;
    logic        fresh;
    logic        overflow;
    logic        merge;
    logic [9:0]  label;
    logic [9:0]  merged;
  } decided_t;

  typedef enum logic [3:0] {
    ROW,
    FLUSH,
    SETTLE,
    POP,
    RESOLVE,
    TURN_WAIT,
    TURN,
    START,
    PRIME,
    FEND_SCAN,
    FEND,
    CLEAR
  } state_t;

  state_t state;
  logic   reset_prime;
  logic   finishing_last_row;
  logic   finishing_parity;

  // Lookup pipeline: ab entries in order, each patched by every table write
  // that lands after its read.
  above_t  look_1;
  above_t  look_2;
  looked_t look_3;
  looked_t look_4;
  looked_t look_5;
  logic       look_6_valid;
  logic [9:0] look_6_stored;
  logic [9:0] look_6_value;
  logic [9:0] window_stored;
  logic [9:0] window_value;
  logic [9:0] window_left_stored;
  logic [9:0] window_left_value;
  logic [13:0] key_above;
  logic [13:0] key_above_left;

  pixel_t pixel_1;
  pixel_t pixel_2;
  logic   conn_left;
  logic   conn_above_left;
  logic   conn_above;
  logic   conn_above_right;
  logic [12:0] key_left;
  logic [11:0] bin_mask;
  logic [3:0]  conn_2;

  decided_t decided;
  logic [9:0] last_label;
  logic       last_labeled;

  logic       write_valid;
  logic [9:0] write_address;
  logic [9:0] write_label;

  logic       decide_pixel;
  logic       take_new;
  logic       dec_overflow;
  logic       dec_labeled;
  logic [9:0] dec_label;
  logic       dec_merge;
  logic [9:0] dec_merged;
  logic [9:0] shown_label;

  // Merger table
  logic        table_ren [2];
  logic [6:0]  table_raddr;
  logic [63:0] table_rdata [2];
  logic        table_wen [2];
  logic [6:0]  table_waddr;
  logic [63:0] table_wdata;
  logic [63:0] table_wmask;
  logic        read_port_valid;
  logic [9:0]  read_port_label;
  logic        write_port_valid;
  logic [9:0]  write_port_label;
  logic [9:0]  write_port_data;
  logic [9:0]  look_2_value;

  // Merge stack and resolution
  logic       stack_push;
  logic       stack_flush;
  logic       stack_pop_start;
  logic       pop_valid;
  logic [9:0] pop_merged;
  logic [9:0] pop_kept;
  logic       stack_popping;
  logic       stack_full;
  logic       resolve_valid;
  logic [9:0] resolve_merged;
  logic [2:0] resolve_lane;
  logic [9:0] resolved_target;

  // Label states
  logic [LIVE_REGIONS-1:0] waiting;
  logic [LIVE_REGIONS-1:0] parity;
  logic [LIVE_REGIONS-1:0] live;
  logic [LIVE_REGIONS-1:0] pool_free;
  logic [9:0]              event_label;
  logic [LIVE_REGIONS-1:0] event_hot;
  logic [LIVE_REGIONS-1:0] closed_hot;
  logic                    mark_live;
  logic                    mark_merged;
  logic                    close_valid;
  logic [9:0]              close_label;
  logic                    close_kept;
  logic [11:0]             finishing_row;
  logic                    scan_parity;
  logic [11:0]             scan_row;
  logic                    scan_all;

  logic       pool_start;
  logic       pool_take;
  logic       pool_valid;
  logic [9:0] pool_label;
  logic       pool_done;

  logic       closing_start;
  logic       closing_take;
  logic       closing_valid;
  logic [9:0] closing_label;
  logic       closing_done;
  logic [1:0] marks_out;
  logic [1:0] marks_wait;
  logic       scan_go;

  logic       region_hold;
  logic       region_row_done;
  logic       region_overflow;
  logic       scan_ready;
  logic       scan_reading;

  function automatic logic [9:0] lane(input logic [63:0] word, input logic [1:0] index);
    return word[16*index +: 10];
  endfunction

  function automatic logic same_bin(input logic [11:0] a, input logic [11:0] b, input logic [11:0] mask);
    return ((a ^ b) & mask) == 12'd0;
  endfunction

  // Apply the table write that lands at the end of this cycle
  function automatic logic [9:0] patch(input logic [9:0] value, input logic [9:0] stored,
                                       input logic valid, input logic [9:0] address,
                                       input logic [9:0] data);
    return (valid && (stored == address)) ? data : value;
  endfunction

  assign write_valid = decided.valid && (decided.fresh || decided.merge);
  assign write_address = decided.merge ? decided.merged : decided.label;
  assign write_label = decided.label;

  // Take the bin width with the frame's first pixel. The next header can be
  // accepted while the flush line is still in flight, so cfg_binw may
  // already belong to the next frame during the last row.
  always_ff @(posedge clk) begin
    if (med_valid && med_first_row && (med_col == 12'd0)) begin
      bin_mask <= 12'hFFF << cfg_binw;
    end
  end

  // Take the above stream and read the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_1.valid <= 1'b0;
    end else begin
      look_1.valid <= ab_valid;
    end
    look_1.lvalid <= ab_lvalid;
    look_1.key <= ab_key;
    look_1.stored <= ab_label;
  end

  assign look_2_value = patch(lane(table_rdata[look_2.stored[9]], look_2.stored[1:0]), look_2.stored,
                              write_valid, write_address, write_label);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_2.valid <= 1'b0;
      look_3.valid <= 1'b0;
      look_4.valid <= 1'b0;
      look_5.valid <= 1'b0;
      look_6_valid <= 1'b0;
    end else begin
      look_2.valid <= look_1.valid;
      look_3.valid <= look_2.valid;
      look_4.valid <= look_3.valid;
      look_5.valid <= look_4.valid;
      look_6_valid <= look_5.valid;
    end
    {look_2.lvalid, look_2.key, look_2.stored} <= {look_1.lvalid, look_1.key, look_1.stored};
    {look_3.lvalid, look_3.key, look_3.stored} <= {look_2.lvalid, look_2.key, look_2.stored};
    look_3.value <= look_2_value;
    {look_4.lvalid, look_4.key, look_4.stored} <= {look_3.lvalid, look_3.key, look_3.stored};
    look_4.value <= patch(look_3.value, look_3.stored, write_valid, write_address, write_label);
    {look_5.lvalid, look_5.key, look_5.stored} <= {look_4.lvalid, look_4.key, look_4.stored};
    look_5.value <= patch(look_4.value, look_4.stored, write_valid, write_address, write_label);
    look_6_stored <= look_5.stored;
    look_6_value <= patch(look_5.value, look_5.stored, write_valid, write_address, write_label);
  end

  // Take the pixel stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_1.valid <= 1'b0;
    end else begin
      pixel_1.valid <= med_valid;
    end
    pixel_1.row <= med_row;
    pixel_1.col <= med_col;
    pixel_1.first_row <= med_first_row;
    pixel_1.last_row <= med_last_row;
    pixel_1.last_col <= med_last_col;
    pixel_1.key <= med_key;
    pixel_1.flags <= med_flags;
    pixel_1.below <= med_below;
  end

  // Find the connected neighbors
  always_comb begin
    logic first_col;
    logic own;
    first_col = (pixel_1.col == 12'd0);
    own = pixel_1.valid && pixel_1.key[12];
    conn_left = own && !first_col && key_left[12] && same_bin(pixel_1.key[11:0], key_left[11:0], bin_mask);
    conn_above_left = own && !first_col && !pixel_1.first_row && key_above_left[13] && key_above_left[12] &&
                      same_bin(pixel_1.key[11:0], key_above_left[11:0], bin_mask);
    conn_above = own && !pixel_1.first_row && key_above[13] && key_above[12] &&
                 same_bin(pixel_1.key[11:0], key_above[11:0], bin_mask);
    conn_above_right = own && !pixel_1.last_col && !pixel_1.first_row && look_5.lvalid && look_5.key[12] &&
                       same_bin(pixel_1.key[11:0], look_5.key[11:0], bin_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_2.valid <= 1'b0;
    end else begin
      pixel_2.valid <= pixel_1.valid;
    end
    {pixel_2.row, pixel_2.col, pixel_2.first_row, pixel_2.last_row, pixel_2.last_col,
     pixel_2.key, pixel_2.flags, pixel_2.below} <=
      {pixel_1.row, pixel_1.col, pixel_1.first_row, pixel_1.last_row, pixel_1.last_col,
       pixel_1.key, pixel_1.flags, pixel_1.below};
    conn_2 <= {conn_above_right, conn_above, conn_above_left, conn_left};
    if (pixel_1.valid) begin
      key_left <= pixel_1.key;
    end
    if (look_5.valid) begin
      key_above_left <= key_above;
      key_above <= {look_5.lvalid, look_5.key};
    end
  end

  // Shift the looked-up labels into the window
  always_ff @(posedge clk) begin
    if (look_6_valid) begin
      window_left_stored <= window_stored;
      window_left_value <= patch(window_value, window_stored, write_valid, write_address, write_label);
      window_stored <= look_6_stored;
      window_value <= patch(look_6_value, look_6_stored, write_valid, write_address, write_label);
    end else begin
      window_left_value <= patch(window_left_value, window_left_stored, write_valid, write_address,
                                 write_label);
      window_value <= patch(window_value, window_stored, write_valid, write_address, write_label);
    end
  end

  // Decide the label
  assign decide_pixel = pixel_2.valid && pixel_2.key[12];

  dru_label_decide u_decide (
    .pixel              (decide_pixel),
    .conn_left          (conn_2[0] && last_labeled),
    .conn_above_left    (conn_2[1]),
    .conn_above         (conn_2[2]),
    .conn_above_right   (conn_2[3]),
    .left_label         (last_label),
    .table_above_left   (window_left_value),
    .table_above        (window_value),
    .table_above_right  (look_6_value),
    .stored_above_left  (window_left_stored),
    .stored_above       (window_stored),
    .stored_above_right (look_6_stored),
    .write_valid        (write_valid),
    .write_label        (write_address),
    .pool_valid         (pool_valid),
    .pool_label         (pool_label),
    .take_new           (take_new),
    .overflow           (dec_overflow),
    .labeled            (dec_labeled),
    .label              (dec_label),
    .merge              (dec_merge),
    .merged             (dec_merged)
  );

  assign pool_take = pixel_2.valid && take_new && pool_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided.valid <= 1'b0;
    end else begin
      decided.valid <= pixel_2.valid;
    end
    {decided.row, decided.col, decided.first_row, decided.last_row, decided.last_col,
     decided.key, decided.flags, decided.below} <=
      {pixel_2.row, pixel_2.col, pixel_2.first_row, pixel_2.last_row, pixel_2.last_col,
       pixel_2.key, pixel_2.flags, pixel_2.below};
    decided.labeled <= dec_labeled;
    decided.fresh <= take_new && pool_valid;
    decided.overflow <= dec_overflow;
    decided.merge <= dec_merge;
    decided.label <= dec_label;
    decided.merged <= dec_merged;
    if (pixel_2.valid) begin
      last_label <= dec_label;
      last_labeled <= dec_labeled;
    end
  end

  // Send the pixel, the write-back and the merge record
  assign shown_label = (decided.key[12] && decided.labeled) ? decided.label : 10'd0;

  assign pix_valid = decided.valid;
  assign pix_data = {6'd0, shown_label, decided.overflow, decided.flags[1], decided.flags[0], decided.key};
  assign pix_first = decided.first_row && (decided.col == 12'd0);
  assign pix_last = decided.last_col;

  assign wb_valid = decided.valid;
  assign wb_col = decided.col;
  assign wb_data = {decided.below[14], decided.below[13], decided.labeled, shown_label,
                    decided.below[12:0], decided.key};

  assign rec_valid = decided.valid && decided.merge;
  assign rec_merged = decided.merged;
  assign rec_kept = decided.label;
  assign rec_row = decided.row;

  // Merger table ports: lookups during a row, resolution after it
  assign read_port_valid = pop_valid || look_1.valid;
  assign read_port_label = pop_valid ? pop_kept : look_1.stored;
  assign resolved_target = lane(table_rdata[resolve_lane[2]], resolve_lane[1:0]);
  assign write_port_valid = resolve_valid || write_valid;
  assign write_port_label = resolve_valid ? resolve_merged : write_address;
  assign write_port_data = resolve_valid ? resolved_target : write_label;

  assign table_raddr = read_port_label[8:2];
  assign table_waddr = write_port_label[8:2];
  assign table_wdata = {4{6'd0, write_port_data}};
  assign table_wmask = 64'hFFFF << (16 * write_port_label[1:0]);

  for (genvar m = 0; m < 2; m++) begin : g_table
    assign table_ren[m] = read_port_valid && (read_port_label[9] == m[0]);
    assign table_wen[m] = write_port_valid && (write_port_label[9] == m[0]);

    dru_sram_2p #(
      .WORDS (128),
      .BITS  (64),
      .BYPASS(1'b1)
    ) u_table (
      .clk  (clk),
      .ren  (table_ren[m]),
      .raddr(table_raddr),
      .rdata(table_rdata[m]),
      .wen  (table_wen[m]),
      .waddr(table_waddr),
      .wdata(table_wdata),
      .wmask(table_wmask)
    );
  end

  // Resolve the row's merges from the top of the stack
  assign stack_push = decided.valid && decided.merge;

  dru_merge_stack u_stack (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (state == TURN),
    .push        (stack_push),
    .push_merged (decided.merged),
    .push_kept   (decided.label),
    .flush       (stack_flush),
    .pop_start   (stack_pop_start),
    .pop_valid   (pop_valid),
    .pop_merged  (pop_merged),
    .pop_kept    (pop_kept),
    .popping     (stack_popping),
    .full        (stack_full)
  );

  assign stack_flush = (state == FLUSH);
  assign stack_pop_start = (state == POP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= pop_valid;
    end
    resolve_merged <= pop_merged;
    resolve_lane <= {pop_kept[9], pop_kept[1:0]};
  end

  // Decode the label that the decided pixel allocates or merges away
  function automatic logic [LIVE_REGIONS-1:0] decode(input logic [9:0] value);
    logic [31:0] high;
    logic [31:0] low;
    logic [LIVE_REGIONS-1:0] hot;
    high = 32'd1 << value[9:5];
    low = 32'd1 << value[4:0];
    for (int i = 0; i < LIVE_REGIONS; i++) begin
      hot[i] = high[i / 32] && low[i % 32];
    end
    return hot;
  endfunction

  assign event_label = decided.merge ? decided.merged : decided.label;
  assign event_hot = decode(event_label);

  assign mark_live = decided.valid && decided.fresh;
  assign mark_merged = decided.valid && decided.merge;

  // A label is free (00), live (01) or waits for release (1p, p the parity
  // of the row that merged it away or after which it closed). A new label
  // goes live, a merge or a close makes it wait, and the turnover frees the
  // labels of the row before the one that ended.
  assign live = ~waiting & parity;
  assign pool_free = ~waiting & ~parity;

  // Copy the turnover and clear controls for every group of 32 labels a
  // cycle ahead, so that no one register drives all the labels.
  localparam int GROUPS = (LIVE_REGIONS + 31) / 32;

  logic [GROUPS-1:0] group_clear;
  logic [GROUPS-1:0] group_release;
  logic [GROUPS-1:0] group_release_parity;
  logic [GROUPS-1:0] group_close;
  logic [31:0]       close_low;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_clear[g] <= !rst_n || (state == FEND && fend_ready);
      group_release[g] <= (state == TURN_WAIT) && closing_done && !scan_reading && !finishing_last_row;
      group_release_parity[g] <= !finishing_parity;
    end
  end

  // Register the close by group of 32 labels, so that it reaches the states
  // one cycle after the scan decides it. A pixel that allocates or merges
  // the same label in the cycle of the close still takes precedence, as it
  // would if both updated the states together.
  assign close_kept = close_valid && !((mark_live || mark_merged) && (event_label == close_label));

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_close[g] <= rst_n && close_kept && (close_label[9:5] == 5'(g));
    end
    close_low <= 32'd1 << close_label[4:0];
  end

  always_comb begin
    for (int i = 0; i < LIVE_REGIONS; i++) begin
      closed_hot[i] = group_close[i / 32] && close_low[i % 32];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIVE_REGIONS; i++) begin
      if (group_clear[i / 32]) begin
        waiting[i] <= 1'b0;
        parity[i] <= 1'b0;
      end else if (group_release[i / 32]) begin
        if (waiting[i] && (parity[i] == group_release_parity[i / 32])) begin
          waiting[i] <= 1'b0;
          parity[i] <= 1'b0;
        end
      end else if ((mark_live || mark_merged) && event_hot[i]) begin
        waiting[i] <= mark_merged;
        parity[i] <= !mark_merged || decided.row[0];
      end else if (closed_hot[i]) begin
        waiting[i] <= 1'b1;
        parity[i] <= scan_parity;
      end
    end
  end

  // Hand out new labels in increasing order
  dru_bitscan #(
    .BITS(LIVE_REGIONS)
  ) u_pool (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (pool_start),
    .vec       (pool_free),
    .take      (pool_take),
    .head_valid(pool_valid),
    .head      (pool_label),
    .done      (pool_done)
  );

  // Walk the live labels in increasing order; the region table closes
  // those that no pixel of the ended row took
  dru_bitscan #(
    .BITS(LIVE_REGIONS)
  ) u_closing (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (closing_start),
    .vec       (live),
    .take      (closing_take),
    .head_valid(closing_valid),
    .head      (closing_label),
    .done      (closing_done)
  );

  assign scan_go = (marks_wait == 2'd0);
  assign closing_take = closing_valid && scan_go && scan_ready;

  // Count the row ends that the region table has not passed yet
  always_ff @(posedge clk) begin
    logic sent;
    sent = decided.valid && decided.last_col;
    if (!rst_n) begin
      marks_out <= '0;
      marks_wait <= '0;
    end else begin
      marks_out <= marks_out + 2'(sent) - 2'(region_row_done);
      if (state == TURN) begin
        marks_wait <= marks_out + 2'(sent) - 2'(region_row_done);
      end else if (region_row_done && marks_wait != 2'd0) begin
        marks_wait <= marks_wait - 2'd1;
      end
    end
  end

  // Accumulate the regions
  dru_regions #(
    .HOLD_SLACK(HOLD_SLACK)
  ) u_regions (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (decided.valid && (decided.labeled || decided.last_col)),
    .op_pixel      (decided.labeled),
    .op_row_end    (decided.last_col),
    .op_frame_end  (decided.last_row),
    .op_new        (decided.fresh),
    .op_label      (decided.label),
    .op_merge      (decided.merge),
    .op_merged     (decided.merged),
    .op_x          (decided.col),
    .op_disparity  (decided.key[11:0]),
    .hold          (region_hold),
    .row_done      (region_row_done),
    .queue_overflow(region_overflow),
    .scan_valid    (closing_valid && scan_go),
    .scan_label    (closing_label),
    .scan_row      (scan_row),
    .scan_all      (scan_all),
    .scan_ready    (scan_ready),
    .scan_reading  (scan_reading),
    .close_valid   (close_valid),
    .close_label   (close_label),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_label    (desc_label),
    .desc_count    (desc_count),
    .desc_xmin     (desc_xmin),
    .desc_xmax     (desc_xmax),
    .desc_ymin     (desc_ymin),
    .desc_ymax     (desc_ymax),
    .desc_sum      (desc_sum)
  );

  assign lab_hold = region_hold;

  // Sequence the row end
  assign pool_start = (state == START) && !finishing_last_row;
  assign closing_start = (state == START);

  // Hold the ended row for its closing scan, which runs into the next row
  always_ff @(posedge clk) begin
    if (state == START) begin
      scan_parity <= finishing_parity;
      scan_row <= finishing_row;
      scan_all <= finishing_last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      reset_prime <= 1'b1;
      finishing_last_row <= 1'b0;
      finishing_parity <= 1'b0;
      lab_row_credit <= 1'b0;
    end else begin
      lab_row_credit <= 1'b0;
      case (state)
        ROW: begin
          if (decided.valid && decided.last_col) begin
            finishing_last_row <= decided.last_row;
            finishing_parity <= decided.row[0];
            finishing_row <= decided.row;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= POP;
        end
        POP: begin
          state <= RESOLVE;
        end
        RESOLVE: begin
          if (!stack_popping && !pop_valid && !resolve_valid) begin
            state <= TURN_WAIT;
          end
        end
        TURN_WAIT: begin
          if (closing_done && !scan_reading) begin
            state <= TURN;
          end
        end
        TURN: begin
          state <= START;
        end
        START: begin
          state <= finishing_last_row ? FEND_SCAN : PRIME;
        end
        PRIME: begin
          if (pool_valid || pool_done) begin
            lab_row_credit <= !reset_prime;
            reset_prime <= 1'b0;
            state <= ROW;
          end
        end
        FEND_SCAN: begin
          if (closing_done && !scan_reading && !desc_valid) begin
            state <= FEND;
          end
        end
        FEND: begin
          if (fend_ready) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          finishing_last_row <= 1'b0;
          state <= START;
        end
        default: begin
          state <= START;
        end
      endcase
    end
  end

  assign fend_valid = (state == FEND);

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a merge only joins AR with the group label, once a pixel
      r1_one_merge: assert (!(decide_pixel && dec_merge) ||
                            (conn_2[3] && !conn_2[2] && (dec_merged != dec_label)));

      // Record, without failing, each pixel that takes a merged-away label.
      // The one-level lookup allows it (the specification's known limitation),
      // and the testbench compares every such label against the model.
      r12_stale_label: cover (decided.valid && decided.labeled && !decided.fresh &&
                              (!(!waiting[decided.label] && parity[decided.label]) ||
                               (group_close[decided.label[9:5]] && close_low[decided.label[4:0]])));

      r4_stack_room: assert (!(stack_push && stack_full));

      r9_lookup_after_resolution: assert (!ab_valid || (state == ROW));

      region_queue_room: assert (!region_overflow);

      pool_ahead: assert (!(state == ROW) || pool_valid || pool_done);

      patch_is_left: assert (!(pixel_2.valid && write_valid) || (write_label == last_label));
    end
  end

endmodule
