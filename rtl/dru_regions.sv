// Region table

module dru_regions #(
  parameter int LIVE_REGIONS = 512,
  parameter int QUEUE_DEPTH = 32,
  parameter int HOLD_SLACK = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        op_valid,
  input  logic        op_pixel,
  input  logic        op_row_end,
  input  logic        op_frame_end,
  input  logic        op_new,
  input  logic [9:0]  op_label,
  input  logic        op_merge,
  input  logic [9:0]  op_merged,
  input  logic [11:0] op_x,
  input  logic [11:0] op_disparity,
  output logic        hold,
  output logic        row_done,
  output logic        queue_overflow,

  input  logic        scan_valid,
  input  logic [9:0]  scan_label,
  input  logic [11:0] scan_row,
  input  logic        scan_all,
  output logic        scan_ready,
  output logic        scan_reading,
  output logic        close_valid,
  output logic [9:0]  close_label,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [9:0]  desc_label,
  output logic [22:0] desc_count,
  output logic [11:0] desc_xmin,
  output logic [11:0] desc_xmax,
  output logic [11:0] desc_ymin,
  output logic [11:0] desc_ymax,
  output logic [34:0] desc_sum
);

  localparam int LABEL_BITS = $clog2(LIVE_REGIONS);
  localparam int PAIR_WORDS = LIVE_REGIONS / 2;

  // Stop the elaboration at any other label count. Two slots a label fill the
  // four banks of 256 words at exactly 512 labels.
  if (LIVE_REGIONS != 512) begin : g_live_regions
    dru_regions_needs_512_labels u_stop ();
  end

  typedef logic [LABEL_BITS-1:0] label_t;

  typedef struct packed {
    logic [34:0] sum;
    logic [11:0] ymax;
    logic [11:0] ymin;
    logic [11:0] xmax;
    logic [11:0] xmin;
    logic [22:0] count;
  } entry_t;

  typedef struct packed {
    logic        pixel;
    logic        row_end;
    logic        frame_end;
    logic        fresh;
    label_t      label;
    logic        merge;
    label_t      merged;
    logic [11:0] x;
    logic [11:0] disparity;
  } op_t;

  typedef struct packed {
    logic        pixel;
    logic        row_end;
    logic        fresh;
    label_t      label;
    logic        merge;
    label_t      merged;
    logic [11:0] x;
    logic [11:0] disparity;
  } gather_t;

  typedef struct packed {
    logic        pixel;
    logic        row_end;
    logic        fresh;
    label_t      label;
    logic        merge;
    logic [11:0] x;
    logic [11:0] disparity;
  } update_t;

  typedef enum logic [1:0] {
    FROM_S,
    FROM_V,
    FROM_READ
  } source_t;

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);

  // Operation queue
  op_t                 queue [QUEUE_DEPTH];
  logic [PTR_BITS-1:0] queue_write;
  logic [PTR_BITS-1:0] queue_read;
  logic [PTR_BITS:0]   queue_count;
  logic                queue_push;
  logic                queue_pop;
  op_t                 incoming;
  op_t                 head;

  // Fetch, gather and update stages
  logic    f_valid;
  op_t     f_op;
  logic    f_loc_l;
  logic    f_loc_k;
  logic    f_k_have;
  logic    f_k_returning;
  entry_t  f_k_data;
  logic    f_done;
  logic    f_read_l;
  logic    f_read_k;
  logic [3:0] f_k_pick;

  logic    g_valid;
  gather_t g_op;
  logic [11:0] g_y;
  logic    g_l_returning;
  logic    g_k_returning;
  logic [3:0] g_l_pick;
  logic [3:0] g_k_pick;
  logic    g_k_have;
  source_t g_source;
  source_t g_k_source;
  logic    g_l_from_v;
  logic    g_l_from_w;
  logic    g_l_from_d;
  logic    g_k_from_v;
  logic    g_k_from_w;
  logic    g_k_from_d;

  logic    u_valid;
  update_t u_op;
  logic [11:0] u_y;
  source_t u_source;
  source_t u_k_source;
  entry_t  u_l_data;
  entry_t  u_k_data;

  logic [11:0] row_y;

  // Two cached entries, the current label S and the one before it V, a
  // write buffer W for the entry that V gives up, and D for the entry that W
  // gives up in turn
  logic    s_valid;
  label_t  s_tag;
  entry_t  s_data;
  logic    v_valid;
  label_t  v_tag;
  entry_t  v_data;
  logic    w_valid;
  logic    w_loaded;
  label_t  w_tag;
  entry_t  w_data;
  logic    d_loaded;
  label_t  d_tag;
  entry_t  d_data;

  // Banks, two to a pair, and the bank of its pair that holds each label
  logic         bank_ce [4];
  logic         bank_we [4];
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_rdata [4];
  entry_t       bank_entry [4];
  logic [3:0]   write_busy;
  logic [3:0]   read_busy;
  logic [3:0]   scan_busy;
  logic [3:0]   request;
  logic         evict;
  logic         drain;
  logic         drain_forced;
  logic         drain_loc;
  logic [1:0]   drain_bank;
  logic         pair_low;
  logic         pair_high;
  logic         pair_full;
  logic         yield_l;

  logic [LIVE_REGIONS-1:0] loc;
  logic         loc_pending;
  label_t       loc_pending_label;
  logic         loc_pending_value;
  logic         head_loc_l;
  logic         head_loc_k;

  logic         u_pixel;
  entry_t       base_l;
  entry_t       base_k;
  entry_t       l_read;
  entry_t       k_read;
  entry_t       f_k_read;
  entry_t       updated;

  logic         t1_s_valid;
  label_t       t1_s_tag;
  logic         t1_v_valid;
  label_t       t1_v_tag;
  logic         t2_s_valid;
  label_t       t2_s_tag;
  logic         t2_v_valid;
  label_t       t2_v_tag;
  logic         g_pixel;

  logic         f_pixel;
  logic         f_merge;
  logic         l_hit;
  logic         l_cached;
  logic         l_in_w;
  logic         k_hit;
  logic         k_cached;
  logic         k_in_w;
  logic         need_l;
  logic         need_k;
  logic [1:0]   bank_l;
  logic [1:0]   bank_k;

  label_t       scan_slot;
  logic         scan_hit_s;
  logic         scan_hit_v;
  logic         scan_hit_w;
  logic         scan_held;
  logic         scan_wants;
  logic         scan_loc;
  logic [1:0]   scan_bank;
  logic         scan_take;
  logic         scan_waiting;
  logic [1:0]   scan_waiting_bank;
  logic         scan_returning;
  logic         scan_cached;
  label_t       scan_label_q;
  logic [3:0]   scan_pick;
  logic [3:0]   scan_pick_ymax;
  logic         scan_cached_ymax;
  entry_t       scan_data;
  entry_t       scan_read;
  logic [11:0]  scan_ymax;

  label_t       desc_fifo_label [2];
  entry_t       desc_fifo_entry [2];
  logic [1:0]   desc_fifo_count;
  logic         desc_push;
  logic         desc_pop;
  label_t       desc_push_label;
  entry_t       desc_push_entry;

  // Queue the labeler's operations
  assign incoming = '{
    pixel:     op_pixel,
    row_end:   op_row_end,
    frame_end: op_frame_end,
    fresh:     op_new,
    label:     op_label[LABEL_BITS-1:0],
    merge:     op_merge,
    merged:    op_merged[LABEL_BITS-1:0],
    x:         op_x,
    disparity: op_disparity
  };
  assign queue_push = op_valid && (queue_count != (PTR_BITS+1)'(QUEUE_DEPTH));
  assign queue_pop = (queue_count != '0) && (!f_valid || f_done);
  assign head = queue[queue_read];

  // Clock each queue entry only when it is written
  // The entry is a register of its own, so that the queue is no memory with
  // 32 write clocks.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_load;
    logic entry_clk;
    op_t  entry;

    assign entry_load = queue_push && (queue_write == PTR_BITS'(e));

    dru_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      hold <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (PTR_BITS+1)'(queue_push) - (PTR_BITS+1)'(queue_pop);
      hold <= (queue_count >= (PTR_BITS+1)'(QUEUE_DEPTH - HOLD_SLACK));
      queue_overflow <= op_valid && !queue_push;
    end
  end

  // Update stage
  assign u_pixel = u_valid && u_op.pixel;
  assign evict = u_pixel && (u_source == FROM_READ) && v_valid;

  always_comb begin
    case (u_source)
      FROM_S:  base_l = s_data;
      FROM_V:  base_l = v_data;
      default: base_l = u_l_data;
    endcase
    case (u_k_source)
      FROM_S:  base_k = s_data;
      FROM_V:  base_k = v_data;
      default: base_k = u_k_data;
    endcase
  end

  function automatic logic [11:0] lower(input logic [11:0] a, input logic [11:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [11:0] higher(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a : b;
  endfunction

  // Add the pixel and, on a merge, the merged entry as it stands
  always_comb begin
    logic [22:0] count_base;
    logic [34:0] sum_base;
    logic [11:0] xmin_base;
    logic [11:0] xmax_base;
    logic [11:0] ymin_base;
    logic [11:0] ymax_base;
    logic [22:0] count_other;
    logic [34:0] sum_other;
    logic [11:0] xmin_other;
    logic [11:0] xmax_other;
    logic [11:0] ymin_other;
    logic [11:0] ymax_other;

    count_base = u_op.fresh ? 23'd0 : base_l.count;
    sum_base = u_op.fresh ? 35'd0 : base_l.sum;
    xmin_base = u_op.fresh ? u_op.x : base_l.xmin;
    xmax_base = u_op.fresh ? u_op.x : base_l.xmax;
    ymin_base = u_op.fresh ? u_y : base_l.ymin;
    ymax_base = u_op.fresh ? u_y : base_l.ymax;
    count_other = u_op.merge ? base_k.count : 23'd0;
    sum_other = u_op.merge ? base_k.sum : 35'd0;
    xmin_other = u_op.merge ? base_k.xmin : 12'hFFF;
    xmax_other = u_op.merge ? base_k.xmax : 12'h000;
    ymin_other = u_op.merge ? base_k.ymin : 12'hFFF;
    ymax_other = u_op.merge ? base_k.ymax : 12'h000;

    updated.count = count_base + 23'd1 + count_other;
    updated.sum = sum_base + 35'(u_op.disparity) + sum_other;
    updated.xmin = lower(lower(xmin_base, u_op.x), xmin_other);
    updated.xmax = higher(higher(xmax_base, u_op.x), xmax_other);
    updated.ymin = lower(lower(ymin_base, u_y), ymin_other);
    updated.ymax = higher(higher(ymax_base, u_y), ymax_other);
  end

  // Keep the updated entry in S, move the displaced one to V, the one that V
  // gives up to W and the one that W gives up to D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      v_valid <= 1'b0;
      w_valid <= 1'b0;
      w_loaded <= 1'b0;
      d_loaded <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= u_valid && u_op.row_end;
      if (u_pixel) begin
        s_valid <= 1'b1;
        s_tag <= u_op.label;
        s_data <= updated;
        if (u_source != FROM_S) begin
          v_valid <= s_valid;
          v_tag <= s_tag;
          v_data <= s_data;
        end
      end
      if (evict) begin
        w_valid <= 1'b1;
        w_loaded <= 1'b1;
        w_tag <= v_tag;
        w_data <= v_data;
        d_loaded <= w_loaded;
        d_tag <= w_tag;
        d_data <= w_data;
      end else if (drain) begin
        w_valid <= 1'b0;
      end
    end
  end

  // Cache tags after the update stage, then after the gather stage
  assign g_pixel = g_valid && g_op.pixel;

  always_comb begin
    t1_s_valid = u_pixel || s_valid;
    t1_s_tag = u_pixel ? u_op.label : s_tag;
    if (u_pixel && (u_source != FROM_S)) begin
      t1_v_valid = s_valid;
      t1_v_tag = s_tag;
    end else begin
      t1_v_valid = v_valid;
      t1_v_tag = v_tag;
    end

    t2_s_valid = g_pixel || t1_s_valid;
    t2_s_tag = g_pixel ? g_op.label : t1_s_tag;
    if (g_pixel && !(t1_s_valid && (g_op.label == t1_s_tag))) begin
      t2_v_valid = t1_s_valid;
      t2_v_tag = t1_s_tag;
    end else begin
      t2_v_valid = t1_v_valid;
      t2_v_tag = t1_v_tag;
    end
  end

  // Gather stage: find where the update takes its entries. An entry that
  // the cache will not hold is captured now, from V as V gives it up, from
  // W, from D when W gave it up after the fetch, or from the fetch's read.
  always_comb begin
    if (t1_s_valid && (g_op.label == t1_s_tag)) begin
      g_source = FROM_S;
    end else if (t1_v_valid && (g_op.label == t1_v_tag)) begin
      g_source = FROM_V;
    end else begin
      g_source = FROM_READ;
    end
    if (t1_s_valid && (g_op.merged == t1_s_tag)) begin
      g_k_source = FROM_S;
    end else if (t1_v_valid && (g_op.merged == t1_v_tag)) begin
      g_k_source = FROM_V;
    end else begin
      g_k_source = FROM_READ;
    end
    g_l_from_v = evict && (g_op.label == v_tag);
    g_l_from_w = w_loaded && (g_op.label == w_tag);
    g_l_from_d = d_loaded && (g_op.label == d_tag);
    g_k_from_v = evict && (g_op.merged == v_tag);
    g_k_from_w = w_loaded && (g_op.merged == w_tag);
    g_k_from_d = d_loaded && (g_op.merged == d_tag);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= g_valid;
    end
    u_op.pixel <= g_op.pixel;
    u_op.row_end <= g_op.row_end;
    u_op.fresh <= g_op.fresh;
    u_op.label <= g_op.label;
    u_op.merge <= g_op.merge;
    u_op.x <= g_op.x;
    u_op.disparity <= g_op.disparity;
    u_y <= g_y;
    u_source <= g_source;
    u_k_source <= g_k_source;
    if (g_l_returning) begin
      u_l_data <= l_read;
    end else if (g_l_from_v) begin
      u_l_data <= v_data;
    end else if (g_l_from_w) begin
      u_l_data <= w_data;
    end else if (g_l_from_d) begin
      u_l_data <= d_data;
    end
    if (g_k_returning) begin
      u_k_data <= k_read;
    end else if (g_k_have) begin
      u_k_data <= f_k_data;
    end else if (g_k_from_v) begin
      u_k_data <= v_data;
    end else if (g_k_from_w) begin
      u_k_data <= w_data;
    end else if (g_k_from_d) begin
      u_k_data <= d_data;
    end
  end

  // Fetch stage: read only what no register will hold at the gather stage.
  // An entry in W needs no read: the gather stage finds it in W, or in D if
  // an eviction overwrites W in this cycle.
  assign f_pixel = f_valid && f_op.pixel;
  assign f_merge = f_pixel && f_op.merge;
  assign l_hit = (t2_s_valid && (f_op.label == t2_s_tag)) || (t2_v_valid && (f_op.label == t2_v_tag));
  assign l_cached = (s_valid && (f_op.label == s_tag)) || (v_valid && (f_op.label == v_tag));
  assign l_in_w = w_loaded && (f_op.label == w_tag);
  assign k_hit = (t2_s_valid && (f_op.merged == t2_s_tag)) || (t2_v_valid && (f_op.merged == t2_v_tag));
  assign k_cached = (s_valid && (f_op.merged == s_tag)) || (v_valid && (f_op.merged == v_tag));
  assign k_in_w = w_loaded && (f_op.merged == w_tag);

  assign need_l = f_pixel && !f_op.fresh && !l_hit && !l_cached && !l_in_w;
  assign need_k = f_merge && !k_hit && !k_cached && !k_in_w && !f_k_have && !f_k_returning;

  assign bank_l = {f_op.label[0], f_loc_l};
  assign bank_k = {f_op.merged[0], f_loc_k};

  // Find the banks of W's pair that the fetch needs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request[b] = (need_l && (bank_l == 2'(b))) || (need_k && (bank_k == 2'(b)));
    end
    pair_low = request[{w_tag[0], 1'b0}];
    pair_high = request[{w_tag[0], 1'b1}];
  end

  // Drain W into a bank of its pair that no fetch read takes, and away from
  // the bank that the closing scan waits for when both are free. When the
  // fetch needs both banks, W waits, unless V gives up an entry in this
  // cycle: then W takes the bank of the operation's own label, and that read
  // follows a cycle later.
  assign pair_full = pair_low && pair_high;
  assign drain_forced = w_valid && evict;
  assign drain = w_valid && (evict || !pair_full);
  assign yield_l = drain_forced && pair_full;

  always_comb begin
    if (pair_full) begin
      drain_loc = f_loc_l;
    end else if (pair_low) begin
      drain_loc = 1'b1;
    end else if (pair_high) begin
      drain_loc = 1'b0;
    end else begin
      drain_loc = scan_waiting && (scan_waiting_bank == {w_tag[0], 1'b0});
    end
  end

  assign drain_bank = {w_tag[0], drain_loc};

  // Read the merged label first when both reads need one bank
  assign f_read_k = need_k;
  assign f_read_l = need_l && !(need_k && (bank_l == bank_k)) && !yield_l;
  assign f_done = f_valid && (!need_l || f_read_l);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      g_valid <= 1'b0;
      f_k_have <= 1'b0;
      f_k_returning <= 1'b0;
      g_l_returning <= 1'b0;
      g_k_returning <= 1'b0;
      g_l_pick <= '0;
      g_k_pick <= '0;
      f_k_pick <= '0;
      g_k_have <= 1'b0;
      row_y <= '0;
    end else begin
      if (f_k_returning) begin
        f_k_data <= f_k_read;
      end

      g_valid <= f_valid && f_done;
      if (f_valid && f_done) begin
        g_op.pixel <= f_op.pixel;
        g_op.row_end <= f_op.row_end;
        g_op.fresh <= f_op.fresh;
        g_op.label <= f_op.label;
        g_op.merge <= f_op.merge;
        g_op.merged <= f_op.merged;
        g_op.x <= f_op.x;
        g_op.disparity <= f_op.disparity;
        g_y <= row_y;
        g_l_returning <= f_read_l;
        g_k_returning <= f_read_k;
        for (int b = 0; b < 4; b++) begin
          g_l_pick[b] <= f_read_l && (bank_l == 2'(b));
          g_k_pick[b] <= f_read_k && (bank_k == 2'(b));
        end
        g_k_have <= f_k_have || f_k_returning;
        if (f_op.row_end) begin
          row_y <= f_op.frame_end ? 12'd0 : row_y + 12'd1;
        end
      end

      if (queue_pop) begin
        f_valid <= 1'b1;
        f_op <= head;
        f_k_have <= 1'b0;
        f_k_returning <= 1'b0;
        f_k_pick <= '0;
      end else if (f_valid && f_done) begin
        f_valid <= 1'b0;
      end else begin
        f_k_have <= f_k_have || f_k_returning;
        f_k_returning <= f_read_k;
        for (int b = 0; b < 4; b++) begin
          f_k_pick[b] <= f_read_k && (bank_k == 2'(b));
        end
      end
    end
  end

  // Locations
  // loc has no reset: an entry is read from a bank only after it has been
  // written there, and that write set its location. The array takes each
  // drain a cycle late so that its 512 enables start at registers, and the
  // lookups check the pending drain first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_pending <= 1'b0;
    end else begin
      loc_pending <= drain;
    end
    loc_pending_label <= w_tag;
    loc_pending_value <= drain_loc;
  end

  // Clock each group of 32 locations only when one of them is written
  // The gate's enable holds the pending drain and the group, so the
  // registers compare only the low label bits.
  for (genvar g = 0; g < LIVE_REGIONS / 32; g++) begin : g_loc
    logic        loc_load;
    logic        loc_clk;
    logic [31:0] group_loc;

    assign loc_load = loc_pending && (loc_pending_label[LABEL_BITS-1:5] == (LABEL_BITS-5)'(g));

    dru_clock_gate u_gate (
      .clk        (clk),
      .enable     (loc_load),
      .test_enable(scan_en),
      .gclk       (loc_clk)
    );

    always_ff @(posedge loc_clk) begin
      for (int k = 0; k < 32; k++) begin
        if (loc_pending_label[4:0] == 5'(k)) begin
          group_loc[k] <= loc_pending_value;
        end
      end
    end

    assign loc[g*32 +: 32] = group_loc;
  end

  // Look up the queue head's labels as the fetch stage loads it. No drain
  // can move them while the operation waits: it waits only for a read of its
  // own label, after a read of the merged label, and neither is in W then.
  always_comb begin
    if (drain && (w_tag == head.label)) begin
      head_loc_l = drain_loc;
    end else if (loc_pending && (loc_pending_label == head.label)) begin
      head_loc_l = loc_pending_value;
    end else begin
      head_loc_l = loc[head.label];
    end
    if (drain && (w_tag == head.merged)) begin
      head_loc_k = drain_loc;
    end else if (loc_pending && (loc_pending_label == head.merged)) begin
      head_loc_k = loc_pending_value;
    end else begin
      head_loc_k = loc[head.merged];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      f_loc_l <= head_loc_l;
      f_loc_k <= head_loc_k;
    end
  end

  // Bank ports: W's drain, the fetch reads, then the closing scan
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_busy[b] = (f_read_l && (bank_l == 2'(b))) || (f_read_k && (bank_k == 2'(b)));
      write_busy[b] = drain && (drain_bank == 2'(b));
      scan_busy[b] = scan_take && scan_wants && (scan_bank == 2'(b));
    end
  end

  // Closing scan reads: from a register that holds the entry, else from its
  // bank when that bank is idle. A label that W drained in this cycle is
  // still in W, so the scan's lookup needs only the pending drain.
  assign scan_slot = scan_label[LABEL_BITS-1:0];
  assign scan_hit_s = s_valid && (s_tag == scan_slot);
  assign scan_hit_v = v_valid && (v_tag == scan_slot);
  assign scan_hit_w = w_loaded && (w_tag == scan_slot);
  assign scan_held = scan_hit_s || scan_hit_v || scan_hit_w;
  assign scan_wants = scan_valid && !scan_held;
  assign scan_loc = (loc_pending && (loc_pending_label == scan_slot)) ? loc_pending_value : loc[scan_slot];
  assign scan_bank = {scan_slot[0], scan_loc};
  assign desc_pop = desc_valid && desc_ready;
  assign scan_ready = ({1'b0, desc_fifo_count} + {2'b0, scan_returning} - {2'b0, desc_pop} < 3'd2) &&
                      (scan_held || !(write_busy[scan_bank] || read_busy[scan_bank]));
  assign scan_take = scan_valid && scan_ready;
  assign scan_reading = scan_returning;

  // Note the bank of a scan read that had to wait. The drain steers clear of
  // it from the next cycle on, so that the scan's lookup stays off the
  // drain's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_returning <= 1'b0;
      scan_waiting <= 1'b0;
    end else begin
      scan_returning <= scan_take;
      scan_waiting <= scan_wants && !scan_take;
    end
    scan_waiting_bank <= scan_bank;
    // Keep a second copy of the source selects for the y_max compare, which
    // decides the close, apart from the wide descriptor select.
    if (scan_take) begin
      scan_label_q <= scan_slot;
      scan_cached <= scan_held;
      scan_cached_ymax <= scan_held;
      for (int b = 0; b < 4; b++) begin
        scan_pick[b] <= !scan_held && (scan_bank == 2'(b));
        scan_pick_ymax[b] <= !scan_held && (scan_bank == 2'(b));
      end
      if (scan_hit_s) begin
        scan_data <= s_data;
      end else if (scan_hit_v) begin
        scan_data <= v_data;
      end else begin
        scan_data <= w_data;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      bank_we[b] = write_busy[b];
      bank_ce[b] = write_busy[b] || read_busy[b] || scan_busy[b];
      if (write_busy[b]) begin
        bank_addr[b] = w_tag[LABEL_BITS-1:1];
      end else if (f_read_l && (bank_l == 2'(b))) begin
        bank_addr[b] = f_op.label[LABEL_BITS-1:1];
      end else if (f_read_k && (bank_k == 2'(b))) begin
        bank_addr[b] = f_op.merged[LABEL_BITS-1:1];
      end else begin
        bank_addr[b] = scan_slot[LABEL_BITS-1:1];
      end
    end

    dru_sram_sp #(
      .WORDS(PAIR_WORDS),
      .BITS (128)
    ) u_sram (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata({22'd0, w_data}),
      .rdata(bank_rdata[b])
    );

    assign bank_entry[b] = bank_rdata[b][105:0];
  end

  // Select the returned entries by one-hot bank registers loaded with the
  // read, so that no select has to fan out across the banks late in the cycle
  always_comb begin
    l_read = '0;
    k_read = '0;
    f_k_read = '0;
    scan_read = '0;
    scan_ymax = scan_cached_ymax ? scan_data.ymax : 12'd0;
    for (int b = 0; b < 4; b++) begin
      l_read = l_read | ({$bits(entry_t){g_l_pick[b]}} & bank_entry[b]);
      k_read = k_read | ({$bits(entry_t){g_k_pick[b]}} & bank_entry[b]);
      f_k_read = f_k_read | ({$bits(entry_t){f_k_pick[b]}} & bank_entry[b]);
      scan_read = scan_read | ({$bits(entry_t){scan_pick[b]}} & bank_entry[b]);
      scan_ymax = scan_ymax | ({12{scan_pick_ymax[b]}} & bank_entry[b].ymax);
    end
  end

  // A scanned label closes when no pixel of the ended row added to it
  assign desc_push_label = scan_label_q;
  assign desc_push_entry = scan_cached ? scan_data : scan_read;
  assign desc_push = scan_returning && (scan_all || (scan_ymax < scan_row));
  assign close_valid = desc_push;
  assign close_label = 10'(scan_label_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_fifo_count <= '0;
    end else begin
      case ({desc_push, desc_pop})
        2'b10: begin
          desc_fifo_label[desc_fifo_count[0]] <= desc_push_label;
          desc_fifo_entry[desc_fifo_count[0]] <= desc_push_entry;
          desc_fifo_count <= desc_fifo_count + 2'd1;
        end
        2'b01: begin
          desc_fifo_label[0] <= desc_fifo_label[1];
          desc_fifo_entry[0] <= desc_fifo_entry[1];
          desc_fifo_count <= desc_fifo_count - 2'd1;
        end
        2'b11: begin
          if (desc_fifo_count == 2'd1) begin
            desc_fifo_label[0] <= desc_push_label;
            desc_fifo_entry[0] <= desc_push_entry;
          end else begin
            desc_fifo_label[0] <= desc_fifo_label[1];
            desc_fifo_entry[0] <= desc_fifo_entry[1];
            desc_fifo_label[1] <= desc_push_label;
            desc_fifo_entry[1] <= desc_push_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Find a create of the label still on its way to the table
  function automatic logic create_pending(input label_t label);
    logic found;
    found = op_valid && op_new && (op_label == 10'(label));
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (((PTR_BITS+1)'(PTR_BITS'(i - int'(queue_read)))) < queue_count) begin
        found = found || (queue[i].fresh && (queue[i].label == label));
      end
    end
    found = found || (f_valid && f_op.fresh && (f_op.label == label));
    found = found || (g_valid && g_op.fresh && (g_op.label == label));
    found = found || (u_valid && u_op.fresh && (u_op.label == label));
    return found;
  endfunction

  // Shadow of the bank last written for each label and of the fetch's
  // waiting, kept for the checks alone
  logic [LIVE_REGIONS-1:0] shadow_written;
  logic [1:0]              shadow_bank [LIVE_REGIONS];
  logic                    shadow_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_written <= '0;
      shadow_waited <= 1'b0;
    end else begin
      if (drain) begin
        shadow_written[w_tag] <= 1'b1;
        shadow_bank[w_tag] <= drain_bank;
      end
      shadow_waited <= f_valid && !f_done;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // the scan reads no label that the running row has allocated: its
      // entry either starts below the scanned row or is still the stale one
      // of the label's last region, with the create on its way
      scan_not_new: assert (!(scan_returning && ((desc_push_entry.ymin > scan_row) ||
                                                 create_pending(scan_label_q))));

      labels_in_range: assert (!(op_valid && op_pixel && (op_label[9] || (op_merge && op_merged[9]))) &&
                               !(scan_valid && scan_label[9]));

      for (int b = 0; b < 4; b++) begin
        bank_one_access: assert (!(write_busy[b] && (read_busy[b] || scan_busy[b])) &&
                                 !(f_read_l && f_read_k && (bank_l == 2'(b)) && (bank_k == 2'(b))) &&
                                 !(read_busy[b] && scan_busy[b]));
      end

      bank_read_located: assert (!(f_read_l && !(shadow_written[f_op.label] &&
                                                 (shadow_bank[f_op.label] == bank_l))) &&
                                 !(f_read_k && !(shadow_written[f_op.merged] &&
                                                 (shadow_bank[f_op.merged] == bank_k))) &&
                                 !(scan_take && scan_wants && !(shadow_written[scan_slot] &&
                                                                (shadow_bank[scan_slot] == scan_bank))));

      // an operation without a merge leaves the fetch stage in its first
      // cycle, and a merge in its second at the latest
      fetch_bound: assert (!(f_valid && !f_done && (!f_merge || shadow_waited)));
    end
  end

  assign desc_valid = (desc_fifo_count != 2'd0);
  assign desc_label = 10'(desc_fifo_label[0]);
  assign desc_count = desc_fifo_entry[0].count;
  assign desc_xmin = desc_fifo_entry[0].xmin;
  assign desc_xmax = desc_fifo_entry[0].xmax;
  assign desc_ymin = desc_fifo_entry[0].ymin;
  assign desc_ymax = desc_fifo_entry[0].ymax;
  assign desc_sum = desc_fifo_entry[0].sum;

endmodule
