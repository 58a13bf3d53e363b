// Connected-component labeler

module dru_labeler #(
  parameter int LIVE_REGIONS = 512,
  parameter int HOLD_SLACK = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // Queues in front of the core. The datapath ahead never stalls, so after
  // a count reaches QUEUE_HOLD_AT the slots that the input unit issues until
  // it sees lab_hold still arrive: P_MED + 3 = 13 pixels and P_AB + 3 = 9
  // above entries. The pixel queue can therefore fill exactly.
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_HOLD_AT = 3;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

  // Build for exactly 512 labels. The merger table and the alias map are
  // laid out for that count, and any other value leaves the alias map
  // without entries, which stops elaboration.
  localparam int LABELS = (LIVE_REGIONS == 512) ? 512 : 0;
  localparam int LABEL_BITS = $clog2(LIVE_REGIONS);

  typedef struct packed {
    logic        first;
    logic        lvalid;
    logic [12:0] key;
    logic [9:0]  stored;
  } above_t;

  typedef struct packed {
    logic        first;
    logic        lvalid;
    logic [12:0] key;
  } column_t;

  typedef struct packed {
    logic        last_col;
    logic [12:0] key;
    logic [1:0]  flags;
    logic [14:0] below;
  } queued_t;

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

  // Queues
  above_t                above_in;
  above_t                above_head;
  logic [COUNT_BITS-1:0] above_count;
  logic                  above_pop;
  queued_t               pixel_in;
  queued_t               pixel_head;
  logic [COUNT_BITS-1:0] pixel_count;
  logic                  pixel_pop;
  logic                  queue_hold;
  logic [11:0]           row_number;
  logic                  row_first;
  logic                  row_last;

  // Lookup stages: A reads the table, B takes the lane, C holds the table
  // value, and R holds its alias
  logic        look_run;
  logic        look_read;
  logic        a_valid;
  above_t      a_entry;
  logic        b_valid;
  column_t     b_entry;
  logic        b_fresh;
  logic [3:0]  b_lane;
  logic [LABEL_BITS-1:0] b_read;
  logic [LABEL_BITS-1:0] b_current;
  logic [LABEL_BITS-1:0] b_value;
  logic        c_valid;
  column_t     c_entry;
  logic [LABEL_BITS-1:0] c_value;
  logic [LABEL_BITS-1:0] c_alias;
  logic        r_valid;
  column_t     r_entry;
  logic [9:0]  r_value;
  logic [9:0]  r_next;

  // Alias map: the label that this row's merges lead each label to
  logic [LABELS-1:0][LABEL_BITS-1:0] label_alias;
  logic [LABELS-1:0]     aliased;

  // Decision pipeline: D1 finds the connections, D2 decides
  logic        step;
  logic        step_pixel;
  logic [11:0] next_col;
  logic        d1_valid;
  logic        d1_lvalid;
  logic [12:0] d1_key;
  logic [9:0]  d1_value;
  logic        d2_valid;
  logic [9:0]  d2_value;
  logic [9:0]  window_value;
  logic [9:0]  window_left_value;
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
  logic       write_merge;
  logic [1:0] write_merged_place;
  logic [1:0] write_label_place;
  logic [9:0] write_address;
  logic [9:0] write_label;
  logic       merge_valid;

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
  logic [1:0] resolve_place;
  logic [9:0] resolved_target;

  // Label states
  logic [LIVE_REGIONS-1:0] waiting;
  logic [LIVE_REGIONS-1:0] parity;
  logic [LIVE_REGIONS-1:0] live;
  logic [LIVE_REGIONS-1:0] scan_live;
  logic [LIVE_REGIONS-1:0] pool_free;
  logic [9:0]              event_label;
  logic [LIVE_REGIONS-1:0] event_hot;
  logic [LIVE_REGIONS-1:0] closed_hot;
  logic                    mark_live;
  logic                    mark_merged;
  logic                    close_valid;
  logic [9:0]              close_label;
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

  // Label l sits in table macro l[0], word l[7:1], lane l[8]. The place
  // {macro, lane} selects one of four lanes of the two read words.
  function automatic logic [1:0] place(input logic [9:0] label);
    return {label[0], label[8]};
  endfunction

  function automatic logic [9:0] lane(input logic [63:0] word, input logic index);
    return word[16*index +: 10];
  endfunction

  function automatic logic same_bin(input logic [11:0] a, input logic [11:0] b, input logic [11:0] mask);
    return ((a ^ b) & mask) == 12'd0;
  endfunction

  // Apply the merge that lands at the end of this cycle. Every kept value is
  // the current kept label of its region, so only a merge can change it; a
  // new label was free and equals no kept value.
  function automatic logic [9:0] patch(input logic [9:0] value, input logic valid,
                                       input logic [9:0] merged, input logic [9:0] kept);
    return (valid && (value == merged)) ? kept : value;
  endfunction

  assign merge_valid = decided.valid && decided.merge;

  // Take the bin width with the frame's first pixel. The next header can be
  // accepted while the flush line is still in flight, so cfg_binw may
  // already belong to the next frame during the last row.
  always_ff @(posedge clk) begin
    if (med_valid && med_first_row && (med_col == 12'd0)) begin
      bin_mask <= 12'hFFF << cfg_binw;
    end
  end

  // Queue the above stream and the pixel stream
  assign above_in = {ab_col == 12'd0, ab_lvalid, ab_key, ab_label};
  assign pixel_in = {med_last_col, med_key, med_flags, med_below};

  dru_reg_fifo #(
    .WIDTH($bits(above_t)),
    .DEPTH(QUEUE_DEPTH),
    .GATED(1'b1)
  ) u_above_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (ab_valid),
    .push_data(above_in),
    .pop      (above_pop),
    .head     (above_head),
    .count    (above_count)
  );

  dru_reg_fifo #(
    .WIDTH($bits(queued_t)),
    .DEPTH(QUEUE_DEPTH),
    .GATED(1'b1)
  ) u_pixel_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (med_valid),
    .push_data(pixel_in),
    .pop      (pixel_pop),
    .head     (pixel_head),
    .count    (pixel_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_hold <= 1'b0;
    end else begin
      queue_hold <= (above_count >= COUNT_BITS'(QUEUE_HOLD_AT)) ||
                    (pixel_count >= COUNT_BITS'(QUEUE_HOLD_AT));
    end
  end

  // Keep the row of the queued pixels. The first pixel of a row reaches the
  // queue only after the last pixel of the row before has been decided.
  always_ff @(posedge clk) begin
    if (med_valid) begin
      row_number <= med_row;
      row_first <= med_first_row;
      row_last <= med_last_row;
    end
  end

  // Move the lookup stages whenever R is empty or hands its entry on
  assign look_run = !r_valid || step;
  assign above_pop = look_run && (above_count != '0);
  assign look_read = look_run && a_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      b_fresh <= 1'b0;
    end else begin
      if (look_run) begin
        a_valid <= above_count != '0;
        b_valid <= a_valid;
        c_valid <= b_valid;
      end
      b_fresh <= look_read;
    end
  end

  // Select the lane of the read with a one-hot register loaded with the
  // read, take it in the cycle after, and keep it while B waits
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      b_lane[i] <= look_read && (place(a_entry.stored) == 2'(i));
    end
  end

  always_comb begin
    logic [9:0] read_lane;
    b_read = '0;
    for (int i = 0; i < 4; i++) begin
      read_lane = lane(table_rdata[i / 2], 1'(i % 2));
      b_read = b_read | ({LABEL_BITS{b_lane[i]}} & read_lane[LABEL_BITS-1:0]);
    end
  end

  // Keep the table value as read. The alias map follows the merges, so the
  // value needs no patch before R.
  assign b_current = b_fresh ? b_read : b_value;

  always_ff @(posedge clk) begin
    b_value <= b_current;
    if (look_run) begin
      a_entry <= above_head;
      b_entry <= {a_entry.first, a_entry.lvalid, a_entry.key};
      c_entry <= b_entry;
      c_value <= b_current;
    end
  end

  // Take the alias of C's value into R. The select starts at the C
  // register and ends at R, and the merge of this cycle patches it, because
  // the alias map takes that merge only at the end of the cycle.
  assign c_alias = label_alias[c_value];

  always_comb begin
    if (look_run) begin
      r_next = patch({{(10-LABEL_BITS){1'b0}}, c_alias}, merge_valid, decided.merged, decided.label);
    end else begin
      r_next = patch(r_value, merge_valid, decided.merged, decided.label);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (look_run) begin
      r_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_value <= r_next;
    if (look_run) begin
      r_entry <= c_entry;
    end
  end

  // Step R's entry into the decision pipeline with its pixel, the pixel to
  // the left of its column. The column's first entry has no pixel.
  assign step = r_valid && (r_entry.first || (pixel_count != '0)) && !region_hold;
  assign step_pixel = step && !r_entry.first;
  assign pixel_pop = step_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      pixel_1.valid <= 1'b0;
    end else begin
      d1_valid <= step;
      d2_valid <= d1_valid;
      pixel_1.valid <= step_pixel;
    end
    if (step) begin
      next_col <= r_entry.first ? 12'd0 : next_col + 12'd1;
      d1_lvalid <= r_entry.lvalid;
      d1_key <= r_entry.key;
      d1_value <= patch(r_value, merge_valid, decided.merged, decided.label);
    end
    if (step_pixel) begin
      pixel_1.row <= row_number;
      pixel_1.col <= next_col;
      pixel_1.first_row <= row_first;
      pixel_1.last_row <= row_last;
      pixel_1.last_col <= pixel_head.last_col;
      pixel_1.key <= pixel_head.key;
      pixel_1.flags <= pixel_head.flags;
      pixel_1.below <= pixel_head.below;
    end
    d2_value <= patch(d1_value, merge_valid, decided.merged, decided.label);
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
    conn_above_right = own && !pixel_1.last_col && !pixel_1.first_row && d1_lvalid && d1_key[12] &&
                       same_bin(pixel_1.key[11:0], d1_key[11:0], bin_mask);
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
    if (d1_valid) begin
      key_above_left <= key_above;
      key_above <= {d1_lvalid, d1_key};
    end
  end

  // Shift the looked-up values into the window
  always_ff @(posedge clk) begin
    if (d2_valid) begin
      window_left_value <= patch(window_value, merge_valid, decided.merged, decided.label);
      window_value <= patch(d2_value, merge_valid, decided.merged, decided.label);
    end else begin
      window_left_value <= patch(window_left_value, merge_valid, decided.merged, decided.label);
      window_value <= patch(window_value, merge_valid, decided.merged, decided.label);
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
    .value_above_left   (window_left_value),
    .value_above        (window_value),
    .value_above_right  (d2_value),
    .merge_valid        (merge_valid),
    .merged_label       (decided.merged),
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

  // Give the table's write enables and lane selects registers of their own,
  // loaded with the decision. The decided register is placed among its many
  // loads, away from the table, and each lane of the write mask drives 20
  // pins of the two macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pixel_2.valid && ((take_new && pool_valid) || dec_merge);
    end
    write_merge <= dec_merge;
    write_merged_place <= place(dec_merged);
    write_label_place <= place(dec_label);
  end

  assign write_address = write_merge ? {1'b0, write_merged_place[0], decided.merged[7:1], write_merged_place[1]}
                                     : {1'b0, write_label_place[0], decided.label[7:1], write_label_place[1]};
  assign write_label = decided.label;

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

  // The flush line's write-backs are dropped, because no row reads them and
  // they could land after the next frame's row 0 writes
  assign wb_valid = decided.valid && !decided.last_row;
  assign wb_col = decided.col;
  assign wb_data = {decided.below[14], decided.below[13], decided.labeled, shown_label,
                    decided.below[12:0], decided.key};

  assign rec_valid = decided.valid && decided.merge;
  assign rec_merged = decided.merged;
  assign rec_kept = decided.label;
  assign rec_row = decided.row;

  // Merger table ports: lookups during a row, resolution after it
  assign read_port_valid = pop_valid || look_read;
  assign read_port_label = pop_valid ? pop_kept : a_entry.stored;
  assign resolved_target = lane(table_rdata[resolve_place[1]], resolve_place[0]);
  assign write_port_valid = resolve_valid || write_valid;
  assign write_port_label = resolve_valid ? resolve_merged : write_address;
  assign write_port_data = resolve_valid ? resolved_target : write_label;

  assign table_raddr = read_port_label[7:1];
  assign table_waddr = write_port_label[7:1];
  assign table_wdata = {32'd0, {2{6'd0, write_port_data}}};
  // Write only the ten bits of a lane that are read, to keep the load of the
  // lane decode down
  assign table_wmask = 64'h03FF << (16 * write_port_label[8]);

  for (genvar m = 0; m < 2; m++) begin : g_table
    assign table_ren[m] = read_port_valid && (read_port_label[0] == m[0]);
    assign table_wen[m] = write_port_valid && (write_port_label[0] == m[0]);

    dru_sram_2p #(
      .WORDS (128),
      .BITS  (64),
      .BYPASS(1'b1)
    ) u_table (
      .clk  (clk),
      .test_enable(scan_en),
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
    .scan_en     (scan_en),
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
    resolve_place <= place(pop_kept);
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
  logic [GROUPS*32-1:0] free_padded;
  logic [GROUPS*32-1:0] turn_free;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_clear[g] <= !rst_n || (state == FEND && fend_ready);
      group_release[g] <= (state == TURN_WAIT) && closing_done && !scan_reading && !finishing_last_row;
      group_release_parity[g] <= !finishing_parity;
    end
  end

  // Register the close by group of 32 labels, so that it reaches the states
  // one cycle after the scan decides it
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_close[g] <= rst_n && close_valid && (close_label[9:5] == 5'(g));
    end
    close_low <= 32'd1 << close_label[4:0];
  end

  always_comb begin
    for (int i = 0; i < LIVE_REGIONS; i++) begin
      closed_hot[i] = group_close[i / 32] && close_low[i % 32];
    end
  end

  // Clock the states of a group of 32 labels only on its clear, release or
  // close, or on an event for one of its labels
  for (genvar g = 0; g < GROUPS; g++) begin : g_state
    logic        state_load;
    logic        state_clk;
    logic [31:0] group_waiting;
    logic [31:0] group_parity;

    assign state_load = group_clear[g] || group_release[g] || group_close[g] ||
                        ((mark_live || mark_merged) && (event_label[9:5] == 5'(g)));

    dru_clock_gate u_gate (
      .clk        (clk),
      .enable     (state_load),
      .test_enable(scan_en),
      .gclk       (state_clk)
    );

    always_ff @(posedge state_clk) begin
      for (int k = 0; k < 32; k++) begin
        if (group_clear[g]) begin
          group_waiting[k] <= 1'b0;
          group_parity[k] <= 1'b0;
        end else if (group_release[g]) begin
          if (group_waiting[k] && (group_parity[k] == group_release_parity[g])) begin
            group_waiting[k] <= 1'b0;
            group_parity[k] <= 1'b0;
          end
        end else if ((mark_live || mark_merged) && event_hot[g*32+k]) begin
          group_waiting[k] <= mark_merged;
          group_parity[k] <= !mark_merged || decided.row[0];
        end else if (closed_hot[g*32+k]) begin
          group_waiting[k] <= 1'b1;
          group_parity[k] <= scan_parity;
        end
      end
    end

    assign waiting[g*32 +: 32] = group_waiting;
    assign parity[g*32 +: 32] = group_parity;
  end

  // Set every alias to its own label wherever the label states are cleared
  // or released, and move every alias of a merged label to the kept label.
  // The turnover after a frame's last row releases nothing, but the frame
  // end clears every label before the next row. The aliases hold on most
  // cycles, so each group of 32 labels is clocked only on its clear, its
  // release or a merge.
  for (genvar g = 0; g < LABELS / 32; g++) begin : g_alias
    logic                        alias_load;
    logic                        alias_clk;
    logic [31:0][LABEL_BITS-1:0] aliases;

    assign alias_load = group_clear[g] || group_release[g] || merge_valid;

    dru_clock_gate u_gate (
      .clk        (clk),
      .enable     (alias_load),
      .test_enable(scan_en),
      .gclk       (alias_clk)
    );

    always_ff @(posedge alias_clk) begin
      for (int k = 0; k < 32; k++) begin
        if (group_clear[g] || group_release[g]) begin
          aliases[k] <= LABEL_BITS'(g * 32 + k);
        end else if (merge_valid && (aliases[k] == decided.merged[LABEL_BITS-1:0])) begin
          aliases[k] <= decided.label[LABEL_BITS-1:0];
        end
      end
    end

    assign label_alias[g*32 +: 32] = aliases;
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

  // Keep the free labels of the turnover, so that the closing scan skips the
  // labels that the next row allocates ahead of it. Such a label's entry is
  // created only when its first operation leaves the region queue, and until
  // then still holds the region that the label last closed.
  for (genvar g = 0; g < GROUPS; g++) begin : g_turn_free
    logic        snapshot_clk;
    logic [31:0] bits;

    dru_clock_gate u_gate (
      .clk        (clk),
      .enable     (closing_start),
      .test_enable(scan_en),
      .gclk       (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      bits <= free_padded[g*32 +: 32];
    end

    assign turn_free[g*32 +: 32] = bits;
  end

  assign free_padded = {{(GROUPS*32-LIVE_REGIONS){1'b0}}, pool_free};
  assign scan_live = live & ~turn_free[LIVE_REGIONS-1:0];

  // Walk the live labels in increasing order; the region table closes
  // those that no pixel of the ended row took
  dru_bitscan #(
    .BITS(LIVE_REGIONS)
  ) u_closing (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (closing_start),
    .vec       (scan_live),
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
    .LIVE_REGIONS(LIVE_REGIONS),
    .HOLD_SLACK  (HOLD_SLACK)
  ) u_regions (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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

  // The region table's hold stops the step into the decision pipeline
  // instead of issue. The queue then sees at most four more operations, from
  // the steps taken before the hold register rose, so HOLD_SLACK must be at
  // least 4.
  assign lab_hold = queue_hold;

  // Sequence the row end
  // Decode the starts of the scans a cycle ahead from the states that lead
  // to START, because each start reaches every register of its scanner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_start <= 1'b1;
      closing_start <= 1'b1;
    end else begin
      pool_start <= ((state == TURN) && !finishing_last_row) || (state == CLEAR);
      closing_start <= (state == TURN) || (state == CLEAR);
    end
  end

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
  always_comb begin
    for (int l = 0; l < LABELS; l++) begin
      aliased[l] = (label_alias[l] != LABEL_BITS'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a merge only joins AR with the group label, once a pixel
      r1_one_merge: assert (!(decide_pixel && dec_merge) ||
                            (conn_2[3] && !conn_2[2] && (dec_merged != dec_label)));

      // a closed label was not seen on the ended row, so no pixel of the
      // running row allocates or merges it in the cycle of its close
      close_untaken: assert (!(close_valid && (mark_live || mark_merged) && (event_label == close_label)));

      // a pixel that takes no new label takes a live label, and a merge
      // retires a live label
      r3_label_live: assert (!(decided.valid && decided.labeled && !decided.fresh) ||
                             (live[decided.label] &&
                              !(group_close[decided.label[9:5]] && close_low[decided.label[4:0]]) &&
                              (!decided.merge || live[decided.merged])));

      // every above value that the decision takes is its own alias, so it
      // names no label merged away on this row
      r12_value_own_alias: assert (!decide_pixel ||
                                   !((conn_2[1] && aliased[window_left_value[LABEL_BITS-1:0]]) ||
                                     (conn_2[2] && aliased[window_value[LABEL_BITS-1:0]]) ||
                                     (conn_2[3] && aliased[d2_value[LABEL_BITS-1:0]])));

      // a label leads elsewhere exactly when it waits with the parity of the
      // decided row, which is when this row merged it away
      alias_merged_only: assert (!decided.valid ||
                                 (aliased == (waiting & ~(parity ^ {LIVE_REGIONS{decided.row[0]}}))));

      // every alias is its own label from the turnover to the row's credit
      alias_identity: assert (!(state == PRIME) || (aliased == '0));

      lookup_queue_room: assert (!(ab_valid && (above_count == COUNT_BITS'(QUEUE_DEPTH))) &&
                                 !(med_valid && (pixel_count == COUNT_BITS'(QUEUE_DEPTH))));

      // the row's last pixel leaves nothing behind in the queues or stages
      row_end_drained: assert (!(state == FLUSH) ||
                               ((above_count == '0) && (pixel_count == '0) && !a_valid && !b_valid &&
                                !c_valid && !r_valid && !d1_valid && !pixel_1.valid && !pixel_2.valid));

      r4_stack_room: assert (!(stack_push && stack_full));

      r9_lookup_after_resolution: assert (!ab_valid || (state == ROW));

      lookup_port_free: assert (!(pop_valid && look_read));

      region_queue_room: assert (!region_overflow);

      pool_ahead: assert (!(state == ROW) || pool_valid || pool_done);

      scan_start_decode: assert ((pool_start == ((state == START) && !finishing_last_row)) &&
                                 (closing_start == (state == START)));

      patch_is_left: assert (!(pixel_2.valid && write_valid) || (write_label == last_label));
    end
  end

endmodule
