// Output unit
module dru_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic [15:0]  cfg_frame,
  input  logic [22:0]  cfg_speckle,
  input  logic [15:0]  frame_errors,
  input  logic         frame_errors_valid,
  input  logic         iss_reserve,
  output logic [7:0]   pix_credit,
  output logic         hold_issue,

  input  logic         pix_valid,
  input  logic [31:0]  pix_data,
  input  logic         pix_first,
  input  logic         pix_last,

  input  logic         rec_valid,
  input  logic [9:0]   rec_merged,
  input  logic [9:0]   rec_kept,
  input  logic [11:0]  rec_row,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [9:0]   desc_label,
  input  logic [22:0]  desc_count,
  input  logic [11:0]  desc_xmin,
  input  logic [11:0]  desc_xmax,
  input  logic [11:0]  desc_ymin,
  input  logic [11:0]  desc_ymax,
  input  logic [34:0]  desc_sum,

  input  logic         fend_valid,
  output logic         fend_ready,

  output logic [31:0]  m_pix_tdata,
  output logic         m_pix_tvalid,
  input  logic         m_pix_tready,
  output logic         m_pix_tlast,
  output logic         m_pix_tuser,

  output logic         desc_wr_valid,
  output logic [127:0] desc_wr_data,
  output logic         desc_wr_last,
  input  logic         desc_wr_ready
);

  // The pixel FIFO covers the issue-to-output latency of the datapath and the
  // labeler with room to spare. The credit guard covers the reservations that
  // the input unit can make before a registered credit reflects them.
  localparam int PIXEL_DEPTH = 64;
  localparam int PIXEL_PTR_BITS = 6;
  localparam int CREDIT_GUARD = 6;

  // The record queue holds packed merge beats and frame ends. With a ready
  // descriptor sink its hold stays low while 46 or fewer pixels are reserved.
  localparam int RECORD_DEPTH = 16;
  localparam int RECORD_PTR_BITS = 4;

  // Reservations that the input unit can still make after the hold is
  // computed: one on iss_reserve now and the pair that it decides in this
  // cycle, which sees the hold only in the next one.
  localparam int LATE_RESERVES = 3;

  localparam int PIXEL_BITS = 28;
  localparam int RECORD_BITS = 95;
  localparam int COUNT_BITS = 23;

  // Pixel FIFO

  logic                      pix_in_valid;
  logic [PIXEL_BITS-1:0]     pix_in_word;
  logic [PIXEL_BITS-1:0]     pix_entry [PIXEL_DEPTH];
  logic [PIXEL_PTR_BITS-1:0] pix_wr_ptr;
  logic [PIXEL_PTR_BITS-1:0] pix_rd_ptr;
  logic [PIXEL_PTR_BITS:0]   pix_stored;
  logic [PIXEL_PTR_BITS:0]   pix_pending;
  logic [7:0]                pix_committed;
  logic                      pix_pop;
  logic                      out_valid;
  logic [25:0]               out_word;
  logic [1:0]                out_marks;

  // register the incoming pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_in_valid <= 1'b0;
    end else begin
      pix_in_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      pix_in_word <= {pix_last, pix_first, pix_data[25:0]};
    end
  end

  // store each entry on its own gated clock
  for (genvar i = 0; i < PIXEL_DEPTH; i++) begin : g_pixel
    logic entry_clk;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (pix_in_valid && pix_wr_ptr == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [PIXEL_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= pix_in_word;
    end

    assign pix_entry[i] = word;
  end

  assign pix_pop = pix_stored != '0 && (!out_valid || m_pix_tready);

  // count stored and reserved entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_wr_ptr <= '0;
      pix_rd_ptr <= '0;
      pix_stored <= '0;
      pix_pending <= '0;
    end else begin
      pix_wr_ptr <= pix_wr_ptr + PIXEL_PTR_BITS'(pix_in_valid);
      pix_rd_ptr <= pix_rd_ptr + PIXEL_PTR_BITS'(pix_pop);
      pix_stored <= pix_stored + (PIXEL_PTR_BITS + 1)'(pix_in_valid) - (PIXEL_PTR_BITS + 1)'(pix_pop);
      pix_pending <= pix_pending + (PIXEL_PTR_BITS + 1)'(iss_reserve) - (PIXEL_PTR_BITS + 1)'(pix_in_valid);
    end
  end

  // offer free entries that nothing has reserved
  assign pix_committed = 8'(pix_stored) + 8'(pix_pending) + 8'(CREDIT_GUARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_credit <= '0;
    end else if (pix_committed >= 8'(PIXEL_DEPTH)) begin
      pix_credit <= '0;
    end else begin
      pix_credit <= 8'(PIXEL_DEPTH) - pix_committed;
    end
  end

  // hold the offered pixel until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pix_pop) begin
      out_valid <= 1'b1;
    end else if (m_pix_tready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_pop) begin
      out_word <= pix_entry[pix_rd_ptr][25:0];
    end
  end

  // Clear the frame and row marks in reset, so that no control output is
  // unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_marks <= 2'b00;
    end else if (pix_pop) begin
      out_marks <= pix_entry[pix_rd_ptr][27:26];
    end
  end

  assign m_pix_tvalid = out_valid & rst_n;
  assign m_pix_tdata = {6'b000000, out_word};
  assign m_pix_tuser = out_marks[0];
  assign m_pix_tlast = out_marks[1];

  // Overflow count

  // Pixels of the next frame can arrive before this frame's trailer leaves,
  // so the count is kept per frame parity.
  logic                  pix_parity;
  logic                  in_parity;
  logic                  trailer_parity;
  logic [COUNT_BITS-1:0] overflow_count [2];
  logic                  send_trailer;

  assign in_parity = pix_in_word[26] ? ~pix_parity : pix_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_parity <= 1'b1;
      trailer_parity <= 1'b0;
    end else begin
      if (pix_in_valid) begin
        pix_parity <= in_parity;
      end
      if (send_trailer) begin
        trailer_parity <= ~trailer_parity;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overflow_count[p] <= '0;
      end else if (send_trailer && trailer_parity == p) begin
        overflow_count[p] <= '0;
      end else if (pix_in_valid && pix_in_word[15] && in_parity == p) begin
        overflow_count[p] <= overflow_count[p] + 1'b1;
      end
    end
  end

  // Frame context

  // A frame's context is taken when its flush line is issued and kept until
  // its trailer leaves, because the next header can change cfg_* first.
  logic [1:0]            context_count;
  logic                  context_pop;
  logic [15:0]           context_frame [2];
  logic [15:0]           context_errors [2];
  logic [11:0]           context_width [2];
  logic [11:0]           context_height [2];
  logic [22:0]           context_speckle [2];
  logic                  load_first;
  logic                  load_second;
  logic [15:0]           frame_number;
  logic [22:0]           speckle_size;
  logic [11:0]           frame_width;
  logic [11:0]           frame_height;

  assign context_pop = send_trailer;
  assign load_first = frame_errors_valid && (context_count == 2'd0 || (context_count == 2'd1 && context_pop));
  assign load_second = frame_errors_valid && ((context_count == 2'd1 && !context_pop) || (context_count == 2'd2 && context_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_count <= 2'd0;
    end else if (frame_errors_valid && !context_pop && context_count != 2'd2) begin
      context_count <= context_count + 2'd1;
    end else if (context_pop && !frame_errors_valid && context_count != 2'd0) begin
      context_count <= context_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      context_frame[0] <= cfg_frame;
      context_errors[0] <= frame_errors;
      context_width[0] <= cfg_width;
      context_height[0] <= cfg_height;
      context_speckle[0] <= cfg_speckle;
    end else if (context_pop) begin
      context_frame[0] <= context_frame[1];
      context_errors[0] <= context_errors[1];
      context_width[0] <= context_width[1];
      context_height[0] <= context_height[1];
      context_speckle[0] <= context_speckle[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      context_frame[1] <= cfg_frame;
      context_errors[1] <= frame_errors;
      context_width[1] <= cfg_width;
      context_height[1] <= cfg_height;
      context_speckle[1] <= cfg_speckle;
    end
  end

  // use the oldest frame without a trailer
  assign frame_number = context_count != 2'd0 ? context_frame[0] : cfg_frame;
  assign speckle_size = context_count != 2'd0 ? context_speckle[0] : cfg_speckle;
  assign frame_width = context_count != 2'd0 ? context_width[0] : cfg_width;
  assign frame_height = context_count != 2'd0 ? context_height[0] : cfg_height;

  // Record packer

  // A row's merge records are packed four to a beat, and the row's last pixel
  // closes a partly filled beat. The packer doubles as the queue's write
  // register: a closed beat, or a frame end with a count of zero, is written
  // in the next cycle while the next beat starts to fill.
  logic        pack_closed;
  logic [2:0]  pack_count;
  logic [11:0] pack_row;
  logic [19:0] pack_record [4];
  logic [2:0]  pack_open;
  logic [2:0]  pack_fill;
  logic        pack_close;
  logic        queue_room;
  logic        fend_take;

  assign pack_open = pack_closed ? 3'd0 : pack_count;
  assign pack_fill = pack_open + 3'(rec_valid);
  assign pack_close = pack_fill == 3'd4 || (pix_valid && pix_last && pack_fill != 3'd0);

  // Take a frame end only between rows, so that it follows the last beat
  assign fend_ready = queue_room & ~rec_valid & (pack_open == 3'd0);
  assign fend_take = fend_valid & fend_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_closed <= 1'b0;
      pack_count <= 3'd0;
    end else if (fend_take) begin
      pack_closed <= 1'b1;
      pack_count <= 3'd0;
    end else begin
      pack_closed <= pack_close;
      pack_count <= pack_fill;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_pack
    always_ff @(posedge clk) begin
      if (rec_valid && pack_open == 3'(s)) begin
        pack_record[s] <= {rec_kept, rec_merged};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      pack_row <= rec_row;
    end
  end

  // Record queue

  // Beats and frame ends share the queue, so that a trailer leaves after its
  // frame's records and before those of the next frame.
  logic [RECORD_BITS-1:0]     rin_word;
  logic [RECORD_BITS-1:0]     rec_entry [RECORD_DEPTH];
  logic [RECORD_PTR_BITS-1:0] rec_wr_ptr;
  logic [RECORD_PTR_BITS-1:0] rec_rd_ptr;
  logic [RECORD_PTR_BITS:0]   rec_stored;
  logic                       rec_load;
  logic                       head_valid;
  logic [RECORD_BITS-1:0]     head_word;
  logic                       head_pop;
  logic [1:0]                 frame_ends;
  logic [8:0]                 records_ahead;
  logic [6:0]                 beats_ahead;
  logic [7:0]                 record_demand;

  assign rin_word = {pack_count, pack_row, pack_record[3], pack_record[2], pack_record[1], pack_record[0]};

  // store each entry on its own gated clock
  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic entry_clk;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (pack_closed && rec_wr_ptr == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [RECORD_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= rin_word;
    end

    assign rec_entry[i] = word;
  end

  assign rec_load = rec_stored != '0 && (!head_valid || head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_wr_ptr <= '0;
      rec_rd_ptr <= '0;
      rec_stored <= '0;
    end else begin
      rec_wr_ptr <= rec_wr_ptr + RECORD_PTR_BITS'(pack_closed);
      rec_rd_ptr <= rec_rd_ptr + RECORD_PTR_BITS'(rec_load);
      rec_stored <= rec_stored + (RECORD_PTR_BITS + 1)'(pack_closed) - (RECORD_PTR_BITS + 1)'(rec_load);
    end
  end

  // keep the head of the queue in a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (rec_load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      head_word <= rec_entry[rec_rd_ptr];
    end
  end

  // Hold issue unless the queue has room for every beat still to come. The
  // pixels reserved and not yet delivered, the late reservations and the open
  // records all belong to one row, so they close at most a quarter of their
  // sum, rounded up. A pixel on pix_in_valid is left out, because its record
  // is already in the packer.
  assign records_ahead = 9'(pack_open) + 9'(pix_pending) - 9'(pix_in_valid) + 9'(LATE_RESERVES);
  assign beats_ahead = 7'((records_ahead + 9'd3) >> 2);
  assign record_demand = 8'(rec_stored) + 8'(pack_closed) + 8'(fend_take) + 8'(beats_ahead);

  // Take a frame end only with room for it and for a pair started with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_room <= 1'b0;
      hold_issue <= 1'b1;
    end else begin
      queue_room <= record_demand <= 8'(RECORD_DEPTH - 2);
      hold_issue <= record_demand >= 8'(RECORD_DEPTH) || context_count == 2'd2;
    end
  end

  // Descriptor builder

  logic [115:0]          region_word;
  logic                  region_valid;
  logic                  region_take;
  logic                  beat_free;
  logic                  head_record;
  logic                  head_frame_end;
  logic                  send_record;
  logic                  send_region;
  logic                  speckle;
  logic                  on_border;
  logic [COUNT_BITS-1:0] regions_sent;
  logic [COUNT_BITS-1:0] records_sent;
  logic [2:0]            head_count;
  logic [79:0]           record_slots;
  logic [127:0]          record_beat;
  logic [127:0]          region_beat;
  logic [127:0]          trailer_beat;
  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic                  beat_last;

  // Descriptors wait while a frame end is queued, because they then belong
  // to the next frame.
  assign desc_ready = ~region_valid & (frame_ends == 2'd0);
  assign region_take = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (region_take) begin
      region_word <= {desc_sum, desc_ymax, desc_ymin, desc_xmax, desc_xmin, desc_count, desc_label};
    end
  end

  // records first, then a held descriptor, then the trailer
  assign beat_free = ~beat_valid | desc_wr_ready;
  assign head_count = head_word[94:92];
  assign head_record = head_valid & (head_count != 3'd0);
  assign head_frame_end = head_valid & (head_count == 3'd0);
  assign send_record = beat_free & head_record;
  assign send_region = beat_free & ~head_record & region_valid;
  assign send_trailer = beat_free & head_frame_end & ~region_valid;
  assign head_pop = send_record | send_trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
      frame_ends <= 2'd0;
      regions_sent <= '0;
      records_sent <= '0;
    end else begin
      if (region_take) begin
        region_valid <= 1'b1;
      end else if (send_region) begin
        region_valid <= 1'b0;
      end
      if (fend_take && !send_trailer) begin
        frame_ends <= frame_ends + 2'd1;
      end else if (send_trailer && !fend_take) begin
        frame_ends <= frame_ends - 2'd1;
      end
      if (send_trailer) begin
        regions_sent <= '0;
      end else if (send_region) begin
        regions_sent <= regions_sent + 1'b1;
      end
      if (send_trailer) begin
        records_sent <= '0;
      end else if (send_record) begin
        records_sent <= records_sent + COUNT_BITS'(head_count);
      end
    end
  end

  // format the three kinds of beat
  // A region that touches the frame border is cut by the field of view, so
  // its pixel count never makes it a speckle.
  assign on_border = region_word[44:33] == 12'd0 || region_word[56:45] == frame_width - 12'd1 ||
                     region_word[68:57] == 12'd0 || region_word[80:69] == frame_height - 12'd1;
  assign speckle = region_word[32:10] < speckle_size && !on_border;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign record_slots[20*s +: 20] = head_count > 3'(s) ? head_word[20*s +: 20] : 20'd0;
  end

  assign record_beat = {2'b01, 14'd0, frame_number, 1'b0, head_count, head_word[91:80], record_slots};
  assign region_beat = {2'b00, frame_number[8:0], speckle, region_word};
  assign trailer_beat = {2'b10, 1'b0, records_sent, regions_sent, context_width[0], context_height[0],
                         overflow_count[trailer_parity], context_errors[0], context_frame[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (send_record || send_region || send_trailer) begin
      beat_valid <= 1'b1;
    end else if (desc_wr_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_record) begin
      beat_data <= record_beat;
      beat_last <= 1'b0;
    end else if (send_region) begin
      beat_data <= region_beat;
      beat_last <= 1'b0;
    end else if (send_trailer) begin
      beat_data <= trailer_beat;
      beat_last <= 1'b1;
    end
  end

  assign desc_wr_valid = beat_valid;
  assign desc_wr_data = beat_data;
  assign desc_wr_last = beat_last;

  // Checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pix_in_valid && pix_stored == (PIXEL_PTR_BITS + 1)'(PIXEL_DEPTH)));
      assert (!(pack_closed && rec_stored == (RECORD_PTR_BITS + 1)'(RECORD_DEPTH)));
      assert (!(rec_valid && pack_open != 3'd0 && rec_row != pack_row));
      assert (!(frame_errors_valid && context_count == 2'd2));
    end
  end

  // The hold counts the beats of one row only, so no pixel of the next row
  // may be reserved before the last pixel of a row has been delivered.
  always_ff @(posedge clk) begin
    if (rst_n && pix_in_valid && pix_in_word[27]) begin
      assert (pix_pending == (PIXEL_PTR_BITS + 1)'(1) && !iss_reserve);
    end
  end

endmodule
